diff -ru a/rtl/pfe_req_in.sv b/rtl/pfe_req_in.sv
--- a/rtl/pfe_req_in.sv
+++ b/rtl/pfe_req_in.sv
@@ -81,10 +81,22 @@
 
   // writes waiting for the tag port
   // A fill of a line with a write waiting here may already hold the write's data, while a read
-  // accepted ahead of that write has not looked up yet, so the tag pipe drops such a fill.
+  // accepted ahead of that write has not looked up yet, so the tag pipe drops such a fill. The
+  // scheduler may take a demand at the first edge at which the front end offers it, while
+  // req_ready still holds it off, and the front end holds it there until it is accepted. The
+  // port register loads req_data at every edge, so it holds an offered write from the cycle after
+  // that first edge, accepted or not; offered_q marks it.
+  logic                  offered_q;
+  logic                  offered_write;
   logic [SKID_DEPTH-1:0] skid_live;
   logic [SKID_DEPTH-1:0] skid_write_match;
 
+  always_ff @(posedge clk) begin
+    offered_q <= req_valid;
+  end
+
+  assign offered_write = offered_q & (port_kind == KIND_WRITE);
+
   always_comb begin
     for (int i = 0; i < SKID_DEPTH; i++) begin
       skid_live[i] = (skid_count == 2'd2) | ((skid_count == 2'd1) & (skid_head == 1'(i)));
@@ -94,7 +106,7 @@
     end
   end
 
-  assign fill_line_write_waiting = (accepted_write & (accepted_la == fill_line)) | (|skid_write_match);
+  assign fill_line_write_waiting = (offered_write & (accepted_la == fill_line)) | (|skid_write_match);
 
   // skid buffer
   assign skid_push = port_valid & ((skid_count != 2'd0) | !head_advance);
