// Stream table and configuration unit of release 1.0.1 against the current ones
module equiv_stream
  import pfe_pkg::*;
#(
  parameter int STREAM_ENTRIES = 20
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   cand_dropped,
  input  logic                   cand_ready,
  input  logic [CFG_ADDR_W-1:0]  cfg_addr,
  input  logic [CFG_WDATA_W-1:0] cfg_wr_data,
  input  logic                   cfg_wr_valid,
  input  logic [LA_W-1:0]        dmd_la,
  input  logic                   dmd_valid,
  input  logic                   dmd_write,
  input  logic                   evt_fill_dropped,
  input  logic                   evt_fill_written,
  input  logic                   issue_valid,
  input  logic                   lkp_hit,
  input  logic [LA_W-1:0]        lkp_la,
  input  logic                   lkp_valid,
  input  logic                   lkp_write
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic [LA_W-1:0]        old_cand_la, new_cand_la;
  logic                   old_cand_valid, new_cand_valid;
  logic [CFG_RDATA_W-1:0] old_cfg_rd_data, new_cfg_rd_data;
  logic [7:0]             old_wait_limit, new_wait_limit;

  stream_pair #(
    .STREAM_ENTRIES (STREAM_ENTRIES)
  ) u_pair (.checking (started), .*);

  // environment
  // Nothing is assumed of the demand pipeline: dmd_*, lkp_* and the configuration access may
  // come in any cycle, in any order.
  always_comb begin
    // the trace starts in reset
    if (!started) assume (rst);

    // functional mode
    assume (!scan_en);
  end

  // reachable cases
  logic [STREAM_ENTRIES-1:0] entry_valid;
  logic [STREAM_ENTRIES-1:0] entry_prefetching;
  logic [STREAM_ENTRIES-1:0] entry_room;

  assign entry_valid = u_pair.new_u_stream_table.entry_valid;
  assign entry_prefetching = u_pair.new_u_stream_table.entry_prefetching;
  assign entry_room = u_pair.new_u_stream_table.entry_room;

  always_comb begin
    if (started && !rst) begin
      // DR-19: an entry reaches prefetching, and one runs out of room
      entry_prefetches: cover (|(entry_valid & entry_prefetching));
      entry_out_of_room: cover (|(entry_valid & entry_prefetching & ~entry_room));

      // a candidate is offered
      candidate_offered: cover (new_cand_valid);

      // DR-19: a read takes the entry that the read ahead touched
      read_forwarded: cover (u_pair.new_u_stream_table.follows_previous
                             && u_pair.new_u_stream_table.touches_entry);

      // DR-19: THRESHOLD and DISTANCE written while an entry is valid
      threshold_written: cover (cfg_wr_valid && cfg_addr == CFG_THRESHOLD && |entry_valid);
      distance_written: cover (cfg_wr_valid && cfg_addr == CFG_DISTANCE && |entry_valid);

      // an entry ages out
      entry_aged_out: cover (|(entry_valid & ~u_pair.new_u_stream_table.valid_next));
    end
  end

endmodule
