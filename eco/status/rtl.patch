diff -ru a/rtl/pfe.sv b/rtl/pfe.sv
--- a/rtl/pfe.sv
+++ b/rtl/pfe.sv
@@ -98,6 +98,8 @@
   logic                   stage_load_slot;
   logic [TRK_INDEX_W-1:0] stage_load_index;
   logic                   stage_head_slot;
+  logic [1:0]             stage_slot_full;
+  logic [1:0]             stage_slot_live;
   logic [LA_W-1:0]        fill_trk_la;
   logic                   fill_trk_live;
   logic                   fill_trk_stale;
@@ -224,6 +226,7 @@
     .stage_load_slot (stage_load_slot),
     .stage_load_index (stage_load_index),
     .stage_head_slot (stage_head_slot),
+    .stage_slot_full (stage_slot_full),
     .pend_valid      (pend_valid),
     .pend_set        (pend_set),
     .pend_way        (pend_way),
@@ -362,7 +365,8 @@
     .fill_trk_la     (fill_trk_la),
     .fill_trk_live   (fill_trk_live),
     .fill_trk_stale  (fill_trk_stale),
-    .tracker_live    (tracker_live)
+    .tracker_live    (tracker_live),
+    .stage_slot_live (stage_slot_live)
   );
 
   // registers and counters
@@ -381,6 +385,8 @@
     .evt_fill_written (evt_fill_written),
     .evt_fill_dropped (evt_fill_dropped),
     .cand_dropped     (cand_dropped),
+    .stage_slot_full  (stage_slot_full),
+    .stage_slot_live  (stage_slot_live),
     .prefetch_enable  (prefetch_enable),
     .stride_enable    (stride_enable),
     .threshold_next   (threshold_next),
diff -ru a/rtl/pfe_config.sv b/rtl/pfe_config.sv
--- a/rtl/pfe_config.sv
+++ b/rtl/pfe_config.sv
@@ -16,6 +16,8 @@
   input  logic                   evt_fill_written,
   input  logic                   evt_fill_dropped,
   input  logic                   cand_dropped,
+  input  logic [1:0]             stage_slot_full,
+  input  logic [1:0]             stage_slot_live,
   output logic                   prefetch_enable,
   output logic                   stride_enable,
   output logic [2:0]             threshold_next,
@@ -114,6 +116,27 @@
     assign count[c] = count_q;
   end
 
+  // STATUS bit 0: a fill line ignored because its tracker entry is not in flight. Such a line
+  // sits in a staging slot that is full while the slot's copy of the entry is not in flight, and
+  // nothing else makes that pair: the copy's flag is loaded with the slot's full flag and only a
+  // release clears it afterwards. The term reads both flags as register outputs, so no path
+  // through the staging head select gains a load. It sets the bit at every edge while such a
+  // line is staged; a set wins over a clear at the same edge, and the controller reset clears it.
+  logic status_reg;
+  logic status_set;
+  logic status_clear;
+
+  assign status_set = |(stage_slot_full & ~stage_slot_live);
+  assign status_clear = cfg_wr_valid & (cfg_addr == CFG_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_reg <= 1'b0;
+    end else begin
+      status_reg <= status_set | (status_reg & !status_clear);
+    end
+  end
+
   // register read
   always_comb begin
     cfg_rd_data = '0;
@@ -123,6 +146,7 @@
       CFG_DISTANCE:   cfg_rd_data[3:0] = distance_reg;
       CFG_AGE_PERIOD: cfg_rd_data[15:0] = age_period_reg;
       CFG_WAIT_LIMIT: cfg_rd_data[7:0] = wait_limit_reg;
+      CFG_STATUS:     cfg_rd_data[0] = status_reg;
       CFG_LOOKUPS:    cfg_rd_data = count[0];
       CFG_READ_HITS:  cfg_rd_data = count[1];
       CFG_PREFETCHES: cfg_rd_data = count[2];
diff -ru a/rtl/pfe_data_path.sv b/rtl/pfe_data_path.sv
--- a/rtl/pfe_data_path.sv
+++ b/rtl/pfe_data_path.sv
@@ -36,6 +36,7 @@
   output logic                    stage_load_slot,
   output logic [TRK_INDEX_W-1:0]  stage_load_index,
   output logic                    stage_head_slot,
+  output logic [1:0]              stage_slot_full,
   output logic [3:0]              pend_valid,
   output logic [3:0][SET_W-1:0]   pend_set,
   output logic [3:0][WAY_W-1:0]   pend_way,
@@ -427,4 +428,8 @@
     end
   end
 
+  // The configuration unit's STATUS bit reads the slots' full flags as registers, beside the
+  // head select and not through it.
+  assign stage_slot_full = stage_full;
+
 endmodule
diff -ru a/rtl/pfe_pkg.sv b/rtl/pfe_pkg.sv
--- a/rtl/pfe_pkg.sv
+++ b/rtl/pfe_pkg.sv
@@ -67,6 +67,7 @@
   localparam logic [CFG_ADDR_W-1:0] CFG_DISTANCE = 8'h02;
   localparam logic [CFG_ADDR_W-1:0] CFG_AGE_PERIOD = 8'h03;
   localparam logic [CFG_ADDR_W-1:0] CFG_WAIT_LIMIT = 8'h04;
+  localparam logic [CFG_ADDR_W-1:0] CFG_STATUS = 8'h05;
   localparam logic [CFG_ADDR_W-1:0] CFG_LOOKUPS = 8'h10;
   localparam logic [CFG_ADDR_W-1:0] CFG_READ_HITS = 8'h11;
   localparam logic [CFG_ADDR_W-1:0] CFG_PREFETCHES = 8'h12;
diff -ru a/rtl/pfe_tracker.sv b/rtl/pfe_tracker.sv
--- a/rtl/pfe_tracker.sv
+++ b/rtl/pfe_tracker.sv
@@ -27,7 +27,8 @@
   output logic [LA_W-1:0]        fill_trk_la,
   output logic                   fill_trk_live,
   output logic                   fill_trk_stale,
-  output logic [TRK_ENTRIES-1:0] tracker_live
+  output logic [TRK_ENTRIES-1:0] tracker_live,
+  output logic [1:0]             stage_slot_live
 );
 
   logic [TRK_ENTRIES-1:0] entry_stale;
@@ -175,4 +176,7 @@
   assign fill_trk_live = stage_live[stage_head_slot];
   assign fill_trk_stale = stage_stale[stage_head_slot];
 
+  // the copies' in-flight flags, as registers, for the configuration unit's STATUS bit
+  assign stage_slot_live = stage_live;
+
 endmodule
