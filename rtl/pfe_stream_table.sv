// Stream table. Each entry follows the read misses of one 4 KB region, from
// invalid through training to prefetching once enough of them step by one line
// or by a repeated stride. A demand read is loaded into a broadcast register in
// cycle 1, compared with every region in cycle 2, and updates its entry in
// cycle 3. A rotating pick among the prefetching entries offers at most one
// candidate line a cycle to the candidate queue.
module pfe_stream_table
  import pfe_pkg::*;
#(
  parameter int STREAM_ENTRIES = 20
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            dmd_valid,
  input  logic            dmd_write,
  input  logic [LA_W-1:0] dmd_la,
  input  logic            lkp_valid,
  input  logic            lkp_write,
  input  logic            lkp_hit,
  input  logic [LA_W-1:0] lkp_la,
  input  logic            prefetch_enable,
  input  logic            stride_enable,
  input  logic [2:0]      threshold_next,
  input  logic [3:0]      distance_next,
  input  logic [15:0]     age_period,
  output logic            cand_valid,
  output logic [LA_W-1:0] cand_la,
  input  logic            cand_ready
);

  // Stride and next offset are two's complement. The next offset may point
  // one stride outside the region, which stops the entry's candidates.
  typedef struct packed {
    logic [OFFSET_W-1:0] last;
    logic [6:0]          stride;
    logic [2:0]          confidence;
    logic [7:0]          next;
    logic [3:0]          ahead;
  } stream_t;

  // entries
  logic [STREAM_ENTRIES-1:0] entry_valid;
  logic [1:0]                entry_age    [STREAM_ENTRIES];
  logic [REGION_W-1:0]       entry_region [STREAM_ENTRIES];
  stream_t                   entry_stream [STREAM_ENTRIES];
  logic [STREAM_ENTRIES-1:0] entry_prefetching;
  logic [STREAM_ENTRIES-1:0] entry_room;

  // cycle 1: broadcast register
  logic                broadcast_clk;
  logic [REGION_W-1:0] broadcast_region;

  pfe_clock_gate broadcast_gate (
    .clk        (clk),
    .enable     (rst | (dmd_valid & ~dmd_write)),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    if (rst) begin
      broadcast_region <= '0;
    end else begin
      broadcast_region <= dmd_la[REGION_LSB +: REGION_W];
    end
  end

  // cycle 2: region compares
  logic [STREAM_ENTRIES-1:0] region_match;
  logic                      follows_previous;
  logic [STREAM_ENTRIES-1:0] region_entry;
  logic [STREAM_ENTRIES-1:0] region_read;
  logic [STREAM_ENTRIES-1:0] touched;
  logic                      touches_entry;
  logic [STREAM_ENTRIES-1:0] allocate_entry;
  logic [STREAM_ENTRIES-1:0] valid_next;

  always_comb begin
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      region_match[e] = entry_valid[e] & (entry_region[e] == broadcast_region);
    end
  end

  // The read one cycle ahead updates the table at the end of this cycle, and
  // may allocate an entry for this same region. We take the entry it touches
  // for this read. An entry that it allocates for another region loses its
  // match, because the old region is gone, and matches are masked with the
  // valid bits that cycle 3 will see. The choice is registered so that
  // cycle 3 starts from flops, and a second copy (region_read) selects the
  // fields of the entry, which halves the load on each flop.
  assign follows_previous = lkp_valid & ~lkp_write
                          & (lkp_la[REGION_LSB +: REGION_W] == broadcast_region);

  always_ff @(posedge clk) begin
    if (rst) begin
      region_entry <= '0;
      region_read <= '0;
    end else if (follows_previous && touches_entry) begin
      region_entry <= touched;
      region_read <= touched;
    end else begin
      region_entry <= region_match & valid_next & ~allocate_entry;
      region_read <= region_match & valid_next & ~allocate_entry;
    end
  end

  // cycle 3: entry of this read
  logic                      demand_read;
  logic [OFFSET_W-1:0]       demand_offset;
  logic [STREAM_ENTRIES-1:0] demand_touch;
  logic                      region_any;
  logic                      allocate;

  assign demand_read = lkp_valid & ~lkp_write;
  assign demand_offset = lkp_la[OFFSET_LSB +: OFFSET_W];
  assign demand_touch = {STREAM_ENTRIES{demand_read}} & region_entry;
  assign region_any = |region_entry;
  assign allocate = demand_read & ~lkp_hit & ~region_any;

  // Victim: first invalid entry, else least recently used. It is found from
  // the valid bits and recency of the next cycle and registered, which keeps
  // it off the allocation in cycle 3.
  logic [STREAM_ENTRIES-1:0] first_free;
  logic [STREAM_ENTRIES-1:0] lru_entry;
  logic [STREAM_ENTRIES-1:0] victim;
  logic                      older      [STREAM_ENTRIES][STREAM_ENTRIES];
  logic                      older_next [STREAM_ENTRIES][STREAM_ENTRIES];

  assign allocate_entry = {STREAM_ENTRIES{allocate}} & victim;
  assign touched = demand_touch | allocate_entry;

  // the same as |touched, without waiting for the victim
  assign touches_entry = demand_read & (region_any | (~lkp_hit & (|victim)));

  // recency matrix, older[i][j] for i < j
  always_comb begin
    for (int i = 0; i < STREAM_ENTRIES; i++) begin
      for (int j = 0; j < STREAM_ENTRIES; j++) begin
        older_next[i][j] = 1'b0;
        if (j > i) begin
          if (touched[i]) begin
            older_next[i][j] = 1'b0;
          end else if (touched[j]) begin
            older_next[i][j] = 1'b1;
          end else begin
            older_next[i][j] = older[i][j];
          end
        end
      end
    end
  end

  always_comb begin
    first_free = '0;
    for (int e = STREAM_ENTRIES - 1; e >= 0; e--) begin
      if (!valid_next[e]) begin
        first_free = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < STREAM_ENTRIES; i++) begin
      lru_entry[i] = 1'b1;
      for (int j = 0; j < STREAM_ENTRIES; j++) begin
        if (j > i) begin
          lru_entry[i] = lru_entry[i] & older_next[i][j];
        end
        if (j < i) begin
          lru_entry[i] = lru_entry[i] & ~older_next[j][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAM_ENTRIES; i++) begin
      for (int j = i + 1; j < STREAM_ENTRIES; j++) begin
        if (rst) begin
          older[i][j] <= 1'b1;
        end else begin
          older[i][j] <= older_next[i][j];
        end
      end
    end
  end

  // Reset leaves every entry invalid, so entry 0 is the first victim.
  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= STREAM_ENTRIES'(1);
    end else if (&valid_next) begin
      victim <= lru_entry;
    end else begin
      victim <= first_free;
    end
  end

  // candidate offer
  logic [STREAM_ENTRIES-1:0] offerable;
  logic [STREAM_ENTRIES-1:0] rotate_mask;
  logic [STREAM_ENTRIES-1:0] later_offerable;
  logic [STREAM_ENTRIES-1:0] later_below;
  logic [STREAM_ENTRIES-1:0] offerable_below;
  logic [STREAM_ENTRIES-1:0] offer_pick;
  logic [STREAM_ENTRIES-1:0] offer;
  logic [STREAM_ENTRIES-1:0] offer_above;
  logic                      offer_here;
  logic                      cand_load;
  stream_t                   offer_old;
  stream_t                   offer_new;
  logic [REGION_W-1:0]       offer_region;

  always_comb begin
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      offerable[e] = prefetch_enable & entry_valid[e] & entry_prefetching[e]
                   & entry_room[e] & (entry_stream[e].next[7:6] == 2'b00);
    end
  end

  assign later_offerable = offerable & rotate_mask;

  // The lowest entry of each set comes from the same ORs that give the next
  // rotate mask, and the select between the sets comes last.
  always_comb begin
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      later_below[e] = 1'b0;
      offerable_below[e] = 1'b0;
      for (int j = 0; j < e; j++) begin
        later_below[e] = later_below[e] | later_offerable[j];
        offerable_below[e] = offerable_below[e] | offerable[j];
      end
    end
  end

  always_comb begin
    if (|later_offerable) begin
      offer_pick = later_offerable & ~later_below;
      offer_above = later_below;
    end else begin
      offer_pick = offerable & ~offerable_below;
      offer_above = offerable_below;
    end
  end

  assign cand_load = ~cand_valid | cand_ready;
  assign offer = {STREAM_ENTRIES{cand_load}} & offer_pick;

  // Whether this read's entry offers, from the pick's own terms rather than
  // from offer, whose nets also drive the offer mux.
  always_comb begin
    if (|later_offerable) begin
      offer_here = cand_load & (|(region_entry & later_offerable & ~later_below));
    end else begin
      offer_here = cand_load & (|(region_entry & offerable & ~offerable_below));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_mask <= '0;
    end else if (cand_load && (|offerable)) begin
      rotate_mask <= offer_above;
    end
  end

  always_comb begin
    offer_old = '0;
    offer_region = '0;
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      if (offer_pick[e]) begin
        offer_old = offer_old | entry_stream[e];
        offer_region = offer_region | entry_region[e];
      end
    end
  end

  always_comb begin
    offer_new = offer_old;
    offer_new.next = offer_old.next + {offer_old.stride[6], offer_old.stride};
    offer_new.ahead = offer_old.ahead + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      cand_la <= '0;
    end else if (cand_load) begin
      cand_valid <= |offerable;
      cand_la <= {offer_region, offer_old.next[OFFSET_W-1:0]};
    end
  end

  // cycle 3: update of a matching entry

  // Tests a + b = c, modulo 128, bit by bit. Each bit takes the carry that an
  // equal sum brings into it, so no carry chain is built.
  function automatic logic sum_equals(input logic [6:0] a, input logic [6:0] b,
                                      input logic [6:0] c);
    logic carry;

    sum_equals = 1'b1;
    carry = 1'b0;
    for (int i = 0; i < 7; i++) begin
      sum_equals = sum_equals & ((a[i] ^ b[i] ^ c[i]) == carry);
      carry = (a[i] & b[i]) | ((a[i] | b[i]) & ~c[i]);
    end
  endfunction

  stream_t    demand_old;
  stream_t    demand_new;
  logic       demand_new_room;
  logic       demand_new_prefetching;
  logic       demand_prefetching;
  logic [6:0] delta;
  logic [7:0] delta_next;
  logic [7:0] stride_next;
  logic [2:0] confidence_up;
  logic       same_stride;
  logic       unit_step;

  always_comb begin
    demand_old = '0;
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      if (region_read[e]) begin
        demand_old = demand_old | entry_stream[e];
      end
    end
  end

  assign demand_prefetching = |(region_entry & entry_prefetching);

  // The delta compares test last + step = offset, which keeps the subtract's
  // carry chain off the window's selects.
  assign delta = {1'b0, demand_offset} - {1'b0, demand_old.last};
  assign same_stride = sum_equals({1'b0, demand_old.last}, demand_old.stride, {1'b0, demand_offset});
  assign unit_step = sum_equals({1'b0, demand_old.last}, 7'h01, {1'b0, demand_offset})
                   | sum_equals({1'b0, demand_old.last}, 7'h7f, {1'b0, demand_offset});
  assign delta_next = {1'b0, demand_offset, 1'b0} - {2'b00, demand_old.last};
  assign stride_next = demand_old.next + {demand_old.stride[6], demand_old.stride};
  assign confidence_up = (demand_old.confidence == 3'd7) ? 3'd7 : demand_old.confidence + 3'd1;

  // The stride match and the offer of this entry come late, the offer last.
  // Each of the four outcomes is built from the early terms, with its flags,
  // and the pair selects one at the end.
  stream_t    demand_case [4];
  logic [3:0] room_case;
  logic [3:0] prefetching_case;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic same;
      logic here;
      logic step;
      logic advance;

      same = c[1];
      here = c[0];
      step = unit_step | (stride_enable & (demand_old.stride != 7'h00) & same);
      advance = same & (~lkp_hit | demand_prefetching);
      demand_case[c] = demand_old;

      // a miss trains
      if (!lkp_hit) begin
        demand_case[c].last = demand_offset;
        demand_case[c].stride = delta;
        demand_case[c].confidence = step ? confidence_up : 3'd0;
      end

      // window of offered candidates
      if (!lkp_hit && !same) begin
        demand_case[c].ahead = 4'd0;
        demand_case[c].next = delta_next;
      end else if (advance) begin
        demand_case[c].last = demand_offset;
        if (here) begin
          demand_case[c].next = stride_next;
        end else if (demand_old.ahead != 4'd0) begin
          demand_case[c].ahead = demand_old.ahead - 4'd1;
        end else begin
          demand_case[c].next = stride_next;
        end
      end else if (here) begin
        demand_case[c].ahead = demand_old.ahead + 4'd1;
        demand_case[c].next = stride_next;
      end

      // flags after the update
      room_case[c] = demand_case[c].ahead < distance_next;
      if (lkp_hit) begin
        prefetching_case[c] = demand_old.confidence >= threshold_next;
      end else if (step) begin
        prefetching_case[c] = confidence_up >= threshold_next;
      end else begin
        prefetching_case[c] = threshold_next == 3'd0;
      end
    end
  end

  always_comb begin
    logic [1:0] alone;
    logic [1:0] offered;

    alone = same_stride ? 2'd2 : 2'd0;
    offered = same_stride ? 2'd3 : 2'd1;
    if (offer_here) begin
      demand_new = demand_case[offered];
      demand_new_room = room_case[offered];
    end else begin
      demand_new = demand_case[alone];
      demand_new_room = room_case[alone];
    end
    demand_new_prefetching = prefetching_case[alone];
  end

  // Reset loads zeros through the allocation path, which saves a reset gate
  // on every entry bit.
  stream_t             allocate_new;
  logic [REGION_W-1:0] allocate_region;

  always_comb begin
    allocate_new = '0;
    allocate_region = '0;
    if (!rst) begin
      allocate_new.last = demand_offset;
      allocate_new.next = {2'b00, demand_offset};
      allocate_region = lkp_la[REGION_LSB +: REGION_W];
    end
  end

  // age tick
  logic        age_tick;
  logic [15:0] age_count;

  // A compare, not a count down, so that a new period applies at once.
  assign age_tick = age_count >= age_period - 16'd1;

  always_ff @(posedge clk) begin
    if (rst || age_tick) begin
      age_count <= '0;
    end else begin
      age_count <= age_count + 16'd1;
    end
  end

  // entry registers
  for (genvar e = 0; e < STREAM_ENTRIES; e++) begin : g_entry
    logic                write_new;
    logic                load_demand;
    logic                load_move;
    logic                region_clk;
    logic                stream_clk;
    logic [REGION_W-1:0] region_q;
    stream_t             stream_q;
    stream_t             offer_move;
    logic                room_q;
    logic                prefetching_q;

    assign write_new = rst | allocate_entry[e];
    assign load_demand = ~write_new & demand_touch[e];
    assign load_move = ~write_new & ~demand_touch[e];

    pfe_clock_gate region_gate (
      .clk        (clk),
      .enable     (write_new),
      .test_enable(scan_en),
      .gated_clk  (region_clk)
    );

    pfe_clock_gate stream_gate (
      .clk        (clk),
      .enable     (write_new | demand_touch[e] | offer[e]),
      .test_enable(scan_en),
      .gated_clk  (stream_clk)
    );

    always_ff @(posedge region_clk) begin
      region_q <= allocate_region;
    end

    // An offer moves the entry by its own adders, which keeps the pick's mux
    // out of its data. scan_en opens every stream gate, and the entries then
    // load the picked entry's move, as they always did.
    always_comb begin
      if (scan_en) begin
        offer_move = offer_new;
      end else begin
        offer_move = stream_q;
        offer_move.next = stream_q.next + {stream_q.stride[6], stream_q.stride};
        offer_move.ahead = stream_q.ahead + 4'd1;
      end
    end

    // one-hot selects, so the late demand update passes a single level
    always_ff @(posedge stream_clk) begin
      stream_q <= ({$bits(stream_t){write_new}} & allocate_new)
                | ({$bits(stream_t){load_demand}} & demand_new)
                | ({$bits(stream_t){load_move}} & offer_move);
    end

    // The flags follow what the entry holds after this edge, compared with
    // the settings of after this edge, so they equal the compares in every
    // cycle, a configuration write included. In reset the settings' next
    // values are not yet the reset values. A loaded entry has ahead 0 and
    // confidence 0, so it has room and does not prefetch, whatever the
    // settings, because zero acts as one in both.
    logic move;

    assign move = offer[e] | scan_en;

    always_ff @(posedge clk) begin
      room_q <= write_new
              | (load_demand & demand_new_room)
              | (load_move & move & (offer_move.ahead < distance_next))
              | (load_move & ~move & (stream_q.ahead < distance_next));
      prefetching_q <= (load_demand & demand_new_prefetching)
                     | (load_move & move & (offer_move.confidence >= threshold_next))
                     | (load_move & ~move & (stream_q.confidence >= threshold_next));
    end

    assign entry_region[e] = region_q;
    assign entry_stream[e] = stream_q;
    assign entry_room[e] = room_q;
    assign entry_prefetching[e] = prefetching_q;
  end

  // valid and age
  logic [1:0] age_next [STREAM_ENTRIES];

  always_comb begin
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      valid_next[e] = entry_valid[e];
      age_next[e] = entry_age[e];
      if (touched[e]) begin
        valid_next[e] = 1'b1;
        age_next[e] = 2'd0;
      end else if (age_tick && entry_valid[e]) begin
        if (entry_age[e] == 2'd2) begin
          valid_next[e] = 1'b0;
          age_next[e] = 2'd0;
        end else begin
          age_next[e] = entry_age[e] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < STREAM_ENTRIES; e++) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
        entry_age[e] <= 2'd0;
      end else begin
        entry_valid[e] <= valid_next[e];
        entry_age[e] <= age_next[e];
      end
    end
  end

endmodule
