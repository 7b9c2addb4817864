// Candidate queue. Up to eight candidate lines wait here for their rows. A
// candidate enters only if neither the queue nor the tracker holds its line,
// and its open-row flag is taken on entry and then follows every row event
// that names its bank, a multi-bank precharge included, so no slot looks up
// the open-row table. An age matrix gives the issue unit the entry order, and
// a candidate that waits longer than the limit is dropped. Free slots load
// the candidate's line, flag and counter before its duplicate check is known,
// so only the valid bits wait for the compares.
module pfe_cand_queue
  import pfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 cand_valid,
  input  logic [LA_W-1:0]      cand_la,
  output logic                 cand_ready,
  input  logic                 cand_tracked,
  input  logic                 cand_row_open,
  input  logic                 row_event_valid,
  input  logic [BANK_W-1:0]    row_event_bank,
  input  logic                 row_event_open,
  input  logic [ROW_W-1:0]     row_event_row,
  input  logic [BANK_W-1:0]    row_event_mask,
  input  logic [7:0]           wait_limit,
  input  logic                 issue_valid,
  input  logic [7:0]           held_slot,
  output logic [7:0]           slot_ready,
  output logic [7:0][7:0]      slot_older,
  output logic [7:0][LA_W-1:0] slot_la,
  output logic                 cand_dropped
);

  localparam int SLOTS = 8;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_open;
  logic [7:0]       slot_wait [SLOTS];
  logic             older [SLOTS][SLOTS];

  // entry check
  logic [SLOTS-1:0] slot_same;
  logic             queued;
  logic             insert;
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] load_slot;
  logic [SLOTS-1:0] insert_slot;
  logic [LA_W-1:0]  insert_la;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_same[s] = slot_valid[s] & (slot_la[s] == cand_la);
    end
  end

  assign queued = |slot_same;
  assign cand_ready = ~(&slot_valid);
  assign insert = cand_valid & cand_ready & ~queued & ~cand_tracked;

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = '0;
        free_slot[s] = 1'b1;
      end
    end
  end

  // A duplicate leaves the loaded slot free, and nothing reads the line of a
  // free slot.
  assign load_slot = {SLOTS{cand_valid}} & free_slot;
  assign insert_slot = {SLOTS{insert}} & free_slot;

  // reset clears the lines through the write path
  assign insert_la = rst ? '0 : cand_la;

  // open-row flags with this cycle's event
  logic [SLOTS-1:0] open_now;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (row_event_valid && row_event_names(slot_la[s][BANK_LSB +: BANK_W], row_event_bank, row_event_mask)) begin
        open_now[s] = row_event_open & (slot_la[s][ROW_LSB +: ROW_W] == row_event_row);
      end else begin
        open_now[s] = slot_open[s];
      end
    end
  end

  // wait limit
  logic [SLOTS-1:0] expired;
  logic [SLOTS-1:0] drop_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      expired[s] = slot_wait[s] >= wait_limit;
    end
  end

  // A slot held in the prefetch register is dropped one cycle later, after
  // the register has moved on, so a transfer and a drop never meet.
  always_comb begin
    drop_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_valid[s] && expired[s] && !held_slot[s]) begin
        drop_slot = '0;
        drop_slot[s] = 1'b1;
      end
    end
  end

  assign cand_dropped = |drop_slot;
  assign slot_ready = slot_valid & open_now & ~expired;

  // slot registers
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic la_clk;

    pfe_clock_gate la_gate (
      .clk        (clk),
      .enable     (rst | load_slot[s]),
      .test_enable(scan_en),
      .gated_clk  (la_clk)
    );

    logic [LA_W-1:0] line_q;

    always_ff @(posedge la_clk) begin
      line_q <= insert_la;
    end

    assign slot_la[s] = line_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~({SLOTS{issue_valid}} & held_slot) & ~drop_slot) | insert_slot;
    end
  end

  // A free slot keeps the flag of the candidate on offer and a cleared
  // counter, ready for an insert at this edge.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_open[s] <= 1'b0;
        slot_wait[s] <= '0;
      end else if (!slot_valid[s]) begin
        slot_open[s] <= cand_row_open;
        slot_wait[s] <= '0;
      end else begin
        slot_open[s] <= open_now[s];
        if (slot_wait[s] != 8'hff) begin
          slot_wait[s] <= slot_wait[s] + 8'd1;
        end
      end
    end
  end

  // age matrix, older[i][j] for i < j
  // A free slot is marked younger than every valid one, which is its place
  // if it takes the candidate at this edge.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (rst) begin
          older[i][j] <= 1'b0;
        end else if (!slot_valid[i]) begin
          older[i][j] <= 1'b0;
        end else if (!slot_valid[j]) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (j > i) begin
          slot_older[i][j] = older[i][j];
        end else if (j < i) begin
          slot_older[i][j] = ~older[j][i];
        end else begin
          slot_older[i][j] = 1'b0;
        end
      end
    end
  end

endmodule
