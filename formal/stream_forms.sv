// Registered forms of the stream table (DR-19) against the logic of release 1.0.1
//
// Release 1.0.1 computed the room and prefetching flags, the victim and the cycle-3 entry
// combinationally in the cycle that uses them. The current table registers each of them one
// edge earlier. Here the old forms are computed from the current table's own state, the cycle-3
// entry from copies of the four registers that release 1.0.1 kept for it.
module stream_forms
  import pfe_pkg::*;
#(
  parameter int STREAM_ENTRIES = 20
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   dmd_valid,
  input  logic                   dmd_write,
  input  logic [LA_W-1:0]        dmd_la,
  input  logic                   lkp_valid,
  input  logic                   lkp_write,
  input  logic                   lkp_hit,
  input  logic [LA_W-1:0]        lkp_la,
  input  logic                   cfg_wr_valid,
  input  logic [CFG_ADDR_W-1:0]  cfg_addr,
  input  logic [CFG_WDATA_W-1:0] cfg_wr_data,
  input  logic                   cand_ready,
  input  logic                   issue_valid,
  input  logic                   evt_fill_written,
  input  logic                   evt_fill_dropped,
  input  logic                   cand_dropped
);

  logic                   prefetch_enable;
  logic                   stride_enable;
  logic [2:0]             threshold_next;
  logic [3:0]             distance_next;
  logic [15:0]            age_period;
  logic [7:0]             wait_limit;
  logic [CFG_RDATA_W-1:0] cfg_rd_data;
  logic                   cand_valid;
  logic [LA_W-1:0]        cand_la;

  pfe_config u_config (.*);

  pfe_stream_table #(
    .STREAM_ENTRIES (STREAM_ENTRIES)
  ) u_stream_table (.*);

  // assumptions
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    // the base case starts in reset
    if (!started) assume (rst);
    // functional mode
    assume (!scan_en);
  end

  // settings as release 1.0.1 passed them, zero acting as one
  logic [2:0] threshold;
  logic [3:0] distance;

  assign threshold = (u_config.threshold_reg == 3'd0) ? 3'd1 : u_config.threshold_reg;
  assign distance = (u_config.distance_reg == 4'd0) ? 4'd1 : u_config.distance_reg;

  // room and prefetching flags
  for (genvar e = 0; e < STREAM_ENTRIES; e++) begin : g_entry
    always_comb begin
      if (started) begin
        room_form: assert (u_stream_table.g_entry[e].room_q
                           == (u_stream_table.g_entry[e].stream_q.ahead < distance));
        prefetching_form: assert (u_stream_table.g_entry[e].prefetching_q
                                  == (u_stream_table.g_entry[e].stream_q.confidence >= threshold));
      end
    end
  end

  // victim: first invalid entry, else least recently used
  logic [STREAM_ENTRIES-1:0] entry_valid;
  logic [STREAM_ENTRIES-1:0] first_free;
  logic [STREAM_ENTRIES-1:0] lru_entry;
  logic [STREAM_ENTRIES-1:0] victim;

  assign entry_valid = u_stream_table.entry_valid;

  always_comb begin
    first_free = '0;
    for (int e = STREAM_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end
    for (int i = 0; i < STREAM_ENTRIES; i++) begin
      lru_entry[i] = 1'b1;
      for (int j = 0; j < STREAM_ENTRIES; j++) begin
        if (j > i) lru_entry[i] = lru_entry[i] & u_stream_table.older[i][j];
        if (j < i) lru_entry[i] = lru_entry[i] & ~u_stream_table.older[j][i];
      end
    end
  end

  assign victim = (&entry_valid) ? lru_entry : first_free;

  always_comb begin
    if (started) victim_form: assert (u_stream_table.victim == victim);
  end

  // cycle-3 entry, from the registers that release 1.0.1 kept
  logic [STREAM_ENTRIES-1:0] match_q;
  logic                      follows_q;
  logic [STREAM_ENTRIES-1:0] previous_entry;
  logic                      previous_allocated;
  logic [STREAM_ENTRIES-1:0] region_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_q <= '0;
      follows_q <= 1'b0;
      previous_entry <= '0;
      previous_allocated <= 1'b0;
    end else begin
      match_q <= u_stream_table.region_match;
      follows_q <= u_stream_table.follows_previous;
      previous_entry <= u_stream_table.touched;
      previous_allocated <= u_stream_table.allocate;
    end
  end

  always_comb begin
    if (follows_q & (|previous_entry)) begin
      region_entry = previous_entry;
    end else if (previous_allocated) begin
      region_entry = match_q & entry_valid & ~previous_entry;
    end else begin
      region_entry = match_q & entry_valid;
    end
  end

  always_comb begin
    if (started) begin
      entry_form: assert (u_stream_table.region_entry == region_entry);
      entry_copy: assert (u_stream_table.region_read == u_stream_table.region_entry);
    end
  end

endmodule
