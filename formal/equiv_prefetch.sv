// Issue unit, candidate queue, tracker and data path of release 1.0.1 against the current ones
module equiv_prefetch
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LA_W-1:0]        accepted_la,
  input  logic                   accepted_write,
  input  logic [LA_W-1:0]        cand_la,
  input  logic                   cand_valid,
  input  logic [CFG_RDATA_W-1:0] cfg_rd_data,
  input  logic [BEAT_W-1:0]      fill_data,
  input  logic                   fill_data_busy,
  input  logic                   fill_done_valid,
  input  logic [ID_W-1:0]        fill_id,
  input  logic                   fill_last,
  input  logic                   fill_pop,
  input  logic [SET_W-1:0]       fill_set,
  input  logic                   fill_valid,
  input  logic [WAY_W-1:0]       fill_victim,
  input  logic                   fill_write,
  input  logic                   line_req_cfg,
  input  logic [ID_W-1:0]        line_req_id,
  input  logic [SET_W-1:0]       line_req_set,
  input  logic                   line_req_valid,
  input  logic [WAY_W-1:0]       line_req_way,
  input  logic                   pf_ready,
  input  logic [ROW_W-1:0]       row_addr,
  input  logic [BANK_W-1:0]      row_bank,
  input  logic                   row_open,
  input  logic                   row_valid,
  input  logic [7:0]             wait_limit,
  input  logic [3:0][127:0]      macro_read
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic                  old_cand_dropped, new_cand_dropped;
  logic                  old_cand_ready, new_cand_ready;
  logic                  old_fill_head_fresh, new_fill_head_fresh;
  logic                  old_fill_head_valid, new_fill_head_valid;
  logic [LA_W-1:0]       old_fill_trk_la, new_fill_trk_la;
  logic                  old_fill_trk_live, new_fill_trk_live;
  logic                  old_fill_trk_stale, new_fill_trk_stale;
  logic [BEAT_W-1:0]     old_hit_data, new_hit_data;
  logic [ID_W-1:0]       old_hit_id, new_hit_id;
  logic                  old_hit_last, new_hit_last;
  logic                  old_hit_valid, new_hit_valid;
  logic                  old_issue_valid, new_issue_valid;
  logic                  old_line_issue, new_line_issue;
  logic                  old_line_urgent, new_line_urgent;
  logic [3:0][SET_W-1:0] old_pend_set, new_pend_set;
  logic [3:0]            old_pend_valid, new_pend_valid;
  logic [3:0][WAY_W-1:0] old_pend_way, new_pend_way;
  logic [PF_W-1:0]       old_pf_data, new_pf_data;
  logic                  old_pf_valid, new_pf_valid;

  prefetch_pair u_pair (.checking (started), .*);

  // data macros, compared at their pins
  // Each macro's read data is one free input for both sides, and its pins must agree in every
  // cycle in which it is enabled.
  assign u_pair.old_u_data_path.u_data_b0_lo.u_ram.rd_out = macro_read[0];
  assign u_pair.new_u_data_path.u_data_b0_lo.u_ram.rd_out = macro_read[0];
  assign u_pair.old_u_data_path.u_data_b0_hi.u_ram.rd_out = macro_read[1];
  assign u_pair.new_u_data_path.u_data_b0_hi.u_ram.rd_out = macro_read[1];
  assign u_pair.old_u_data_path.u_data_b1_lo.u_ram.rd_out = macro_read[2];
  assign u_pair.new_u_data_path.u_data_b1_lo.u_ram.rd_out = macro_read[2];
  assign u_pair.old_u_data_path.u_data_b1_hi.u_ram.rd_out = macro_read[3];
  assign u_pair.new_u_data_path.u_data_b1_hi.u_ram.rd_out = macro_read[3];

  always_comb begin
    if (started) begin
      same_b0_lo_enable: assert (u_pair.old_u_data_path.u_data_b0_lo.u_ram.ce_in == u_pair.new_u_data_path.u_data_b0_lo.u_ram.ce_in);
      same_b0_hi_enable: assert (u_pair.old_u_data_path.u_data_b0_hi.u_ram.ce_in == u_pair.new_u_data_path.u_data_b0_hi.u_ram.ce_in);
      same_b1_lo_enable: assert (u_pair.old_u_data_path.u_data_b1_lo.u_ram.ce_in == u_pair.new_u_data_path.u_data_b1_lo.u_ram.ce_in);
      same_b1_hi_enable: assert (u_pair.old_u_data_path.u_data_b1_hi.u_ram.ce_in == u_pair.new_u_data_path.u_data_b1_hi.u_ram.ce_in);
      if (u_pair.old_u_data_path.u_data_b0_lo.u_ram.ce_in) begin
        same_b0_lo_pins: assert ({u_pair.old_u_data_path.u_data_b0_lo.u_ram.we_in, u_pair.old_u_data_path.u_data_b0_lo.u_ram.addr_in, u_pair.old_u_data_path.u_data_b0_lo.u_ram.wd_in}
                              == {u_pair.new_u_data_path.u_data_b0_lo.u_ram.we_in, u_pair.new_u_data_path.u_data_b0_lo.u_ram.addr_in, u_pair.new_u_data_path.u_data_b0_lo.u_ram.wd_in});
      end
      if (u_pair.old_u_data_path.u_data_b0_hi.u_ram.ce_in) begin
        same_b0_hi_pins: assert ({u_pair.old_u_data_path.u_data_b0_hi.u_ram.we_in, u_pair.old_u_data_path.u_data_b0_hi.u_ram.addr_in, u_pair.old_u_data_path.u_data_b0_hi.u_ram.wd_in}
                              == {u_pair.new_u_data_path.u_data_b0_hi.u_ram.we_in, u_pair.new_u_data_path.u_data_b0_hi.u_ram.addr_in, u_pair.new_u_data_path.u_data_b0_hi.u_ram.wd_in});
      end
      if (u_pair.old_u_data_path.u_data_b1_lo.u_ram.ce_in) begin
        same_b1_lo_pins: assert ({u_pair.old_u_data_path.u_data_b1_lo.u_ram.we_in, u_pair.old_u_data_path.u_data_b1_lo.u_ram.addr_in, u_pair.old_u_data_path.u_data_b1_lo.u_ram.wd_in}
                              == {u_pair.new_u_data_path.u_data_b1_lo.u_ram.we_in, u_pair.new_u_data_path.u_data_b1_lo.u_ram.addr_in, u_pair.new_u_data_path.u_data_b1_lo.u_ram.wd_in});
      end
      if (u_pair.old_u_data_path.u_data_b1_hi.u_ram.ce_in) begin
        same_b1_hi_pins: assert ({u_pair.old_u_data_path.u_data_b1_hi.u_ram.we_in, u_pair.old_u_data_path.u_data_b1_hi.u_ram.addr_in, u_pair.old_u_data_path.u_data_b1_hi.u_ram.wd_in}
                              == {u_pair.new_u_data_path.u_data_b1_hi.u_ram.we_in, u_pair.new_u_data_path.u_data_b1_hi.u_ram.addr_in, u_pair.new_u_data_path.u_data_b1_hi.u_ram.wd_in});
      end
    end
  end

  // environment
  // The tag pipe and the scheduler are left out. Of the tag pipe we keep its rule for the
  // fill's grant and pop, and of the scheduler the fill link's rule that names an entry.
  logic                   beat0;
  logic [TRK_INDEX_W-1:0] beat0_index;
  logic                   transfer;
  logic [TRK_INDEX_W-1:0] transfer_index;
  logic [TRK_ENTRIES-1:0] owed;

  assign beat0 = fill_valid & !fill_last & fill_id[PF_ID_FLAG] & (fill_id[PF_ID_FLAG-1:TRK_INDEX_W] == '0);
  assign beat0_index = fill_id[TRK_INDEX_W-1:0];
  assign transfer = old_pf_valid & pf_ready;
  assign transfer_index = old_pf_data[3 +: TRK_INDEX_W];

  // transferred prefetches whose fill has not come yet
  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
    end else begin
      if (beat0) owed[beat0_index] <= 1'b0;
      if (transfer) owed[transfer_index] <= 1'b1;
    end
  end

  always_comb begin
    // the trace starts in reset
    if (!started) assume (rst);

    // functional mode
    assume (!scan_en);

    // tag pipe: a fill is granted only at the head of staging with its entry in flight
    if (fill_done_valid) assume (old_fill_head_valid && old_fill_trk_live);

    // tag pipe: the head leaves staging at its grant, or at once when its entry is not in flight
    assume (fill_pop == (fill_done_valid || (old_fill_head_valid && !old_fill_trk_live)));

    // The one assumption that separates the two releases. Each line's beat 0 names a prefetch
    // transferred at an earlier edge whose fill has not come yet (interface, Fill link: exactly
    // one fill for each transferred prefetch). Release 1.0.1 judged a fill's entry at the grant,
    // the current RTL at beat 0, so a fill for an entry not in flight differs between the two.
    // FILLS_ANY_ENTRY drops it, and the run must then fail.
`ifndef FILLS_ANY_ENTRY
    if (beat0 && !rst) assume (owed[beat0_index]);
`endif
  end

  // reachable cases
  logic [1:0] copy_loaded;
  logic       offer_on_copy;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      copy_loaded[slot] <= started & !rst & (copy_loaded[slot]
                           | (u_pair.new_u_tracker.stage_load && u_pair.new_u_tracker.stage_load_slot == slot));
    end
  end

  always_comb begin
    offer_on_copy = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      if (copy_loaded[slot] && new_pf_valid
          && u_pair.new_u_tracker.stage_index[slot] == new_pf_data[3 +: TRK_INDEX_W]) begin
        offer_on_copy = 1'b1;
      end
    end
  end

  always_comb begin
    if (started && !rst) begin
      // an offer while a fill is staged, and a fill's index offered again after its release
      offer_while_staged: cover (new_pf_valid && new_fill_head_valid && new_fill_trk_live);
      fill_index_on_offer: cover (offer_on_copy);

      // DR-18: a transfer with another candidate ready, so the next choice is loaded
      transfer_next_choice: cover (new_issue_valid && u_pair.new_u_issue.next_valid);

      // DR-18: an offer that ends without a transfer, while the line is loaded
      offer_without_transfer: cover (new_pf_valid && !pf_ready);

      // DR-18: a precharge of several banks from its own mask register
      precharge_mask: cover (u_pair.new_u_issue.row_event_valid && !u_pair.new_u_issue.row_event_open
                             && u_pair.new_u_issue.row_event_mask != '0);

      // DR-19: a duplicate candidate loads a free slot that stays free
      duplicate_loads_free_slot: cover (cand_valid && new_cand_ready && u_pair.new_u_cand_queue.queued
                                        && |u_pair.new_u_cand_queue.load_slot);

      // DR-17: a fill granted from its copy, a stale one, and two fills staged at once
      fill_granted: cover (fill_done_valid && !new_fill_trk_stale);
      stale_fill_granted: cover (fill_done_valid && new_fill_trk_stale);
      two_fills_staged: cover (&u_pair.new_u_data_path.stage_full);
    end
  end

endmodule
