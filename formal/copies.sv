// Staged entry copies of the tracker against their entries (DR-17)
module copies_check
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
  input  logic                   stage_load,
  input  logic                   stage_load_slot,
  input  logic [TRK_INDEX_W-1:0] stage_load_index,
  input  logic                   stage_head_slot,
  input  logic                   fill_done_valid
);

  logic                   cand_tracked;
  logic [LA_W-1:0]        fill_trk_la;
  logic                   fill_trk_live;
  logic                   fill_trk_stale;
  logic [TRK_ENTRIES-1:0] tracker_live;

  pfe_tracker u_tracker (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .issue_offer      (issue_offer),
    .issue_valid      (issue_valid),
    .issue_index      (issue_index),
    .issue_la         (issue_la),
    .accepted_write   (accepted_write),
    .accepted_la      (accepted_la),
    .cand_la          (cand_la),
    .cand_tracked     (cand_tracked),
    .stage_load       (stage_load),
    .stage_load_slot  (stage_load_slot),
    .stage_load_index (stage_load_index),
    .stage_head_slot  (stage_head_slot),
    .fill_done_valid  (fill_done_valid),
    .fill_trk_la      (fill_trk_la),
    .fill_trk_live    (fill_trk_live),
    .fill_trk_stale   (fill_trk_stale),
    .tracker_live     (tracker_live)
  );

  // assumptions
  // The line registers' clock gates are load enables here (formal/ungate.py). The induction step
  // starts from any state, started included, so only the base case leans on the reset.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    // the trace starts in reset, as the block does after power-up
    if (!started) assume (rst);
    // functional mode: scan_en opens every line gate (spec, Clock gating and scan)
    assume (!scan_en);
  end

  // Nothing else is assumed of the issue unit or the tag pipe, so the properties hold for any
  // allocation, offer, release, stage load and demand write, a fill for an entry that is not in
  // flight and an allocation of an entry in flight included.

  // the transfer at the last edge, which for a load is its line's beat-0 edge, and whether it
  // took a free entry
  logic                   last_valid;
  logic                   last_fresh;
  logic [TRK_INDEX_W-1:0] last_index;

  always_ff @(posedge clk) begin
    last_valid <= issue_valid;
    last_fresh <= issue_valid & !u_tracker.tracker_live[issue_index];
    last_index <= issue_index;
  end

  // what each slot was loaded with, and what happened to its index since
  logic [TRK_INDEX_W-1:0] loaded_index [2];
  logic [1:0]             loaded;
  logic [1:0]             dead;
  logic [1:0]             taken;
  logic [1:0]             fresh;
  logic [1:0]             was_live;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                   loading;
    logic [TRK_INDEX_W-1:0] index;
    logic                   live;

    assign loading = stage_load & (stage_load_slot == slot);
    assign index = u_tracker.stage_index[slot];
    assign live = u_tracker.stage_live[slot];

    always_ff @(posedge clk) begin
      if (loading) begin
        loaded_index[slot] <= stage_load_index;
      end
      loaded[slot] <= started & !rst & (loaded[slot] | loading);
      dead[slot] <= started & !live & !loading;
      if (rst) begin
        taken[slot] <= 1'b0;
        fresh[slot] <= 1'b0;
        was_live[slot] <= 1'b0;
      end else if (loading) begin
        taken[slot] <= (issue_valid & (issue_index == stage_load_index))
                       | (started & last_valid & (last_index == stage_load_index));
        fresh[slot] <= (issue_valid & (issue_index == stage_load_index) & !u_tracker.tracker_live[stage_load_index])
                       | (started & last_fresh & (last_index == stage_load_index));
        was_live[slot] <= 1'b0;
      end else begin
        taken[slot] <= taken[slot] | (issue_valid & (issue_index == index));
        fresh[slot] <= fresh[slot] | (issue_valid & (issue_index == index) & !u_tracker.tracker_live[index]);
        was_live[slot] <= was_live[slot] | live;
      end
    end

    always_comb begin
      if (started) begin
        // the copy names the entry that its slot was loaded for
        if (loaded[slot]) index_named: assert (index == loaded_index[slot]);

        // a live copy has a live entry with the same stale flag
        if (live) begin
          live_entry: assert (u_tracker.tracker_live[index]);
          stale_equal: assert (u_tracker.stage_stale[slot] == u_tracker.entry_stale[index]);
        end

        // A live entry behind a dead copy was allocated at or after the line's beat-0 edge, the
        // edge before the copy's load.
        if (!live && u_tracker.tracker_live[index]) dead_means_taken: assert (taken[slot]);

        // A free entry taken by a transfer at or after the line's beat-0 edge does not own the
        // line, so its copy is never live.
        if (live) not_fresh: assert (!fresh[slot]);

        // once its in-flight flag is clear, a copy takes it again only by a new load
        if (dead[slot]) stays_dead: assert (!live);
      end
    end

    // The line always equals the entry's line. One compare for each entry, rather than a
    // compare with the selected entry, keeps the solver off a 32:1 multiplexer.
    for (genvar t = 0; t < TRK_ENTRIES; t++) begin : g_line
      always_comb begin
        if (started && index == t) line_equal: assert (u_tracker.stage_la[slot] == u_tracker.entry_la[t]);
      end
    end

    // reachable cases
    always_comb begin
      if (started && !rst) begin
        copy_live: cover (live && !u_tracker.stage_stale[slot]);
        copy_stale: cover (live && u_tracker.stage_stale[slot]);
        released_and_taken: cover (was_live[slot] && !live && u_tracker.tracker_live[index]);
        line_on_offer: cover (issue_offer && issue_index == index && !issue_valid
                              && issue_la != u_tracker.stage_la[slot]);
      end
    end
  end

  // the head copy is what the lookup side sees
  always_comb begin
    if (started && fill_trk_live) begin
      head_live: assert (tracker_live[u_tracker.stage_index[stage_head_slot]]);
      head_stale: assert (fill_trk_stale == u_tracker.entry_stale[u_tracker.stage_index[stage_head_slot]]);
    end
  end

endmodule
