// Tag port, four-way lookup, replacement and the reset init walk.
// The four tag macros share one address and are granted each cycle, in priority order, to the
// init walk, a write hit's invalidate, a staged fill and the demand at the head of the request
// queue. A demand reads the tags in its cycle 1, compares them in cycle 2 and has its result
// registered for cycle 3, where it drives hit_rsp and the lookup events, and a write hit clears
// every matching way. A staged fill writes its tag in the same cycle as its data, into the
// pseudo-LRU way among those that no pending hit still has to read.
module pfe_tag_pipe
  import pfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         head_valid,
  input  logic [KIND_W-1:0]            head_kind,
  input  logic [ID_W-1:0]              head_id,
  input  logic [LA_W-1:0]              head_la,
  input  logic [CFG_WDATA_W-1:0]       head_cfg_data,
  output logic                         head_advance,
  output logic                         init_busy,

  output logic                         dmd_valid,
  output logic                         dmd_write,
  output logic [LA_W-1:0]              dmd_la,
  output logic                         lkp_valid,
  output logic                         lkp_write,
  output logic                         lkp_hit,
  output logic [LA_W-1:0]              lkp_la,

  output logic                         cfg_wr_valid,
  output logic                         cfg_rd_valid,
  output logic [CFG_ADDR_W-1:0]        cfg_addr,
  output logic [CFG_WDATA_W-1:0]       cfg_wr_data,

  output logic                         hit_rsp_valid,
  output logic                         hit_rsp_hit,
  output logic [ID_W-1:0]              hit_rsp_id,

  output logic                         line_req_valid,
  output logic                         line_req_cfg,
  output logic [ID_W-1:0]              line_req_id,
  output logic [SET_W-1:0]             line_req_set,
  output logic [WAY_W-1:0]             line_req_way,
  output logic                         read_miss_done,

  input  logic                         fill_head_valid,
  input  logic                         fill_head_fresh,
  input  logic [LA_W-1:0]              fill_trk_la,
  input  logic                         fill_trk_live,
  input  logic                         fill_trk_stale,
  input  logic                         fill_line_write_waiting,
  input  logic [3:0]                   pend_valid,
  input  logic [3:0][SET_W-1:0]        pend_set,
  input  logic [3:0][WAY_W-1:0]        pend_way,
  input  logic                         line_urgent,
  output logic                         fill_data_busy,
  output logic                         fill_write,
  output logic                         fill_pop,
  output logic [SET_W-1:0]             fill_set,
  output logic [WAY_W-1:0]             fill_victim,
  output logic                         fill_done_valid,
  output logic                         evt_fill_written,
  output logic                         evt_fill_dropped
);

  // init walk
  logic             walk_active;
  logic [SET_W-1:0] walk_set;

  // cycle 2 registers
  logic                   s2_valid;
  logic [KIND_W-1:0]      s2_kind;
  logic [ID_W-1:0]        s2_id;
  logic [LA_W-1:0]        s2_la;
  logic [CFG_WDATA_W-1:0] s2_cfg_data;

  // cycle 3 registers
  logic                   s3_valid;
  logic [KIND_W-1:0]      s3_kind;
  logic [LA_W-1:0]        s3_la;
  logic [CFG_WDATA_W-1:0] s3_cfg_data;
  logic                   s3_hit;
  logic [WAY_W-1:0]       s3_way;
  logic                   s3_read_hit;
  logic                   s3_invalidate;
  logic [WAYS-1:0]        s3_inval_ways;
  logic                   rsp_valid_q;
  logic                   rsp_hit_q;
  logic [ID_W-1:0]        rsp_id_q;

  // pseudo-LRU, bit 0 picks the half, bits 1 and 2 the way inside it
  logic [2:0] plru [SETS];
  logic [2:0] plru_next [SETS];

  // tag macros
  logic                  tag_enable;
  logic [WAYS-1:0]       tag_write;
  logic [SET_W-1:0]      tag_address;
  logic [TAG_WORD_W-1:0] tag_write_data;
  logic [TAG_WORD_W-1:0] tag_read_data [WAYS];

  logic head_demand;
  logic fill_request;
  logic fill_grant;
  logic fill_hold;
  logic dmd_grant;
  logic fill_yield;
  logic s2_demand;
  logic s2_read;
  logic s2_cfg_read;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] inval_bypass;
  logic [WAYS-1:0] live_match;
  logic            lookup_hit;
  logic [WAY_W-1:0] lookup_way;
  logic [WAYS-1:0] pending_ways;
  logic [2:0]      fill_plru;
  logic            fill_no_victim;

  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [WAY_W-1:0] way);
    logic [2:0] touched;
    touched = bits;
    touched[0] = !way[1];
    if (way[1]) begin
      touched[2] = !way[0];
    end else begin
      touched[1] = !way[0];
    end
    return touched;
  endfunction

  // tag port arbitration
  assign head_demand = (head_kind == KIND_READ) | (head_kind == KIND_WRITE);
  assign fill_request = fill_head_valid & fill_trk_live;
  assign fill_set = fill_trk_la[SET_LSB +: SET_W];
  assign s2_demand = s2_valid & ((s2_kind == KIND_READ) | (s2_kind == KIND_WRITE));

  // A fill waits while the cycle 2 lookup reads its set, because that lookup's way is only
  // known at the end of the cycle and the fill must not replace it.
  assign fill_hold = s2_demand & (s2_la[SET_LSB +: SET_W] == fill_set);

  // A fill gives way to a hit read that the hit link needs at once, and a demand read may take
  // the free tag slot, but only in the cycle after its beat 1. A fill that reaches the head later,
  // behind a held fill, must go at once, or the next fill but one overwrites its staging line.
  // A read can hold the fill for one cycle but never invalidate, so the fill still goes by e+4.
  assign fill_yield = fill_request & fill_head_fresh & line_urgent;

  // A waiting fill keeps demands off the port even while it is held, so that a run of
  // lookups to its set cannot starve it.
  assign dmd_grant = head_valid & head_demand & !walk_active & !s3_invalidate
                   & (!fill_request | (fill_yield & (head_kind == KIND_READ)));
  assign fill_grant = fill_request & !walk_active & !s3_invalidate & !fill_hold & !fill_yield;

  // The data port is kept for a fill that only the hold can still stop, which leaves the slow
  // set compare out of the hit read decision.
  assign fill_data_busy = fill_request & !walk_active & !s3_invalidate & !fill_yield;

  assign head_advance = head_valid & (!head_demand | dmd_grant);
  assign fill_pop = fill_grant | (fill_head_valid & !fill_trk_live);
  assign init_busy = walk_active;

  assign dmd_valid = dmd_grant;
  assign dmd_write = head_kind == KIND_WRITE;
  assign dmd_la = head_la;

  // victim choice
  always_comb begin
    pending_ways = '0;
    if (s3_read_hit & (s3_la[SET_LSB +: SET_W] == fill_set)) begin
      pending_ways[s3_way] = 1'b1;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (pend_valid[slot] & (pend_set[slot] == fill_set)) begin
        pending_ways[pend_way[slot]] = 1'b1;
      end
    end
  end

  assign fill_plru = plru[fill_set];
  assign fill_no_victim = &pending_ways;

  always_comb begin
    if ((pending_ways[0] & pending_ways[1]) | (fill_plru[0] & !(pending_ways[2] & pending_ways[3]))) begin
      fill_victim = {1'b1, pending_ways[2] | (fill_plru[2] & !pending_ways[3])};
    end else begin
      fill_victim = {1'b0, pending_ways[0] | (fill_plru[1] & !pending_ways[1])};
    end
  end

  assign fill_write = fill_grant & !fill_trk_stale & !fill_line_write_waiting & !fill_no_victim;
  assign fill_done_valid = fill_grant;
  assign evt_fill_written = fill_write;
  assign evt_fill_dropped = fill_grant & !fill_write;

  // tag macro port
  always_comb begin
    if (walk_active) begin
      tag_address = walk_set;
    end else if (s3_invalidate) begin
      tag_address = s3_la[SET_LSB +: SET_W];
    end else if (fill_grant) begin
      tag_address = fill_set;
    end else begin
      tag_address = head_la[SET_LSB +: SET_W];
    end
  end

  assign tag_enable = (walk_active & !rst) | s3_invalidate | fill_grant | dmd_grant;
  assign tag_write_data = fill_grant ? {1'b1, fill_trk_la[TAG_LSB +: TAG_W]} : '0;

  for (genvar way = 0; way < WAYS; way++) begin : gen_way
    assign tag_write[way] = walk_active
                          | (s3_invalidate & s3_inval_ways[way])
                          | (fill_write & (fill_victim == way));

    pfe_sram_tag u_tag (
      .clk        (clk),
      .enable     (tag_enable),
      .write      (tag_write[way]),
      .address    (tag_address),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[way])
    );
  end

  // init walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b1;
      walk_set <= '0;
    end else if (walk_active) begin
      walk_set <= walk_set + 1'b1;
      if (walk_set == SET_W'(SETS - 1)) begin
        walk_active <= 1'b0;
      end
    end
  end

  // cycle 2
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= head_advance & (head_kind <= KIND_CFG_READ);
    end
  end

  always_ff @(posedge clk) begin
    if (head_advance) begin
      s2_kind <= head_kind;
      s2_id <= head_id;
      s2_la <= head_la;
      s2_cfg_data <= head_cfg_data;
    end
  end

  // four-way compare, masked by an invalidate of the same set in flight
  for (genvar way = 0; way < WAYS; way++) begin : gen_compare
    assign way_match[way] = tag_read_data[way][TAG_WORD_W-1]
                          & (tag_read_data[way][TAG_W-1:0] == s2_la[TAG_LSB +: TAG_W]);
    assign inval_bypass[way] = s3_invalidate & s3_inval_ways[way]
                             & (s3_la[SET_LSB +: SET_W] == s2_la[SET_LSB +: SET_W]);
  end

  assign live_match = way_match & ~inval_bypass;
  assign lookup_hit = |live_match;

  always_comb begin
    lookup_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (live_match[way]) begin
        lookup_way = WAY_W'(way);
      end
    end
  end

  assign s2_read = s2_valid & (s2_kind == KIND_READ);
  assign s2_cfg_read = s2_valid & (s2_kind == KIND_CFG_READ);

  // cycle 3
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_read_hit <= 1'b0;
      s3_invalidate <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_hit_q <= 1'b0;
      rsp_id_q <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_read_hit <= s2_read & lookup_hit;
      s3_invalidate <= s2_valid & (s2_kind == KIND_WRITE) & lookup_hit;
      rsp_valid_q <= s2_read | s2_cfg_read;
      rsp_hit_q <= (s2_read & lookup_hit) | s2_cfg_read;
      rsp_id_q <= (s2_read | s2_cfg_read) ? s2_id : '0;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_la <= s2_la;
    s3_cfg_data <= s2_cfg_data;
    s3_hit <= lookup_hit;
    s3_way <= lookup_way;
    s3_inval_ways <= live_match;
  end

  // pseudo-LRU update, the fill after the hit
  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      plru_next[set] = plru[set];
      if (s3_read_hit & (s3_la[SET_LSB +: SET_W] == SET_W'(set))) begin
        plru_next[set] = plru_touch(plru_next[set], s3_way);
      end
      if (fill_write & (fill_set == SET_W'(set))) begin
        plru_next[set] = plru_touch(plru_next[set], fill_victim);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (rst) begin
        plru[set] <= '0;
      end else begin
        plru[set] <= plru_next[set];
      end
    end
  end

  // results
  assign hit_rsp_valid = rsp_valid_q;
  assign hit_rsp_hit = rsp_hit_q;
  assign hit_rsp_id = rsp_id_q;

  assign lkp_valid = s3_valid & ((s3_kind == KIND_READ) | (s3_kind == KIND_WRITE));
  assign lkp_write = s3_kind == KIND_WRITE;
  assign lkp_hit = s3_hit;
  assign lkp_la = s3_la;

  assign cfg_wr_valid = s3_valid & (s3_kind == KIND_CFG_WRITE);
  assign cfg_rd_valid = s3_valid & (s3_kind == KIND_CFG_READ);
  assign cfg_addr = s3_la[CFG_ADDR_W-1:0];
  assign cfg_wr_data = s3_cfg_data;

  assign line_req_valid = rsp_hit_q;
  assign line_req_cfg = !s3_read_hit;
  assign line_req_id = rsp_id_q;
  assign line_req_set = s3_la[SET_LSB +: SET_W];
  assign line_req_way = s3_way;
  assign read_miss_done = rsp_valid_q & !rsp_hit_q;

endmodule
