// Prefetch tracker. Each of the 32 entries holds the line of one prefetch
// read between its transfer and its fill's tag write. A demand write marks
// every in-flight entry of its line stale in the cycle after it is accepted,
// before it waits for the tag port, and each new candidate is matched against
// all entries so that no line is prefetched twice at once.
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
  input  logic                   fill_done_valid,
  input  logic [TRK_INDEX_W-1:0] fill_done_index,
  input  logic [TRK_INDEX_W-1:0] fill_trk_index,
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

  // entry read for the lookup side
  assign fill_trk_la = entry_la[fill_trk_index];
  assign fill_trk_live = tracker_live[fill_trk_index];
  assign fill_trk_stale = entry_stale[fill_trk_index];

endmodule
