// Shared constants of the prefetch engine
package pfe_pkg;

  // widths
  localparam int LA_W = 33;
  localparam int ID_W = 12;
  localparam int KIND_W = 3;
  localparam int REQ_W = 64;
  localparam int PF_W = 48;
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_WDATA_W = 16;
  localparam int CFG_RDATA_W = 32;

  // request kinds
  localparam logic [KIND_W-1:0] KIND_READ = 3'd0;
  localparam logic [KIND_W-1:0] KIND_WRITE = 3'd1;
  localparam logic [KIND_W-1:0] KIND_CFG_WRITE = 3'd2;
  localparam logic [KIND_W-1:0] KIND_CFG_READ = 3'd3;

  // request packet fields
  localparam int REQ_KIND_LSB = 0;
  localparam int REQ_ID_LSB = 3;
  localparam int REQ_LA_LSB = 15;
  localparam int REQ_CFG_DATA_LSB = 48;

  // line address slices
  localparam int SET_W = 6;
  localparam int SET_LSB = 0;
  localparam int TAG_W = 27;
  localparam int TAG_LSB = 6;
  localparam int REGION_W = 27;
  localparam int REGION_LSB = 6;
  localparam int OFFSET_W = 6;
  localparam int OFFSET_LSB = 0;
  localparam int COLUMN_W = 7;
  localparam int COLUMN_LSB = 0;
  localparam int BANK_W = 6;
  localparam int BANK_LSB = 7;
  localparam int ROW_W = 20;
  localparam int ROW_LSB = 13;

  // A precharge event (row_open = 0) carries a bank mask in row_addr[5:0]: it closes every bank
  // whose number equals row_bank in the bits where the mask is 0. An activate names one bank.
  function automatic logic row_event_names(input logic [BANK_W-1:0] bank,
                                           input logic [BANK_W-1:0] event_bank,
                                           input logic [BANK_W-1:0] event_mask);
    return ((bank ^ event_bank) & ~event_mask) == '0;
  endfunction

  // prefetch buffer
  localparam int WAYS = 4;
  localparam int WAY_W = 2;
  localparam int SETS = 64;
  localparam int TAG_WORD_W = 28;
  localparam int BEAT_W = 256;
  localparam int LINE_W = 512;
  localparam int DATA_ADDR_W = 8;

  // prefetch tracker and prefetch id
  localparam int TRK_ENTRIES = 32;
  localparam int TRK_INDEX_W = 5;
  localparam int PF_ID_FLAG = 11;

  // configuration register addresses
  localparam logic [CFG_ADDR_W-1:0] CFG_CTRL = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] CFG_THRESHOLD = 8'h01;
  localparam logic [CFG_ADDR_W-1:0] CFG_DISTANCE = 8'h02;
  localparam logic [CFG_ADDR_W-1:0] CFG_AGE_PERIOD = 8'h03;
  localparam logic [CFG_ADDR_W-1:0] CFG_WAIT_LIMIT = 8'h04;
  localparam logic [CFG_ADDR_W-1:0] CFG_LOOKUPS = 8'h10;
  localparam logic [CFG_ADDR_W-1:0] CFG_READ_HITS = 8'h11;
  localparam logic [CFG_ADDR_W-1:0] CFG_PREFETCHES = 8'h12;
  localparam logic [CFG_ADDR_W-1:0] CFG_FILLS = 8'h13;
  localparam logic [CFG_ADDR_W-1:0] CFG_FILL_DROPS = 8'h14;
  localparam logic [CFG_ADDR_W-1:0] CFG_CAND_DROPS = 8'h15;

  // configuration reset values
  localparam logic [15:0] CTRL_RESET = 16'h0003;
  localparam logic [15:0] THRESHOLD_RESET = 16'd2;
  localparam logic [15:0] DISTANCE_RESET = 16'd4;
  localparam logic [15:0] AGE_PERIOD_RESET = 16'd1024;
  localparam logic [15:0] WAIT_LIMIT_RESET = 16'd64;

endpackage
