// Fill staging, data port, hit queue and hit link.
// Fill beats are captured from the pins into one of two staging lines, and a complete line is
// written whole into the four data macros in the cycle that the tag pipe grants its tag write.
// Read hits and configuration reads wait in a four-slot queue, in request order, for a data-port
// cycle that no fill write takes and for one of two hit line registers. A line that arrives
// while the output is free goes straight to the hit link, beat 0 then beat 1.
module pfe_data_path
  import pfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    fill_valid,
  input  logic                    fill_last,
  input  logic [ID_W-1:0]         fill_id,
  input  logic [BEAT_W-1:0]       fill_data,

  input  logic                    line_req_valid,
  input  logic                    line_req_cfg,
  input  logic [ID_W-1:0]         line_req_id,
  input  logic [SET_W-1:0]        line_req_set,
  input  logic [WAY_W-1:0]        line_req_way,
  input  logic [CFG_RDATA_W-1:0]  cfg_rd_data,
  output logic                    line_issue,

  input  logic                    fill_data_busy,
  output logic                    line_urgent,
  input  logic                    fill_write,
  input  logic                    fill_pop,
  input  logic [SET_W-1:0]        fill_set,
  input  logic [WAY_W-1:0]        fill_victim,
  output logic                    fill_head_valid,
  output logic                    fill_head_fresh,
  output logic                    stage_load,
  output logic                    stage_load_slot,
  output logic [TRK_INDEX_W-1:0]  stage_load_index,
  output logic                    stage_head_slot,
  output logic [3:0]              pend_valid,
  output logic [3:0][SET_W-1:0]   pend_set,
  output logic [3:0][WAY_W-1:0]   pend_way,

  output logic                    hit_valid,
  output logic                    hit_last,
  output logic [ID_W-1:0]         hit_id,
  output logic [BEAT_W-1:0]       hit_data
);

  localparam int QUEUE_SLOTS = 4;

  // fill staging
  logic                   fill_valid_q;
  logic                   fill_last_q;
  logic [ID_W-1:0]        fill_id_q;
  logic                   beat0_open;
  logic [1:0]             stage_full;
  logic [1:0]             stage_fresh;
  logic                   stage_write_slot;
  logic [BEAT_W-1:0]      stage_beat0 [2];
  logic [BEAT_W-1:0]      stage_beat1 [2];
  logic [LINE_W-1:0]      stage_line;

  // hit queue
  logic [QUEUE_SLOTS-1:0] queue_valid;
  logic [QUEUE_SLOTS-1:0] queue_cfg;
  logic [ID_W-1:0]        queue_id [QUEUE_SLOTS];
  logic [31:0]            queue_payload [QUEUE_SLOTS];
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic                   queue_push;
  logic                   queue_pop;

  // issue candidate
  logic                   cand_from_queue;
  logic                   cand_valid;
  logic                   cand_cfg;
  logic [ID_W-1:0]        cand_id;
  logic [31:0]            cand_payload;
  logic                   line_writable;
  logic                   issue;

  // read in flight
  logic                   flight_valid;
  logic                   flight_slot;
  logic                   flight_cfg;
  logic [ID_W-1:0]        flight_id;
  logic [31:0]            flight_payload;

  // data macros
  logic                   data_enable;
  logic [DATA_ADDR_W-1:0] data_address;
  logic [LINE_W-1:0]      data_read;
  logic [LINE_W-1:0]      line_in;

  // hit line registers
  logic [LINE_W-1:0]      line_data [2];
  logic [1:0]             line_full;
  logic [1:0]             line_cfg;
  logic [ID_W-1:0]        line_id [2];
  logic                   line_write_slot;
  logic                   line_read_slot;

  // hit link output
  logic                   out_slot;
  logic                   out_beat0;
  logic                   start_line;
  logic                   start_bypass;
  logic                   next_valid;
  logic [ID_W-1:0]        next_id;
  logic [BEAT_W-1:0]      next_data;
  logic                   out_clk;

  // fill link registers
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_q <= 1'b0;
      fill_last_q <= 1'b0;
      fill_id_q <= '0;
    end else begin
      fill_valid_q <= fill_valid;
      fill_last_q <= fill_last;
      fill_id_q <= fill_id;
    end
  end

  // Beat 0 goes straight from the pins into the free staging line. Beat 1 is taken at the
  // next edge without looking at the pins, because the link sends it there.
  assign beat0_open = fill_valid_q & !fill_last_q & fill_id_q[PF_ID_FLAG]
                    & (fill_id_q[PF_ID_FLAG-1:TRK_INDEX_W] == '0);

  for (genvar slot = 0; slot < 2; slot++) begin : gen_stage
    logic              beat0_clk;
    logic              beat1_clk;
    logic [BEAT_W-1:0] beat0;
    logic [BEAT_W-1:0] beat1;

    pfe_clock_gate u_beat0_gate (
      .clk         (clk),
      .enable      (rst | (fill_valid & !fill_last & fill_id[PF_ID_FLAG] & (stage_write_slot == slot))),
      .test_enable (scan_en),
      .gated_clk   (beat0_clk)
    );

    pfe_clock_gate u_beat1_gate (
      .clk         (clk),
      .enable      (rst | (beat0_open & (stage_write_slot == slot))),
      .test_enable (scan_en),
      .gated_clk   (beat1_clk)
    );

    always_ff @(posedge beat0_clk) begin
      beat0 <= fill_data;
    end

    always_ff @(posedge beat1_clk) begin
      beat1 <= fill_data;
    end

    assign stage_beat0[slot] = beat0;
    assign stage_beat1[slot] = beat1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_full <= '0;
      stage_fresh <= '0;
      stage_write_slot <= 1'b0;
      stage_head_slot <= 1'b0;
    end else begin
      stage_fresh <= '0;
      if (beat0_open) begin
        stage_fresh[stage_write_slot] <= 1'b1;
        stage_full[stage_write_slot] <= 1'b1;
        stage_write_slot <= !stage_write_slot;
      end
      if (fill_pop) begin
        stage_full[stage_head_slot] <= 1'b0;
        stage_head_slot <= !stage_head_slot;
      end
    end
  end

  // The tracker keeps each staged line's entry, loaded at beat 0.
  assign stage_load = beat0_open;
  assign stage_load_slot = stage_write_slot;
  assign stage_load_index = fill_id_q[TRK_INDEX_W-1:0];

  assign fill_head_valid = stage_full[stage_head_slot];

  // A line is fresh in the cycle after its beat 1, the first cycle in which it can ask for the
  // tag port. Only then may it give way to a hit read.
  assign fill_head_fresh = stage_fresh[stage_head_slot];

  assign stage_line = stage_head_slot ? {stage_beat1[1], stage_beat0[1]}
                                      : {stage_beat1[0], stage_beat0[0]};

  // hit queue
  assign cand_from_queue = queue_valid[queue_head];
  assign cand_valid = cand_from_queue | line_req_valid;
  assign queue_push = line_req_valid & !(issue & !cand_from_queue);
  assign queue_pop = issue & cand_from_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 1'b1;
      end
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 1'b1;
      end
    end
  end

  // A request is written to the tail slot even when it issues at once, so that the slot loads do
  // not wait for the issue decision; the tail pointer moves only on a real push.
  always_ff @(posedge clk) begin
    if (line_req_valid) begin
      queue_cfg[queue_tail] <= line_req_cfg;
      queue_id[queue_tail] <= line_req_id;
      queue_payload[queue_tail] <= {cfg_rd_data[31:8],
                                    line_req_cfg ? cfg_rd_data[7:0] : {line_req_set, line_req_way}};
    end
  end

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : gen_pending
    assign pend_valid[slot] = queue_valid[slot] & !queue_cfg[slot];
    assign pend_set[slot] = queue_payload[slot][7:2];
    assign pend_way[slot] = queue_payload[slot][1:0];
  end

  // issue, oldest first; a fill that is about to write owns the data port
  always_comb begin
    if (cand_from_queue) begin
      cand_cfg = queue_cfg[queue_head];
      cand_id = queue_id[queue_head];
      cand_payload = queue_payload[queue_head];
    end else begin
      cand_cfg = line_req_cfg;
      cand_id = line_req_id;
      cand_payload = {cfg_rd_data[31:8],
                      line_req_cfg ? cfg_rd_data[7:0] : {line_req_set, line_req_way}};
    end
  end

  // The line register next in turn can take a line at the edge after the read if it is free, if
  // its own line starts on the hit link now, or if that line sends its beat 1 now.
  assign out_beat0 = hit_valid & !hit_last;
  assign line_writable = !line_full[line_write_slot] | !out_beat0 | (out_slot == line_write_slot);
  assign issue = cand_valid & line_writable & (cand_cfg | !fill_data_busy);
  assign line_issue = issue;

  // The hit link sends a beat 0 with no next line in a register or on its way, so only a read
  // in this cycle keeps the link busy.
  assign line_urgent = out_beat0 & !line_full[line_read_slot] & !flight_valid
                     & cand_valid & !cand_cfg & line_writable;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      flight_slot <= line_write_slot;
      flight_cfg <= cand_cfg;
      flight_id <= cand_id;
      flight_payload <= cand_payload;
    end
  end

  // data macros, beat 0 in bank 0 and beat 1 in bank 1
  assign data_enable = fill_write | (issue & !cand_cfg);
  assign data_address = fill_data_busy ? {fill_set, fill_victim} : cand_payload[7:0];

  pfe_sram_data u_data_b0_lo (
    .clk        (clk),
    .enable     (data_enable),
    .write      (fill_write),
    .address    (data_address),
    .write_data (stage_line[127:0]),
    .read_data  (data_read[127:0])
  );

  pfe_sram_data u_data_b0_hi (
    .clk        (clk),
    .enable     (data_enable),
    .write      (fill_write),
    .address    (data_address),
    .write_data (stage_line[255:128]),
    .read_data  (data_read[255:128])
  );

  pfe_sram_data u_data_b1_lo (
    .clk        (clk),
    .enable     (data_enable),
    .write      (fill_write),
    .address    (data_address),
    .write_data (stage_line[383:256]),
    .read_data  (data_read[383:256])
  );

  pfe_sram_data u_data_b1_hi (
    .clk        (clk),
    .enable     (data_enable),
    .write      (fill_write),
    .address    (data_address),
    .write_data (stage_line[511:384]),
    .read_data  (data_read[511:384])
  );

  // a configuration read carries its register value in place of the macro data
  assign line_in = {data_read[LINE_W-1:CFG_RDATA_W],
                    flight_cfg ? flight_payload : data_read[CFG_RDATA_W-1:0]};

  // hit line registers
  for (genvar slot = 0; slot < 2; slot++) begin : gen_line
    logic              line_clk;
    logic [LINE_W-1:0] data;

    pfe_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (rst | (flight_valid & (flight_slot == slot))),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      data <= line_in;
    end

    assign line_data[slot] = data;
  end

  always_ff @(posedge clk) begin
    if (flight_valid) begin
      line_cfg[flight_slot] <= flight_cfg;
      line_id[flight_slot] <= flight_id;
    end
  end

  assign start_line = !out_beat0 & line_full[line_read_slot];
  assign start_bypass = !out_beat0 & !line_full[line_read_slot] & flight_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_full <= '0;
      line_write_slot <= 1'b0;
      line_read_slot <= 1'b0;
      out_slot <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (flight_valid & (flight_slot == 1'(slot))) begin
          line_full[slot] <= 1'b1;
        end else if (out_beat0 & (out_slot == 1'(slot))) begin
          line_full[slot] <= 1'b0;
        end
      end
      if (issue) begin
        line_write_slot <= !line_write_slot;
      end
      if (start_line | start_bypass) begin
        line_read_slot <= !line_read_slot;
        out_slot <= line_read_slot;
      end
    end
  end

  // hit link output
  assign next_valid = out_beat0 | start_line | start_bypass;

  always_comb begin
    next_id = '0;
    next_data = '0;
    if (out_beat0) begin
      next_id = line_id[out_slot];
      if (!line_cfg[out_slot]) begin
        next_data = line_data[out_slot][LINE_W-1:BEAT_W];
      end
    end else if (start_line) begin
      next_id = line_id[line_read_slot];
      next_data[CFG_RDATA_W-1:0] = line_data[line_read_slot][CFG_RDATA_W-1:0];
      if (!line_cfg[line_read_slot]) begin
        next_data[BEAT_W-1:CFG_RDATA_W] = line_data[line_read_slot][BEAT_W-1:CFG_RDATA_W];
      end
    end else if (start_bypass) begin
      next_id = flight_id;
      next_data[CFG_RDATA_W-1:0] = line_in[CFG_RDATA_W-1:0];
      if (!flight_cfg) begin
        next_data[BEAT_W-1:CFG_RDATA_W] = line_in[BEAT_W-1:CFG_RDATA_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_valid <= 1'b0;
      hit_last <= 1'b0;
    end else begin
      hit_valid <= next_valid;
      hit_last <= out_beat0;
    end
  end

  pfe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (rst | next_valid | hit_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      hit_id <= '0;
      hit_data <= '0;
    end else begin
      hit_id <= next_id;
      hit_data <= next_data;
    end
  end

endmodule
