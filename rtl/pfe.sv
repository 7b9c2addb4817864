// Memory-side stream and stride prefetch engine of one DDR5 channel.
// Every demand is looked up in a 16 KB four-way prefetch buffer, and read misses train the
// stream table, whose candidates are sent to the scheduler while their row is open. Returned
// lines fill the buffer, and later read hits are answered on the hit link. A 320-bit mesh
// segment passes through on its own clock.
module pfe
  import pfe_pkg::*;
#(
  parameter int STREAM_ENTRIES = 20
) (
  // controller clock and reset
  input  logic                clk,
  input  logic                rst_n,

  // request link
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [REQ_W-1:0]    req_data,

  // open-row snoop
  input  logic                row_valid,
  input  logic [BANK_W-1:0]   row_bank,
  input  logic                row_open,
  input  logic [ROW_W-1:0]    row_addr,

  // prefetch link
  output logic                pf_valid,
  input  logic                pf_ready,
  output logic [PF_W-1:0]     pf_data,

  // fill link
  input  logic                fill_valid,
  input  logic                fill_last,
  input  logic [ID_W-1:0]     fill_id,
  input  logic [BEAT_W-1:0]   fill_data,

  // hit link
  output logic                hit_rsp_valid,
  output logic                hit_rsp_hit,
  output logic [ID_W-1:0]     hit_rsp_id,
  output logic                hit_valid,
  output logic                hit_last,
  output logic [ID_W-1:0]     hit_id,
  output logic [BEAT_W-1:0]   hit_data,

  // mesh feedthrough
  input  logic                mesh_clk,
  input  logic                mesh_rst_n,
  input  logic [319:0]        mesh_in,
  output logic [319:0]        mesh_out,

  // scan
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // controller reset
  logic rst_sync_n;
  logic rst;

  pfe_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (rst_sync_n)
  );

  assign rst = !rst_sync_n;

  // request port to tag pipe
  logic                   head_valid;
  logic [KIND_W-1:0]      head_kind;
  logic [ID_W-1:0]        head_id;
  logic [LA_W-1:0]        head_la;
  logic [CFG_WDATA_W-1:0] head_cfg_data;
  logic                   head_advance;
  logic                   init_busy;
  logic                   read_miss_done;
  logic                   line_issue;
  logic                   accepted_write;
  logic [LA_W-1:0]        accepted_la;
  logic                   fill_line_write_waiting;

  // lookup side to prefetch side
  logic                   dmd_valid;
  logic                   dmd_write;
  logic [LA_W-1:0]        dmd_la;
  logic                   lkp_valid;
  logic                   lkp_write;
  logic                   lkp_hit;
  logic [LA_W-1:0]        lkp_la;
  logic                   cfg_wr_valid;
  logic                   cfg_rd_valid;
  logic [CFG_ADDR_W-1:0]  cfg_addr;
  logic [CFG_WDATA_W-1:0] cfg_wr_data;
  logic [CFG_RDATA_W-1:0] cfg_rd_data;
  logic                   stage_load;
  logic                   stage_load_slot;
  logic [TRK_INDEX_W-1:0] stage_load_index;
  logic                   stage_head_slot;
  logic [LA_W-1:0]        fill_trk_la;
  logic                   fill_trk_live;
  logic                   fill_trk_stale;
  logic                   fill_done_valid;
  logic                   evt_fill_written;
  logic                   evt_fill_dropped;

  // tag pipe to data path
  logic                   line_req_valid;
  logic                   line_req_cfg;
  logic [ID_W-1:0]        line_req_id;
  logic [SET_W-1:0]       line_req_set;
  logic [WAY_W-1:0]       line_req_way;
  logic                   fill_head_valid;
  logic                   fill_head_fresh;
  logic [3:0]             pend_valid;
  logic [3:0][SET_W-1:0]  pend_set;
  logic [3:0][WAY_W-1:0]  pend_way;
  logic                   fill_data_busy;
  logic                   line_urgent;
  logic                   fill_write;
  logic                   fill_pop;
  logic [SET_W-1:0]       fill_set;
  logic [WAY_W-1:0]       fill_victim;

  // request port
  pfe_req_in u_req_in (
    .clk            (clk),
    .rst            (rst),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .init_busy      (init_busy),
    .head_advance   (head_advance),
    .read_miss_done (read_miss_done),
    .line_issue     (line_issue),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_id        (head_id),
    .head_la        (head_la),
    .head_cfg_data  (head_cfg_data),
    .accepted_write (accepted_write),
    .accepted_la    (accepted_la),
    .fill_line      (fill_trk_la),
    .fill_line_write_waiting (fill_line_write_waiting)
  );

  // tag lookup
  pfe_tag_pipe u_tag_pipe (
    .clk              (clk),
    .rst              (rst),
    .head_valid       (head_valid),
    .head_kind        (head_kind),
    .head_id          (head_id),
    .head_la          (head_la),
    .head_cfg_data    (head_cfg_data),
    .head_advance     (head_advance),
    .init_busy        (init_busy),
    .dmd_valid        (dmd_valid),
    .dmd_write        (dmd_write),
    .dmd_la           (dmd_la),
    .lkp_valid        (lkp_valid),
    .lkp_write        (lkp_write),
    .lkp_hit          (lkp_hit),
    .lkp_la           (lkp_la),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_rd_valid     (cfg_rd_valid),
    .cfg_addr         (cfg_addr),
    .cfg_wr_data      (cfg_wr_data),
    .hit_rsp_valid    (hit_rsp_valid),
    .hit_rsp_hit      (hit_rsp_hit),
    .hit_rsp_id       (hit_rsp_id),
    .line_req_valid   (line_req_valid),
    .line_req_cfg     (line_req_cfg),
    .line_req_id      (line_req_id),
    .line_req_set     (line_req_set),
    .line_req_way     (line_req_way),
    .read_miss_done   (read_miss_done),
    .fill_head_valid  (fill_head_valid),
    .fill_head_fresh  (fill_head_fresh),
    .fill_trk_la      (fill_trk_la),
    .fill_trk_live    (fill_trk_live),
    .fill_trk_stale   (fill_trk_stale),
    .fill_line_write_waiting (fill_line_write_waiting),
    .pend_valid       (pend_valid),
    .pend_set         (pend_set),
    .pend_way         (pend_way),
    .line_urgent      (line_urgent),
    .fill_data_busy   (fill_data_busy),
    .fill_write       (fill_write),
    .fill_pop         (fill_pop),
    .fill_set         (fill_set),
    .fill_victim      (fill_victim),
    .fill_done_valid  (fill_done_valid),
    .evt_fill_written (evt_fill_written),
    .evt_fill_dropped (evt_fill_dropped)
  );

  // line data
  pfe_data_path u_data_path (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_last       (fill_last),
    .fill_id         (fill_id),
    .fill_data       (fill_data),
    .line_req_valid  (line_req_valid),
    .line_req_cfg    (line_req_cfg),
    .line_req_id     (line_req_id),
    .line_req_set    (line_req_set),
    .line_req_way    (line_req_way),
    .cfg_rd_data     (cfg_rd_data),
    .line_issue      (line_issue),
    .fill_data_busy  (fill_data_busy),
    .line_urgent     (line_urgent),
    .fill_write      (fill_write),
    .fill_pop        (fill_pop),
    .fill_set        (fill_set),
    .fill_victim     (fill_victim),
    .fill_head_valid (fill_head_valid),
    .fill_head_fresh (fill_head_fresh),
    .stage_load      (stage_load),
    .stage_load_slot (stage_load_slot),
    .stage_load_index (stage_load_index),
    .stage_head_slot (stage_head_slot),
    .pend_valid      (pend_valid),
    .pend_set        (pend_set),
    .pend_way        (pend_way),
    .hit_valid       (hit_valid),
    .hit_last        (hit_last),
    .hit_id          (hit_id),
    .hit_data        (hit_data)
  );

  // configuration to prefetch side
  logic        prefetch_enable;
  logic        stride_enable;
  logic [2:0]  threshold_next;
  logic [3:0]  distance_next;
  logic [15:0] age_period;
  logic [7:0]  wait_limit;

  // stream table to queue
  logic            cand_valid;
  logic [LA_W-1:0] cand_la;
  logic            cand_ready;
  logic            cand_tracked;
  logic            cand_row_open;
  logic            cand_dropped;

  // queue, issue and tracker
  logic                   row_event_valid;
  logic [BANK_W-1:0]      row_event_bank;
  logic                   row_event_open;
  logic [ROW_W-1:0]       row_event_row;
  logic [BANK_W-1:0]      row_event_mask;
  logic [7:0]             slot_ready;
  logic [7:0][7:0]        slot_older;
  logic [7:0][LA_W-1:0]   slot_la;
  logic [7:0]             held_slot;
  logic                   issue_valid;
  logic [TRK_INDEX_W-1:0] issue_index;
  logic [LA_W-1:0]        issue_la;
  logic [TRK_ENTRIES-1:0] tracker_live;

  // stream detection
  pfe_stream_table #(
    .STREAM_ENTRIES (STREAM_ENTRIES)
  ) u_stream_table (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .dmd_valid       (dmd_valid),
    .dmd_write       (dmd_write),
    .dmd_la          (dmd_la),
    .lkp_valid       (lkp_valid),
    .lkp_write       (lkp_write),
    .lkp_hit         (lkp_hit),
    .lkp_la          (lkp_la),
    .prefetch_enable (prefetch_enable),
    .stride_enable   (stride_enable),
    .threshold_next  (threshold_next),
    .distance_next   (distance_next),
    .age_period      (age_period),
    .cand_valid      (cand_valid),
    .cand_la         (cand_la),
    .cand_ready      (cand_ready)
  );

  // candidate queue
  pfe_cand_queue u_cand_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cand_valid      (cand_valid),
    .cand_la         (cand_la),
    .cand_ready      (cand_ready),
    .cand_tracked    (cand_tracked),
    .cand_row_open   (cand_row_open),
    .row_event_valid (row_event_valid),
    .row_event_bank  (row_event_bank),
    .row_event_open  (row_event_open),
    .row_event_row   (row_event_row),
    .row_event_mask  (row_event_mask),
    .wait_limit      (wait_limit),
    .issue_valid     (issue_valid),
    .held_slot       (held_slot),
    .slot_ready      (slot_ready),
    .slot_older      (slot_older),
    .slot_la         (slot_la),
    .cand_dropped    (cand_dropped)
  );

  // open rows and prefetch link
  pfe_issue u_issue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .row_valid       (row_valid),
    .row_bank        (row_bank),
    .row_open        (row_open),
    .row_addr        (row_addr),
    .pf_valid        (pf_valid),
    .pf_ready        (pf_ready),
    .pf_data         (pf_data),
    .row_event_valid (row_event_valid),
    .row_event_bank  (row_event_bank),
    .row_event_open  (row_event_open),
    .row_event_row   (row_event_row),
    .row_event_mask  (row_event_mask),
    .cand_la         (cand_la),
    .cand_row_open   (cand_row_open),
    .slot_ready      (slot_ready),
    .slot_older      (slot_older),
    .slot_la         (slot_la),
    .held_slot       (held_slot),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .issue_la        (issue_la),
    .tracker_live    (tracker_live)
  );

  // in-flight prefetches
  pfe_tracker u_tracker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .issue_offer     (pf_valid),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .issue_la        (issue_la),
    .accepted_write  (accepted_write),
    .accepted_la     (accepted_la),
    .cand_la         (cand_la),
    .cand_tracked    (cand_tracked),
    .stage_load      (stage_load),
    .stage_load_slot (stage_load_slot),
    .stage_load_index (stage_load_index),
    .stage_head_slot (stage_head_slot),
    .fill_done_valid (fill_done_valid),
    .fill_trk_la     (fill_trk_la),
    .fill_trk_live   (fill_trk_live),
    .fill_trk_stale  (fill_trk_stale),
    .tracker_live    (tracker_live)
  );

  // registers and counters
  pfe_config u_config (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cfg_wr_valid     (cfg_wr_valid),
    .cfg_addr         (cfg_addr),
    .cfg_wr_data      (cfg_wr_data),
    .cfg_rd_data      (cfg_rd_data),
    .lkp_valid        (lkp_valid),
    .lkp_write        (lkp_write),
    .lkp_hit          (lkp_hit),
    .issue_valid      (issue_valid),
    .evt_fill_written (evt_fill_written),
    .evt_fill_dropped (evt_fill_dropped),
    .cand_dropped     (cand_dropped),
    .prefetch_enable  (prefetch_enable),
    .stride_enable    (stride_enable),
    .threshold_next   (threshold_next),
    .distance_next    (distance_next),
    .age_period       (age_period),
    .wait_limit       (wait_limit)
  );

  // mesh feedthrough
  pfe_mesh_stage u_mesh_stage (
    .mesh_clk   (mesh_clk),
    .mesh_rst_n (mesh_rst_n),
    .mesh_in    (mesh_in),
    .mesh_out   (mesh_out)
  );

  // The chains are stitched in the layout, where these outputs are reconnected.
  assign scan_out = '0;

endmodule
