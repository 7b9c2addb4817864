diff -ru a/tb/pfe_ref.sv b/tb/pfe_ref.sv
--- a/tb/pfe_ref.sv
+++ b/tb/pfe_ref.sv
@@ -168,9 +168,16 @@
 
     string messages[$];
 
-    // DRAM as the scheduler sees it
+    // DRAM as the scheduler sees it. The scheduler may take a demand write at the first edge at
+    // which the request link offers it, while req_ready still holds it off, so a write's version
+    // counts from that edge. write_offers keeps, for each write, the edges from its first offer to
+    // its acceptance (or to its last offer, if it never was accepted), and write_edges its
+    // acceptance.
     int unsigned version[line_t];
     longint      write_edges[line_t][$];
+    edge_window_t write_offers[line_t][$];
+    logic [63:0] offer_data;
+    longint      offer_edge;
 
     // configuration in request order
     logic [1:0]  reg_ctrl;
@@ -258,6 +265,9 @@
       messages.delete();
       version.delete();
       write_edges.delete();
+      write_offers.delete();
+      offer_data = '0;
+      offer_edge = -1;
       clear_state(0);
     endfunction
 
@@ -350,6 +360,26 @@
       return 0;
     endfunction
 
+    // a demand write of the line offered at some edge from from_edge to to_edge, accepted or not
+    function bit offered_between(line_t la, longint from_edge, longint to_edge);
+      if (!write_offers.exists(la))
+        return 0;
+      foreach (write_offers[la][i])
+        if (write_offers[la][i].lo <= to_edge && write_offers[la][i].hi >= from_edge)
+          return 1;
+      return 0;
+    endfunction
+
+    // a demand write of the line offered at every edge from from_edge to to_edge
+    function bit offered_through(line_t la, longint from_edge, longint to_edge);
+      if (!write_offers.exists(la))
+        return 0;
+      foreach (write_offers[la][i])
+        if (write_offers[la][i].lo <= from_edge && write_offers[la][i].hi >= to_edge)
+          return 1;
+      return 0;
+    endfunction
+
     function int reads_between(int set, longint from_edge, longint to_edge, bit skip_line, line_t la);
       int count;
       count = 0;
@@ -370,13 +400,20 @@
 
     // buffer certainty
 
-    // 0 certainly written, 1 certainly dropped, 2 either
+    // 0 certainly written, 1 certainly dropped, 2 either. A fill is dropped when it is stale (a
+    // write of its line accepted at or after its transfer) or when, in its tag-write cycle, a
+    // demand write of its line was offered at the edge that starts that cycle (accepted or held
+    // off by req_ready) or still waits in the port register or the skid buffer. The cycle starts
+    // at an edge from b + 1 to b + FILL_BOUND - 1, with beat 0 at b, and an accepted write waits
+    // up to TAG_SLIP edges by our assumption.
     function int fill_class(ref_fill f);
       int set;
       set = f.la[5:0];
       if (write_between(f.la, f.xfer_edge, f.beat0_edge - TAG_SLIP))
         return 1;
-      if (write_between(f.la, f.xfer_edge - TAG_SLIP, f.beat0_edge + FILL_BOUND - 1))
+      if (offered_through(f.la, f.beat0_edge + 1, f.beat0_edge + FILL_BOUND - 1))
+        return 1;
+      if (offered_between(f.la, f.xfer_edge - TAG_SLIP, f.beat0_edge + FILL_BOUND - 1))
         return 2;
       if (reads_between(set, f.beat0_edge - 16, f.beat0_edge + FILL_BOUND - 1, 0, f.la) >= 4)
         return 2;
@@ -398,7 +435,7 @@
       set = la[5:0];
       if (accept_edge < f.beat0_edge + FILL_BOUND)
         return 0;
-      if (write_between(la, f.xfer_edge - TAG_SLIP, accept_edge - 1))
+      if (offered_between(la, f.xfer_edge - TAG_SLIP, accept_edge - 1))
         return 0;
       if (reads_between(set, f.beat0_edge - 16, f.beat0_edge + FILL_BOUND - 1, 0, la) >= 4)
         return 0;
@@ -609,6 +646,25 @@
 
     // requests
 
