// Issue unit. It keeps the open row of each of the 64 banks from the
// scheduler's activate and precharge events, and reloads the prefetch output
// register every cycle with the oldest queued candidate whose row is open, so
// pf_valid can fall without a transfer when a row closes. A transfer takes the
// candidate out of the queue into the tracker entry named in its id.
module pfe_issue
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   row_valid,
  input  logic [BANK_W-1:0]      row_bank,
  input  logic                   row_open,
  input  logic [ROW_W-1:0]       row_addr,
  output logic                   pf_valid,
  input  logic                   pf_ready,
  output logic [PF_W-1:0]        pf_data,
  output logic                   row_event_valid,
  output logic [BANK_W-1:0]      row_event_bank,
  output logic                   row_event_open,
  output logic [ROW_W-1:0]       row_event_row,
  output logic [BANK_W-1:0]      row_event_mask,
  input  logic [LA_W-1:0]        cand_la,
  output logic                   cand_row_open,
  input  logic [7:0]             slot_ready,
  input  logic [7:0][7:0]        slot_older,
  input  logic [7:0][LA_W-1:0]   slot_la,
  output logic [7:0]             held_slot,
  output logic                   issue_valid,
  output logic [TRK_INDEX_W-1:0] issue_index,
  output logic [LA_W-1:0]        issue_la,
  input  logic [TRK_ENTRIES-1:0] tracker_live
);

  localparam int BANKS = 64;
  localparam int SLOTS = 8;

  // row events, registered at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      row_event_valid <= 1'b0;
      row_event_bank <= '0;
      row_event_open <= 1'b0;
      row_event_row <= '0;
    end else begin
      row_event_valid <= row_valid;
      row_event_bank <= row_bank;
      row_event_open <= row_open;
      row_event_row <= row_addr;
    end
  end

  // A precharge's bank mask is in its row field; an activate names one bank.
  assign row_event_mask = row_event_open ? '0 : row_event_row[BANK_W-1:0];

  // open-row table
  logic [BANKS-1:0] bank_open;
  logic [ROW_W-1:0] bank_row [BANKS];
  logic [ROW_W-1:0] write_row;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        bank_open[b] <= 1'b0;
      end else if (row_event_valid && row_event_names(BANK_W'(b), row_event_bank, row_event_mask)) begin
        bank_open[b] <= row_event_open;
      end
    end
  end

  assign write_row = rst ? '0 : row_event_row;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic row_clk;

    pfe_clock_gate row_gate (
      .clk        (clk),
      .enable     (rst | (row_event_valid & row_event_open & (row_event_bank == b))),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    logic [ROW_W-1:0] row_q;

    always_ff @(posedge row_clk) begin
      row_q <= write_row;
    end

    assign bank_row[b] = row_q;
  end

  // A candidate entering the queue in the cycle of an event for its bank
  // takes its flag from the event, because the table changes only at the
  // end of this cycle.
  logic [BANK_W-1:0] cand_bank;
  logic [ROW_W-1:0]  cand_row;

  assign cand_bank = cand_la[BANK_LSB +: BANK_W];
  assign cand_row = cand_la[ROW_LSB +: ROW_W];

  always_comb begin
    if (row_event_valid && row_event_names(cand_bank, row_event_bank, row_event_mask)) begin
      cand_row_open = row_event_open & (row_event_row == cand_row);
    end else begin
      cand_row_open = bank_open[cand_bank] & (bank_row[cand_bank] == cand_row);
    end
  end

  // oldest ready slot, with and without the one held now
  logic [SLOTS-1:0] other_ready;
  logic [SLOTS-1:0] keep_pick;
  logic [SLOTS-1:0] next_pick;
  logic [SLOTS-1:0] pick;

  assign other_ready = slot_ready & ~held_slot;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      keep_pick[i] = slot_ready[i];
      next_pick[i] = other_ready[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i) begin
          keep_pick[i] = keep_pick[i] & (~slot_ready[j] | slot_older[i][j]);
          next_pick[i] = next_pick[i] & (~other_ready[j] | slot_older[i][j]);
        end
      end
    end
  end

  // free tracker entry, with and without the one held now
  logic [TRK_ENTRIES-1:0] free_keep;
  logic [TRK_ENTRIES-1:0] free_next;
  logic [TRK_INDEX_W-1:0] index_keep;
  logic [TRK_INDEX_W-1:0] index_next;
  logic [TRK_INDEX_W-1:0] pf_index;

  always_comb begin
    free_keep = ~tracker_live;
    free_next = ~tracker_live;
    free_next[pf_index] = 1'b0;
  end

  always_comb begin
    index_keep = '0;
    index_next = '0;
    for (int t = TRK_ENTRIES - 1; t >= 0; t--) begin
      if (free_keep[t]) begin
        index_keep = TRK_INDEX_W'(t);
      end
      if (free_next[t]) begin
        index_next = TRK_INDEX_W'(t);
      end
    end
  end

  // prefetch output register
  logic [LA_W-1:0]  pf_la;
  logic [SLOTS-1:0] pf_slot;
  logic             load_valid;
  logic [LA_W-1:0]  load_la;

  assign issue_valid = pf_valid & pf_ready;
  assign pick = issue_valid ? next_pick : keep_pick;
  assign load_valid = issue_valid ? (|next_pick & |free_next) : (|keep_pick & |free_keep);

  always_comb begin
    load_la = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (pick[s]) begin
        load_la = load_la | slot_la[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_valid <= 1'b0;
      pf_slot <= '0;
      pf_la <= '0;
      pf_index <= '0;
    end else begin
      pf_valid <= load_valid;
      pf_slot <= {SLOTS{load_valid}} & pick;
      pf_la <= load_la;
      pf_index <= issue_valid ? index_next : index_keep;
    end
  end

  assign held_slot = pf_slot;
  assign issue_index = pf_index;
  assign issue_la = pf_la;
  assign pf_data = {pf_la, 1'b1, 6'b000000, pf_index, KIND_READ};

endmodule
