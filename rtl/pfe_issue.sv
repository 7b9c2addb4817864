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
  // A precharge's bank mask is in its row field; an activate names one bank.
  // The mask has its own register, which keeps row_event_open off the bank
  // compares of the slots.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_event_valid <= 1'b0;
      row_event_bank <= '0;
      row_event_open <= 1'b0;
      row_event_row <= '0;
      row_event_mask <= '0;
    end else begin
      row_event_valid <= row_valid;
      row_event_bank <= row_bank;
      row_event_open <= row_open;
      row_event_row <= row_addr;
      row_event_mask <= row_open ? '0 : row_addr[BANK_W-1:0];
    end
  end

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
  (* keep *) logic [TRK_INDEX_W-1:0] keep_index;
  (* keep *) logic [TRK_INDEX_W-1:0] next_index;
  logic [TRK_INDEX_W-1:0] pf_index;

  always_comb begin
    free_keep = ~tracker_live;
    free_next = ~tracker_live;
    free_next[pf_index] = 1'b0;
  end

  always_comb begin
    keep_index = '0;
    next_index = '0;
    for (int t = TRK_ENTRIES - 1; t >= 0; t--) begin
      if (free_keep[t]) begin
        keep_index = TRK_INDEX_W'(t);
      end
      if (free_next[t]) begin
        next_index = TRK_INDEX_W'(t);
      end
    end
  end

  // Both choices, the tracker indexes above included, are formed in full and
  // kept as nets, so pf_ready only selects between them in front of the
  // output register. Without the keep, synthesis folds the transfer into the
  // held-slot mask and puts pf_ready ahead of the pick and the line select.
  (* keep *) logic             keep_valid;
  (* keep *) logic             next_valid;
  (* keep *) logic [SLOTS-1:0] keep_slot;
  (* keep *) logic [SLOTS-1:0] next_slot;
  (* keep *) logic [LA_W-1:0]  keep_la;
  (* keep *) logic [LA_W-1:0]  next_la;

  assign keep_valid = |slot_ready & |free_keep;
  assign next_valid = |other_ready & |free_next;
  assign keep_slot = {SLOTS{keep_valid}} & keep_pick;
  assign next_slot = {SLOTS{next_valid}} & next_pick;

  always_comb begin
    keep_la = '0;
    next_la = '0;
    for (int s = 0; s < SLOTS; s++) begin
      keep_la = keep_la | ({LA_W{keep_pick[s]}} & slot_la[s]);
      next_la = next_la | ({LA_W{next_pick[s]}} & slot_la[s]);
    end
  end

  // prefetch output register
  logic [LA_W-1:0]  pf_la;
  logic [SLOTS-1:0] pf_slot;

  assign issue_valid = pf_valid & pf_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_valid <= 1'b0;
      pf_slot <= '0;
      pf_la <= '0;
      pf_index <= '0;
    end else if (issue_valid) begin
      pf_valid <= next_valid;
      pf_slot <= next_slot;
      pf_la <= next_la;
      pf_index <= next_index;
    end else begin
      pf_valid <= keep_valid;
      pf_slot <= keep_slot;
      pf_la <= keep_la;
      pf_index <= keep_index;
    end
  end

  assign held_slot = pf_slot;
  assign issue_index = pf_index;
  assign issue_la = pf_la;
  assign pf_data = {pf_la, 1'b1, 6'b000000, pf_index, KIND_READ};

endmodule