+    // The request link at edge at, accepted or not. A demand write is the scheduler's from the
+    // first edge of its offer, which the front end holds until the write is accepted.
+    function void request_offered(bit valid, logic [63:0] data, longint at);
+      line_t la;
+      if (!valid || data[2:0] != 3'(KIND_WRITE)) begin
+        offer_edge = -1;
+        return;
+      end
+      la = data[47:15];
+      if (offer_edge == at - 1 && offer_data == data && write_offers.exists(la) && write_offers[la].size() > 0) begin
+        write_offers[la][$].hi = at;
+      end else begin
+        version[la] = version_of(la) + 1;
+        write_offers[la].push_back('{lo: at, hi: at});
+      end
+      offer_data = data;
+      offer_edge = at;
+    endfunction
+
     function ref_request accept(logic [63:0] data, longint at);
       ref_request r;
       r = new();
@@ -627,7 +683,8 @@
           result_queue.push_back(r);
         end
         KIND_WRITE: begin
-          version[r.la] = version_of(r.la) + 1;
+          if (offer_edge != at || offer_data != data)
+            request_offered(1'b1, data, at);
           write_edges[r.la].push_back(at);
           set_demands[r.la[5:0]].push_back(r);
         end
diff -ru a/tb/pfe_tb.sv b/tb/pfe_tb.sv
--- a/tb/pfe_tb.sv
+++ b/tb/pfe_tb.sv
@@ -221,6 +221,8 @@
   longint      pf_ready_only_at = -1;
   bit          fill_after_transfer = 1'b0;
   line_t       fill_after_la = '0;
+  longint      idle_req_until = -1;
+  logic [63:0] idle_req_data = '0;
   int          garbage_bank = 0;
 
   // random traffic
@@ -396,6 +398,10 @@
       if (s_hit_valid === 1'b0 && (s_hit_last !== 1'b0 || s_hit_id !== '0 || s_hit_data !== '0))
         fail($sformatf("hit_last, hit_id or hit_data not 0 at edge %0d while hit_valid is 0", t));
 
+      // A demand write on the request link is the scheduler's from the first edge of its offer,
+      // so a prefetch transferred at that edge or later may carry its data.
+      model.request_offered(s_req_valid, s_req_data, t);
+
       // prefetch link
       if (s_pf_valid && !ignore_inputs) begin
         pf_offer_seen = 1'b1;
@@ -686,6 +692,8 @@
     end else begin
       req_valid = 1'b0;
       req_data = {rnd(), rnd()};
+      if (at <= idle_req_until)
+        req_data = idle_req_data;
       req_delay_left = -1;
     end
 
@@ -6479,6 +6487,193 @@
       drain();
     endtask
 
+    // A read R of line L is accepted at edge n, and a demand write W of L is offered from n + 1
+    // while req_ready is 0. The prefetch of L, on offer with pf_ready at 0, is transferred at
+    // n + 1, and its fill follows. The scheduler may take W at its first offer and order the
+    // prefetch after it, so the fill carries W's data, and R, which takes the tag port only after
+    // the fill, must still miss: the fill is dropped when W is offered at the edge that starts its
+    // tag-write cycle, as when W waits in the port register or the skid buffer or makes it stale.
+    // A write hit of line x and the given number of reads of other lines ahead of R, with the
+    // fills of two earlier prefetches (beat 0 at n - 2 and n, moved by shift), fill the skid
+    // buffer and hold req_ready at 0. The fill of L has beat 0 at n + 2 + late, after its
+    // transfer. Nothing new is offered from a few edges before (CTRL = 2). In the other variants
+    // a read of L takes W's place, held off until the fill's earliest tag-write cycle, or the link
+    // shows a write of L with req_valid at 0 from n + 1 to n + 4; neither drops the fill.
+    localparam int OFFERED_WRITE = 0;
+    localparam int OFFERED_READ = 1;
+    localparam int OFFERED_IDLE = 2;
+
+    static task offered_write_trial(int reads, int shift, int late, int trial, int variant = OFFERED_WRITE);
+      logic [26:0] near;
+      logic [26:0] target;
+      logic [26:0] other;
+      line_t       x;
+      line_t       la;
+      line_t       ahead[2];
+      int          index[2];
+      int          own;
+      int          mark;
+      int          waited;
+      longint      n;
+      string       what;
+      req_item     x_item;
+      req_item     read_items[$];
+      req_item     r_item;
+      req_item     w_item;
+      req_item     item;
+      what = $sformatf("offered %s, %0d reads ahead, fills moved by %0d, fill of L at n + %0d",
+                       variant == OFFERED_WRITE ? "write" : variant == OFFERED_READ ? "read" : "nothing", reads, shift,
+                       2 + late);
+      controller_reset();
+      void'(queue_cfg_write(ADDR_AGE_PERIOD, 16'hffff));
+      void'(queue_cfg_write(ADDR_THRESHOLD, 1));
+      void'(queue_cfg_write(ADDR_DISTANCE, 1));
+      void'(queue_cfg_write(ADDR_WAIT_LIMIT, 255));
+      near = fresh_region(7200 + 3 * trial, 6'(2 + trial));
+      target = fresh_region(7201 + 3 * trial, 6'(30 + trial));
+      other = fresh_region(7202 + 3 * trial, 6'(50 + trial / 2));
+      open_region(near);
+      open_region(target);
+      drain();
+
+      // line x in the buffer
+      mark = model.xfer_log.size();
+      train(near, 10, 1, 2);
+      expect_lines(mark, near, 12, 1, 1, {what, ": line x"});
+      x = make_line(near, 12);
+      fill_one(x);
+
+      // two prefetches in flight, and the candidate of L queued and on offer with pf_ready at 0
+      ahead[0] = make_line(target, 22);
+      ahead[1] = make_line(target, 23);
+      la = make_line(target, 24);
+      mark = model.xfer_log.size();
+      train(target, 20, 1, 2);
+      expect_lines(mark, target, 22, 1, 1, {what, ": first prefetch"});
+      mark = model.xfer_log.size();
+      void'(queue_read(ahead[0]));
+      expect_lines(mark, target, 23, 1, 1, {what, ": second prefetch"});
+      pf_ready_pct = 0;
+      void'(queue_read(ahead[1]));
+      drain();
+      pf_offer_seen = 1'b0;
+      for (waited = 0; !(pf_offer_seen && pf_offer_line == la) && waited <= 60; waited++) begin
+        pf_offer_seen = 1'b0;
+        cycle();
+      end
+      void'(queue_cfg_write(ADDR_CTRL, 2));
+      void'(queue_cfg_write(ADDR_FILLS, 0));
+      void'(queue_cfg_write(ADDR_FILL_DROPS, 0));
+      drain();
+      idle(4);
+      if (waited > 60 || pf_valid !== 1'b1 || pf_data[47:15] != la || !model.inflight.exists(ahead[0]) ||
+          !model.inflight.exists(ahead[1])) begin
+        fail($sformatf("%s: bench error, L not on offer or the earlier prefetches not in flight", what));
+        pf_ready_pct = 100;
+        return;
+      end
+      for (int i = 0; i < 2; i++) begin
+        index[i] = model.inflight[ahead[i]];
+        fill_queued[index[i]] = 1'b1;
+      end
+
+      // the planned edges
+      n = drove_edge + 8;
+      fill_at[n - 2 + shift] = real_fill(index[0]);
+      fill_at[n + shift] = real_fill(index[1]);
+      pf_ready_only_at = n + 1;
+      while (drove_edge + 1 < n - 1 - reads)
+        cycle();
+      x_item = queue_write(x);
+      read_items.delete();
+      for (int i = 0; i < reads; i++) begin
+        item = queue_read(make_line(other, 40 + 3 * i));
+        item.must_miss = 1'b1;
+        read_items.push_back(item);
+      end
+      r_item = queue_read(la);
+      r_item.must_miss = variant == OFFERED_WRITE;
+      if (variant == OFFERED_WRITE)
+        w_item = queue_write(la);
+      else if (variant == OFFERED_READ)
+        w_item = queue_read(la);
+      else begin
+        w_item = null;
+        idle_req_data = packet(KIND_WRITE, new_id(), la, 16'(rnd()));
+        idle_req_until = n + 4;
+      end
+
+      // the fill of L, for the index that its transfer at n + 1 takes: at once, or scheduled
+      // once the transfer is seen
+      if (late == 0) begin
+        fill_after_la = la;
+        fill_after_transfer = 1'b1;
+      end else begin
+        while (drove_edge < n + 2)
+          cycle();
+        if (!model.inflight.exists(la)) begin
+          fail($sformatf("%s: bench error, L not transferred at %0d", what, n + 1));
+        end else begin
+          own = model.inflight[la];
+          fill_queued[own] = 1'b1;
+          fill_at[n + 2 + late] = real_fill(own);
+        end
+      end
+      drain();
+      idle(SETTLE_CYCLES + 4);
+      pf_ready_only_at = -1;
+      pf_ready_pct = 100;
+      fill_after_transfer = 1'b0;
+      idle_req_until = -1;
+      if (x_item.edge_n != n - 1 - reads || r_item.edge_n != n || !model.last_xfer.exists(la) ||
+          model.last_xfer[la] != n + 1)
+        fail($sformatf("%s: bench error, write of x at %0d, R at %0d, L transferred at %0d, planned %0d, %0d and %0d",
+                       what, x_item.edge_n, r_item.edge_n, model.last_xfer.exists(la) ? model.last_xfer[la] : -1,
+                       n - 1 - reads, n, n + 1));
+      foreach (read_items[i])
+        if (read_items[i].edge_n != n - reads + i)
+          fail($sformatf("%s: bench error, read %0d ahead of R accepted at %0d, planned %0d", what, i,
+                         read_items[i].edge_n, n - reads + i));
+      if (variant == OFFERED_WRITE && w_item.edge_n <= n + 1)
+        fail($sformatf("%s: bench error, W accepted at %0d, at its first offer", what, w_item.edge_n));
+      if (variant == OFFERED_READ && w_item.edge_n < n + 3 + late)
+        fail($sformatf("%s: bench error, the read after R accepted at %0d, before the fill's earliest tag-write cycle",
+                       what, w_item.edge_n));
+      note($sformatf("%s: R accepted at %0d, the request after it at %0d", what, r_item.edge_n,
+                     w_item != null ? w_item.edge_n : -1));
+
+      // The two earlier fills are written, and the fill of L is dropped for W. A read of L, or a
+      // write of L on the link with req_valid at 0, leaves it to be written.
+      void'(queue_cfg_expect(ADDR_FILLS, variant == OFFERED_WRITE ? 2 : 3));
+      void'(queue_cfg_expect(ADDR_FILL_DROPS, variant == OFFERED_WRITE ? 1 : 0));
+      for (int i = 0; i < 2; i++) begin
+        item = queue_read(ahead[i]);
+        item.must_hit = 1'b1;
+      end
+      item = queue_read(la);
+      item.must_miss = variant == OFFERED_WRITE;
+      item.must_hit = variant != OFFERED_WRITE;
+      item = queue_read(x);
+      item.must_miss = 1'b1;
+      drain();
+    endtask
+
+    // The sequence as given (one read ahead of R, the fill of L at n + 2), then zero and two reads
+    // ahead, each with the fill of L at n + 2 and n + 3. It cannot come earlier, at its transfer
+    // edge, where it would be ignored. Moving the earlier fills by one edge keeps R at n and W held
+    // off at n + 1 only when they come later behind two reads; earlier, or later behind fewer
+    // reads, R waits or W is accepted at once. Then the given sequence with a read of L, and with
+    // nothing offered, in W's place.
+    static task test_offered_write();
+      int plans[7][3] = '{'{1, 0, 0}, '{1, 0, 1}, '{0, 0, 0}, '{0, 0, 1}, '{2, 0, 0}, '{2, 0, 1}, '{2, 1, 1}};
+      foreach (plans[i])
+        offered_write_trial(plans[i][0], plans[i][1], plans[i][2], i);
+      for (int late = 0; late <= 1; late++) begin
+        offered_write_trial(1, 0, late, 7 + late, OFFERED_READ);
+        offered_write_trial(1, 0, late, 9 + late, OFFERED_IDLE);
+      end
+    endtask
+
     // fixed input sequences from tests/cases, one command list per file
     static function longint unsigned parse_number(string text);
       longint unsigned value;
@@ -6691,6 +6886,7 @@
             "cases":      bench_steps::test_cases();
             "status":     bench_steps::test_status();
             "offer_race": bench_steps::test_offer_race();
+            "offered_write": bench_steps::test_offered_write();
             default:      fail($sformatf("unknown test %s", name));
           endcase
           start = i + 1;
