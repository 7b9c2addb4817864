// Prefetch tracker. Each of the 32 entries holds the line of one prefetch
// read between its transfer and its fill's tag write. A demand write marks
// every in-flight entry of its line stale in the cycle after it is accepted,
// before it waits for the tag port, and each new candidate is matched against
// all entries so that no line is prefetched twice at once. Each of the two
// fill staging lines keeps a copy of its entry, so that the fill's tag write
// reads no entry through the 32:1 multiplexer.
module pfe_tracker
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   issue_offer,
  input  logic                   issue_valid,
  input  logic [TRK_INDEX_W-1:0] issue_index,
  input  logic [LA_W-1:0]        issue_la,
  input  logic                   accepted_write,
  input  logic [LA_W-1:0]        accepted_la,
  input  logic [LA_W-1:0]        cand_la,
  output logic                   cand_tracked,
  input  logic                   stage_load,
  input  logic                   stage_load_slot,
  input  logic [TRK_INDEX_W-1:0] stage_load_index,
  input  logic                   stage_head_slot,
  input  logic                   fill_done_valid,
  output logic [LA_W-1:0]        fill_trk_la,
  output logic                   fill_trk_live,
  output logic                   fill_trk_stale,
  output logic [TRK_ENTRIES-1:0] tracker_live
);

  logic [TRK_ENTRIES-1:0] entry_stale;
  logic [LA_W-1:0]        entry_la [TRK_ENTRIES];
  logic [TRK_ENTRIES-1:0] allocate;
  logic [TRK_ENTRIES-1:0] load_line;
  logic [TRK_ENTRIES-1:0] release_entry;
  logic [TRK_ENTRIES-1:0] write_match;
  logic [TRK_ENTRIES-1:0] cand_match;
  logic [LA_W-1:0]        write_la;
  logic [TRK_INDEX_W-1:0] fill_done_index;

  // content match
  always_comb begin
    for (int t = 0; t < TRK_ENTRIES; t++) begin
      write_match[t] = accepted_write & tracker_live[t] & (entry_la[t] == accepted_la);
      cand_match[t] = tracker_live[t] & (entry_la[t] == cand_la);
    end
  end

  assign cand_tracked = |cand_match;

  // allocate and release
  always_comb begin
    allocate = '0;
    load_line = '0;
    release_entry = '0;
    allocate[issue_index] = issue_valid;
    load_line[issue_index] = issue_offer;
    release_entry[fill_done_index] = fill_done_valid;
  end

  assign write_la = rst ? '0 : issue_la;

  // The entry on offer is free, so its line register is loaded in every cycle
  // of the offer and pf_ready reaches only the flags. A line must never be
  // used without its entry's live bit.
  for (genvar t = 0; t < TRK_ENTRIES; t++) begin : g_entry
    logic la_clk;

    pfe_clock_gate la_gate (
      .clk        (clk),
      .enable     (rst | load_line[t]),
      .test_enable(scan_en),
      .gated_clk  (la_clk)
    );

    logic [LA_W-1:0] la_q;

    always_ff @(posedge la_clk) begin
      la_q <= write_la;
    end

    assign entry_la[t] = la_q;
  end

  // live and stale flags
  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_live <= '0;
      entry_stale <= '0;
    end else begin
      tracker_live <= (tracker_live & ~release_entry) | allocate;
      entry_stale <= (entry_stale | write_match) & ~allocate;
    end
  end

  // copies of the staged lines' entries
  // A copy is loaded one edge after its beat 0 was sampled and then follows its entry's line
  // loads, releases and stale marks, so its line and stale flag always equal the entry's. Its
  // in-flight flag takes no allocation made at the beat-0 edge or later, because a prefetch
  // transferred then cannot own the staged line. The allocation of the beat-0 edge is already in
  // tracker_live when the copy loads, so the last transfer is kept to take it out. A fill for a
  // freed index is then ignored even when a new prefetch takes the index before its tag write.
  logic [TRK_INDEX_W-1:0] stage_index [2];
  logic [LA_W-1:0]        stage_la [2];
  logic [1:0]             stage_live;
  logic [1:0]             stage_stale;
  logic                   load_offered;
  logic                   load_allocated;
  logic                   load_released;

  logic                   transferred;
  logic [TRK_INDEX_W-1:0] transferred_index;
  logic                   load_transferred;

  always_ff @(posedge clk) begin
    if (rst) begin
      transferred <= 1'b0;
    end else begin
      transferred <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    transferred_index <= issue_index;
  end

  assign load_transferred = transferred & (transferred_index == stage_load_index);
  assign load_offered = issue_offer & (issue_index == stage_load_index);
  assign load_allocated = issue_valid & (issue_index == stage_load_index);
  assign load_released = fill_done_valid & (fill_done_index == stage_load_index);

  for (genvar slot = 0; slot < 2; slot++) begin : g_stage
    logic loading;
    logic offered;
    logic allocated;
    logic released;
    logic written;

    assign loading = stage_load & (stage_load_slot == slot);
    assign offered = issue_offer & (issue_index == stage_index[slot]);
    assign allocated = issue_valid & (issue_index == stage_index[slot]);
    assign released = fill_done_valid & (fill_done_index == stage_index[slot]);
    assign written = accepted_write & stage_live[slot] & (stage_la[slot] == accepted_la);

    always_ff @(posedge clk) begin
      if (loading) begin
        stage_index[slot] <= stage_load_index;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_la[slot] <= '0;
        stage_live[slot] <= 1'b0;
        stage_stale[slot] <= 1'b0;
      end else if (loading) begin
        stage_la[slot] <= load_offered ? issue_la : entry_la[stage_load_index];
        stage_live[slot] <= tracker_live[stage_load_index] & !load_transferred & !load_released;
        stage_stale[slot] <= (entry_stale[stage_load_index] | write_match[stage_load_index]) & !load_allocated;
      end else begin
        if (offered) begin
          stage_la[slot] <= issue_la;
        end
        stage_live[slot] <= stage_live[slot] & !released;
        stage_stale[slot] <= (stage_stale[slot] | written) & !allocated;
      end
    end
  end

  // entry of the staging head for the lookup side
  assign fill_done_index = stage_index[stage_head_slot];
  assign fill_trk_la = stage_la[stage_head_slot];
  assign fill_trk_live = stage_live[stage_head_slot];
  assign fill_trk_stale = stage_stale[stage_head_slot];

endmodule
