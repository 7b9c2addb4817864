// Configuration registers and event counters
module pfe_config
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   cfg_wr_valid,
  input  logic [CFG_ADDR_W-1:0]  cfg_addr,
  input  logic [CFG_WDATA_W-1:0] cfg_wr_data,
  output logic [CFG_RDATA_W-1:0] cfg_rd_data,
  input  logic                   lkp_valid,
  input  logic                   lkp_write,
  input  logic                   lkp_hit,
  input  logic                   issue_valid,
  input  logic                   evt_fill_written,
  input  logic                   evt_fill_dropped,
  input  logic                   cand_dropped,
  output logic                   prefetch_enable,
  output logic                   stride_enable,
  output logic [2:0]             threshold_next,
  output logic [3:0]             distance_next,
  output logic [15:0]            age_period,
  output logic [7:0]             wait_limit
);

  localparam int COUNTERS = 6;

  // settings
  logic [1:0]  ctrl_reg;
  logic [2:0]  threshold_reg;
  logic [3:0]  distance_reg;
  logic [15:0] age_period_reg;
  logic [7:0]  wait_limit_reg;
  logic        threshold_write;
  logic        distance_write;
  logic [2:0]  threshold_load;
  logic [3:0]  distance_load;

  assign threshold_write = cfg_wr_valid & (cfg_addr == CFG_THRESHOLD);
  assign distance_write = cfg_wr_valid & (cfg_addr == CFG_DISTANCE);
  assign threshold_load = threshold_write ? cfg_wr_data[2:0] : threshold_reg;
  assign distance_load = distance_write ? cfg_wr_data[3:0] : distance_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_reg <= CTRL_RESET[1:0];
      threshold_reg <= THRESHOLD_RESET[2:0];
      distance_reg <= DISTANCE_RESET[3:0];
      age_period_reg <= AGE_PERIOD_RESET;
      wait_limit_reg <= WAIT_LIMIT_RESET[7:0];
    end else begin
      threshold_reg <= threshold_load;
      distance_reg <= distance_load;
      if (cfg_wr_valid) begin
        case (cfg_addr)
          CFG_CTRL:       ctrl_reg <= cfg_wr_data[1:0];
          CFG_AGE_PERIOD: age_period_reg <= cfg_wr_data;
          CFG_WAIT_LIMIT: wait_limit_reg <= cfg_wr_data[7:0];
          default:        ;
        endcase
      end
    end
  end

  // Zero acts as one. The stream table takes THRESHOLD and DISTANCE as they
  // are after this edge, outside reset, to load its per-entry flags. Both
  // values are raised to one before the select, so the address decode comes
  // last.
  assign prefetch_enable = ctrl_reg[0];
  assign stride_enable = ctrl_reg[1];
  assign threshold_next = threshold_write ? ((cfg_wr_data[2:0] == 3'd0) ? 3'd1 : cfg_wr_data[2:0])
                                          : ((threshold_reg == 3'd0) ? 3'd1 : threshold_reg);
  assign distance_next = distance_write ? ((cfg_wr_data[3:0] == 4'd0) ? 4'd1 : cfg_wr_data[3:0])
                                        : ((distance_reg == 4'd0) ? 4'd1 : distance_reg);
  assign age_period = (age_period_reg == 16'd0) ? 16'd1 : age_period_reg;
  assign wait_limit = wait_limit_reg;

  // event counters
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [31:0]         count [COUNTERS];

  assign count_event[0] = lkp_valid;
  assign count_event[1] = lkp_valid & ~lkp_write & lkp_hit;
  assign count_event[2] = issue_valid;
  assign count_event[3] = evt_fill_written;
  assign count_event[4] = evt_fill_dropped;
  assign count_event[5] = cand_dropped;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic count_clk;

    assign count_clear[c] = rst | (cfg_wr_valid & (cfg_addr == CFG_LOOKUPS + CFG_ADDR_W'(c)));

    pfe_clock_gate count_gate (
      .clk        (clk),
      .enable     (count_clear[c] | count_event[c]),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    // a clear wins over an event in the same cycle
    logic [31:0] count_q;

    always_ff @(posedge count_clk) begin
      if (count_clear[c]) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign count[c] = count_q;
  end

  // register read
  always_comb begin
    cfg_rd_data = '0;
    case (cfg_addr)
      CFG_CTRL:       cfg_rd_data[1:0] = ctrl_reg;
      CFG_THRESHOLD:  cfg_rd_data[2:0] = threshold_reg;
      CFG_DISTANCE:   cfg_rd_data[3:0] = distance_reg;
      CFG_AGE_PERIOD: cfg_rd_data[15:0] = age_period_reg;
      CFG_WAIT_LIMIT: cfg_rd_data[7:0] = wait_limit_reg;
      CFG_LOOKUPS:    cfg_rd_data = count[0];
      CFG_READ_HITS:  cfg_rd_data = count[1];
      CFG_PREFETCHES: cfg_rd_data = count[2];
      CFG_FILLS:      cfg_rd_data = count[3];
      CFG_FILL_DROPS: cfg_rd_data = count[4];
      CFG_CAND_DROPS: cfg_rd_data = count[5];
      default:        cfg_rd_data = '0;
    endcase
  end

endmodule
