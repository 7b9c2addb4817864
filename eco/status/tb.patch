diff -ru a/tb/pfe_ref.sv b/tb/pfe_ref.sv
--- a/tb/pfe_ref.sv
+++ b/tb/pfe_ref.sv
@@ -34,6 +34,7 @@
   localparam logic [7:0] ADDR_DISTANCE   = 8'h02;
   localparam logic [7:0] ADDR_AGE_PERIOD = 8'h03;
   localparam logic [7:0] ADDR_WAIT_LIMIT = 8'h04;
+  localparam logic [7:0] ADDR_STATUS     = 8'h05;
   localparam logic [7:0] ADDR_LOOKUPS    = 8'h10;
   localparam logic [7:0] ADDR_READ_HITS  = 8'h11;
   localparam logic [7:0] ADDR_PREFETCHES = 8'h12;
@@ -147,6 +148,11 @@
   } line_event_t;
 
   typedef struct {
+    longint lo;
+    longint hi;
+  } edge_window_t;
+
+  typedef struct {
     bit          valid;
     logic [26:0] region;
     int          last;
@@ -177,6 +183,15 @@
     longint      clear_lo[6];
     longint      clear_hi[6];
 
+    // STATUS: the edges at which ignored lines may set it, and the edge of its last clear
+    edge_window_t status_sets[$];
+    longint      status_clear_lo;
+    longint      status_clear_hi;
+
+    // edges at which the request applied last left the head of the request queue
+    longint      head_lo;
+    longint      head_hi;
+
     // results still to come, and requests not yet applied in order
     ref_request  result_queue[$];
     ref_request  line_queue[$];
@@ -229,6 +244,8 @@
     int          judged_absent;
     int          judged_offers;
     int          judged_victims;
+    int          status_reads;
+    int          status_exact;
 
     function new();
       row_violations = 0;
@@ -236,6 +253,8 @@
       judged_absent = 0;
       judged_offers = 0;
       judged_victims = 0;
+      status_reads = 0;
+      status_exact = 0;
       messages.delete();
       version.delete();
       write_edges.delete();
@@ -260,6 +279,11 @@
         clear_lo[i] = at;
         clear_hi[i] = at;
       end
+      status_sets.delete();
+      status_clear_lo = at;
+      status_clear_hi = at;
+      head_lo = at;
+      head_hi = at;
       result_queue.delete();
       line_queue.delete();
       order_queue.delete();
@@ -699,6 +723,7 @@
         ADDR_DISTANCE:   lo = reg_distance;
         ADDR_AGE_PERIOD: lo = reg_age_period;
         ADDR_WAIT_LIMIT: lo = reg_wait_limit;
+        ADDR_STATUS:     status_value(r.result_edge - 1, lo, hi);
         ADDR_LOOKUPS:    lo = lookups;
         ADDR_READ_HITS:  lo = read_hits;
         ADDR_PREFETCHES: begin
@@ -713,14 +738,41 @@
         end
         default:         lo = 0;
       endcase
-      if (!(r.addr inside {ADDR_PREFETCHES, ADDR_FILLS, ADDR_FILL_DROPS, ADDR_CAND_DROPS}))
+      if (!(r.addr inside {ADDR_STATUS, ADDR_PREFETCHES, ADDR_FILLS, ADDR_FILL_DROPS, ADDR_CAND_DROPS}))
         hi = lo;
       r.value_lo = lo;
       r.value_hi = hi;
     endfunction
 
+    // STATUS as it stands after edge at. It is 1 when an ignored line set it at the edge of the last
+    // clear or later, since a set wins over a clear at the same edge. The clear comes two edges
+    // after its write leaves the head, and never after at, because the read follows the write.
+    function void status_value(longint at, output longint unsigned lo, output longint unsigned hi);
+      longint clear_hi;
+      clear_hi = status_clear_hi < at ? status_clear_hi : at;
+      lo = 0;
+      hi = 0;
+      foreach (status_sets[i]) begin
+        if (status_sets[i].hi >= status_clear_lo && status_sets[i].lo <= at)
+          hi = 1;
+        if (status_sets[i].lo >= clear_hi && status_sets[i].hi <= at)
+          lo = 1;
+      end
+      status_reads++;
+      status_exact += lo == hi;
+    endfunction
+
     function void config_write(ref_request r);
       int slot;
+      edge_window_t kept[$];
+      if (r.addr == ADDR_STATUS) begin
+        status_clear_lo = head_lo + 2;
+        status_clear_hi = head_hi + 2;
+        foreach (status_sets[i])
+          if (status_sets[i].hi >= status_clear_lo)
+            kept.push_back(status_sets[i]);
+        status_sets = kept;
+      end
       case (r.addr)
         ADDR_CTRL: begin
           reg_ctrl = r.wdata[1:0];
@@ -882,6 +934,27 @@
       end
     endfunction
 
+    // A request leaves the head of the request queue at the end of its cycle 1, at the earliest
+    // one edge after its acceptance and one edge after the request ahead of it. Configuration
+    // packets and reserved kinds never wait there, and a read's result fixes its edge. Only a
+    // demand write can wait for the tag port unseen, for up to TAG_SLIP edges by our assumption.
+    function void head_edges(ref_request r);
+      longint lo;
+      longint hi;
+      lo = r.accept_edge + 1 > head_lo + 1 ? r.accept_edge + 1 : head_lo + 1;
+      hi = r.accept_edge + 1 > head_hi + 1 ? r.accept_edge + 1 : head_hi + 1;
+      case (r.kind)
+        KIND_READ, KIND_CFG_READ: begin
+          lo = r.result_edge - 2;
+          hi = r.result_edge - 2;
+        end
+        KIND_WRITE: hi = hi + TAG_SLIP;
+        default: ;
+      endcase
+      head_lo = lo;
+      head_hi = hi;
+    endfunction
+
     // in request order, once each request is complete
     function void apply_in_order(longint at);
       ref_request r;
@@ -890,6 +963,7 @@
         if ((r.kind == KIND_READ || r.kind == KIND_CFG_READ) && !r.result_seen)
           break;
         void'(order_queue.pop_front());
+        head_edges(r);
         case (r.kind)
           KIND_READ: begin
             lookups++;
@@ -982,6 +1056,19 @@
       inflight.delete(f.la);
     endfunction
 
+    // A line ignored for its tracker entry (not in flight at its beat 0, or freed before its tag
+    // write by an earlier fill with the same id) sets STATUS while it is staged, from the second
+    // edge after its beat 0. It leaves staging then, or one edge later behind a line taken two
+    // edges ahead of it, which is written by beat0_edge + 2 at the latest.
+    function void ignored_line(longint beat0_edge);
+      edge_window_t set;
+      set.lo = beat0_edge + 2;
+      set.hi = beat0_edge + 2;
+      if (fills.size() > 0 && fills[$].beat0_edge == beat0_edge - 2)
+        set.hi = beat0_edge + 3;
+      status_sets.push_back(set);
+    endfunction
+
     function logic [511:0] fill_line(int index);
       return line_data(trk_la[index], trk_version[index]);
     endfunction
diff -ru a/tb/pfe_tb.sv b/tb/pfe_tb.sv
--- a/tb/pfe_tb.sv
+++ b/tb/pfe_tb.sv
@@ -447,7 +447,10 @@
         if (!fill_beat0_seen || fill_beat0_at != t - 1 || fill_beat0_id != s_fill_id)
           fail("bench error: fill beat 1 without its beat 0");
         else if (!ignore_inputs && s_fill_id[11] && s_fill_id[10:5] == 0 && !model.fill_taken(s_fill_id[4:0], t - 1)) begin
-          // entry not in flight at beat 0, line ignored
+          // Entry not in flight at beat 0, line ignored. It sets STATUS unless its beat 0 came at
+          // E_r + 1, where the engine still drops the beat for the reset.
+          if (!in_reset_window(t - 1, 2, 1))
+            model.ignored_line(t - 1);
         end
         else if (!ignore_inputs && s_fill_id[11] && s_fill_id[10:5] == 0 && model.trk_valid[s_fill_id[4:0]]) begin
           model.fill_done(s_fill_id[4:0], t - 1, t);
@@ -1226,17 +1229,46 @@
       idle(SETTLE_CYCLES + 2);
     endtask
 
+    static function bit engine_idle();
+      return req_queue.size() == 0 && model.result_queue.size() == 0 && model.line_queue.size() == 0 &&
+             line_current == null && !(driven_item != null && driven_item.edge_n >= edge_count) &&
+             fill_queue.size() == 0 && fill_at.size() == 0 && !beat1_pending && !random_requests && !auto_fill &&
+             fill_pump_spacing == 0;
+    endfunction
+
     // controller reset, low for the given number of edges, then wait until req_ready
     static task controller_reset(int low_edges = 6, bit wait_ready = 1'b1);
+      req_item status;
+
+      // STATUS as the steps before left it, checked against the model
+      if (engine_idle()) begin
+        void'(queue_cfg_read(ADDR_STATUS));
+        drain();
+      end
+
       rst_n = 1'b0;
       repeat (low_edges) cycle();
       rst_n = 1'b1;
       if (wait_ready) begin
+        status = first_status_read();
         while (edge_count < rst_rise + 67 || rst_rise < rst_fall)
           cycle();
+        drain();
+        check_first_read(status, "controller reset");
       end
     endtask
 
+    // DR-29: the first request after a controller reset reads STATUS as 0
+    static function req_item first_status_read();
+      return queue_cfg_expect(ADDR_STATUS, 0);
+    endfunction
+
+    static function void check_first_read(req_item item, string what);
+      if (item.edge_n != rst_rise + 67)
+        fail($sformatf("%s: STATUS read accepted at %0d, not at the first edge %0d after the reset", what, item.edge_n,
+                       rst_rise + 67));
+    endfunction
+
     static function logic [26:0] fresh_region(int number, int bank);
       return make_region(20'h40000 + 20'(number), 6'(bank), 1'b0);
     endfunction
@@ -1244,13 +1276,17 @@
     // tests
 
     static task start_run();
+      req_item status;
       rst_n = 1'b0;
       mesh_rst_n = 1'b0;
       repeat (8) cycle();
       mesh_release = 1'b1;
       rst_n = 1'b1;
+      status = first_status_read();
       while (edge_count < rst_rise + 67 || rst_rise < rst_fall)
         cycle();
+      drain();
+      check_first_read(status, "start");
     endtask
 
     // DR-1: write then read of one line in consecutive cycles, with one and with two copies
@@ -1411,6 +1447,7 @@
           idle(SETTLE_CYCLES + 2);
           if (order == 2) begin
             item = queue_cfg_read(ADDR_FILL_DROPS);
+            void'(queue_cfg_expect(ADDR_STATUS, 0));
             drain();
             if (item.req != null && item.req.line[31:0] != 0)
               drops++;
@@ -1432,6 +1469,67 @@
       buffer_sweep();
       buffer_fill_ids();
       buffer_waiting_write();
+      buffer_pending_slots();
+    endtask
+
+    // Twelve read hits of the four lines of one set, in the order in which they were filled, keep
+    // reads of the set in the hit queue while a fifth line of the set arrives. Its victim must be a
+    // way that no queued read still has to read, or the read returns the new line. The fill's beat 0
+    // comes 6 to 12 edges after the first read, which puts the queued read of the pseudo-LRU way
+    // in each of the four queue slots.
+    static task buffer_pending_slots();
+      localparam int SET = 40;
+      logic [26:0] region[5];
+      line_t       required[$];
+      line_t       allowed[$];
+      req_item     first;
+      int          index;
+      int          mark;
+      for (int offset = 6; offset <= 12; offset++) begin
+        controller_reset();
+        void'(queue_cfg_write(ADDR_AGE_PERIOD, 16'hffff));
+        void'(queue_cfg_write(ADDR_DISTANCE, 1));
+        for (int i = 0; i < 5; i++) begin
+          region[i] = fresh_region(2600 + 5 * offset + i, 7 * i + 2);
+          open_region(region[i]);
+        end
+        drain();
+        mark = model.xfer_log.size();
+        required.delete();
+        for (int i = 0; i < 5; i++) begin
+          train(region[i], SET - 3, 1, 3);
+          lines_of(region[i], SET, 1, 1, required);
+        end
+        expect_prefetches(mark, required, allowed, 150, "buffer pending slots setup");
+        foreach (required[i])
+          if (!model.inflight.exists(required[i])) begin
+            fail($sformatf("buffer pending slots: line %h not in flight, trial skipped", required[i]));
+            return;
+          end
+        for (int i = 0; i < 4; i++) begin
+          index = model.inflight[required[i]];
+          fill_queued[index] = 1'b1;
+          fill_queue.push_back(real_fill(index));
+        end
+        fill_spacing = 2;
+        while (fill_queue.size() > 0 || beat1_pending)
+          cycle();
+        idle(SETTLE_CYCLES + 2);
+        for (int n = 0; n < 12; n++) begin
+          if (n == 0)
+            first = queue_read(required[0]);
+          else
+            void'(queue_read(required[n % 4]));
+        end
+        while (first.edge_n < 0)
+          cycle();
+        index = model.inflight[required[4]];
+        fill_queued[index] = 1'b1;
+        fill_at[first.edge_n + offset] = real_fill(index);
+        drain();
+        idle(SETTLE_CYCLES + 2);
+      end
+      fill_inflight();
     endtask
 
     // A demand write of line L accepted at edge a, and a prefetch of L transferred at a + 1,
@@ -2023,6 +2121,8 @@
       end
       if (mode != FREED_TWICE && mode != FREED_HELD)
         fill_one(old_la);
+      void'(queue_cfg_expect(ADDR_STATUS, 0));
+      drain();
 
       // new prefetch offered and held
       pf_ready_pct = 0;
@@ -2118,10 +2218,11 @@
       mark = model.xfer_log.size();
       expect_lines(mark, new_region, 44, 1, 1, {what, ": next prefetch"});
 
-      // the new prefetch's own fill
+      // the new prefetch's own fill, and STATUS set by the stray line
       fill_one(new_la);
       void'(queue_cfg_expect(ADDR_FILLS, fills + 1));
       void'(queue_cfg_expect(ADDR_FILL_DROPS, 0));
+      void'(queue_cfg_expect(ADDR_STATUS, 1));
       item = queue_read(new_la);
       item.must_hit = 1'b1;
       drain();
@@ -4005,7 +4106,7 @@
       line_t       required[$];
       line_t       allowed[$];
       line_t       la;
-      logic [7:0]  unmapped[5] = '{8'h05, 8'h0f, 8'h16, 8'h80, 8'hff};
+      logic [7:0]  unmapped[5] = '{8'h06, 8'h0f, 8'h16, 8'h80, 8'hff};
       int          thresholds[4] = '{1, 3, 7, 0};
       int          thr;
       int          needed;
@@ -4033,8 +4134,8 @@
       void'(queue_cfg_expect(ADDR_AGE_PERIOD, 16'h1234));
       void'(queue_cfg_write(ADDR_WAIT_LIMIT, 16'hffa5));
       void'(queue_cfg_expect(ADDR_WAIT_LIMIT, 8'ha5));
-      void'(queue_cfg_write(8'h05, 16'hffff));
-      void'(queue_cfg_expect(8'h05, 0));
+      void'(queue_cfg_write(8'h06, 16'hffff));
+      void'(queue_cfg_expect(8'h06, 0));
       void'(queue_cfg_write(ADDR_CTRL, 3));
       void'(queue_cfg_write(ADDR_THRESHOLD, 2));
       void'(queue_cfg_write(ADDR_DISTANCE, 2));
@@ -4397,6 +4498,75 @@
       stream_eviction_orders();
     endtask
 
+    static task test_offer_race();
+      stream_offer_race();
+      stream_pick_race();
+    endtask
+
+    // A read miss at last + stride whose cycle 3 meets an offer of its own entry takes the offer's
+    // move into its update, so the window's lines still leave one an edge. Each entry index is
+    // tried as the lowest offering entry and the last one picked, with the entries below it
+    // allocated by single reads and idle.
+    static task stream_offer_race();
+      logic [26:0] region;
+      line_t       required[$];
+      int          mark;
+      for (int entry = 0; entry < SPEC_ENTRIES; entry++) begin
+        controller_reset();
+        void'(queue_cfg_write(ADDR_AGE_PERIOD, 16'hffff));
+        void'(queue_cfg_write(ADDR_DISTANCE, 8));
+        for (int i = 0; i < entry; i++)
+          void'(queue_read(make_line(fresh_region(300 + i, 33), 0)));
+        region = fresh_region(330 + entry, 34);
+        open_region(region);
+        drain();
+        mark = model.xfer_log.size();
+        train(region, 20, 1, 3);
+        void'(queue_read(make_line(region, 23), 2));
+        required.delete();
+        lines_of(region, 23, 1, 9, required);
+        expect_exact(mark, required, 60, $sformatf("stream offer race, entry %0d", entry));
+        for (int j = mark + 1; j < model.xfer_log.size(); j++)
+          if (model.xfer_log[j].at != model.xfer_log[j - 1].at + 1)
+            fail($sformatf("stream offer race, entry %0d: line %h transferred at %0d, not one edge after line %h",
+                           entry, model.xfer_log[j].la, model.xfer_log[j].at, model.xfer_log[j - 1].la));
+        fill_inflight();
+      end
+    endtask
+
+    // Three streams at entries c - 2, c - 1 and c are trained with prefetch enable off and then
+    // offer in turn. A read miss of stream c at last + stride comes after c's first offer, in each
+    // phase of the turn, so it meets the offer of the entry below c, of the entry below that, or of
+    // c itself. Only in the last case does its update take a move, and every window still comes
+    // whole and once.
+    static task stream_pick_race();
+      logic [26:0] region[3];
+      line_t       required[$];
+      int          mark;
+      for (int entry = 2; entry < SPEC_ENTRIES; entry++)
+        for (int delay = 3; delay <= 5; delay++) begin
+          controller_reset();
+          void'(queue_cfg_write(ADDR_AGE_PERIOD, 16'hffff));
+          void'(queue_cfg_write(ADDR_DISTANCE, 8));
+          void'(queue_cfg_write(ADDR_CTRL, 2));
+          for (int i = 0; i < entry - 2; i++)
+            void'(queue_read(make_line(fresh_region(300 + i, 33), 0)));
+          required.delete();
+          for (int k = 0; k < 3; k++) begin
+            region[k] = fresh_region(400 + 3 * entry + k, 36 + k);
+            open_region(region[k]);
+            train(region[k], 20, 1, 3);
+            lines_of(region[k], 23, 1, k == 2 ? 9 : 8, required);
+          end
+          drain();
+          mark = model.xfer_log.size();
+          void'(queue_cfg_write(ADDR_CTRL, 3));
+          void'(queue_read(make_line(region[2], 23), delay));
+          expect_exact(mark, required, 80, $sformatf("stream pick race, entry %0d, read delay %0d", entry, delay));
+          fill_inflight();
+        end
+    endtask
+
     // Regions of the address test. Pass 1 uses the complement of pass 0's region, so every
     // stream entry sees each region bit at 0 and at 1, and bank b holds complementary rows in
     // the two passes because the row pattern is symmetric in i and 63 - i.
@@ -5409,8 +5579,10 @@
       fill_at[rise_edge + 2] = garbage;
       pf_ready_pct = 100;
 
-      // first request at E_r+67
+      // First request at E_r+67. The stray line with beat 0 at E_r+2 comes after the reset window
+      // and finds the tracker empty, so it sets STATUS.
       first = queue_cfg_expect(ADDR_LOOKUPS, 0);
+      void'(queue_cfg_expect(ADDR_STATUS, 1));
       void'(queue_cfg_expect(ADDR_THRESHOLD, 2));
       item = queue_read(before_reset);
       item.must_miss = 1'b1;
@@ -5461,9 +5633,11 @@
         repeat (5) cycle();
         req_queue.delete();
         rst_n = 1'b1;
+        first = first_status_read();
         while (edge_count < rst_rise + 67 || rst_rise < rst_fall)
           cycle();
         drain();
+        check_first_read(first, "reset_clk");
         open_region(region_b);
         mark = model.xfer_log.size();
         train(region_b, 10, 1, 3);
@@ -5563,7 +5737,7 @@
     static task final_counters();
       drain();
       idle(SETTLE_CYCLES + 4);
-      for (int a = ADDR_CTRL; a <= ADDR_WAIT_LIMIT; a++)
+      for (int a = ADDR_CTRL; a <= ADDR_STATUS; a++)
         void'(queue_cfg_read(8'(a)));
       for (int a = ADDR_LOOKUPS; a <= ADDR_CAND_DROPS; a++)
         void'(queue_cfg_read(8'(a)));
@@ -5948,6 +6122,363 @@
       final_counters();
     endtask
 
+    // STATUS (release 1.2.1)
+
+    typedef struct {
+      int          offset;
+      int          kind;
+      logic [7:0]  addr;
+      line_t       la;
+      logic [15:0] data;
+      logic [31:0] value;
+    } status_step_t;
+
+    static function status_step_t status_read(int offset, logic [31:0] value);
+      status_step_t step;
+      step.offset = offset;
+      step.kind = KIND_CFG_READ;
+      step.addr = ADDR_STATUS;
+      step.la = '0;
+      step.data = '0;
+      step.value = value;
+      return step;
+    endfunction
+
+    static function status_step_t status_clear(int offset, logic [15:0] data);
+      status_step_t step;
+      step = status_read(offset, 0);
+      step.kind = KIND_CFG_WRITE;
+      step.data = data;
+      return step;
+    endfunction
+
+    static function status_step_t demand_write(int offset, line_t la);
+      status_step_t step;
+      step = status_read(offset, 0);
+      step.kind = KIND_WRITE;
+      step.la = la;
+      return step;
+    endfunction
+
+    // the highest free tracker index, which the engine offers last
+    static function int free_index();
+      for (int i = 31; i >= 0; i--)
+        if (!model.trk_valid[i] && !fill_queued[i])
+          return i;
+      return 31;
+    endfunction
+
+    // a line with random data for the given id, or for a prefetch id of the given index
+    static function fill_order_t stray_id(logic [11:0] id);
+      fill_order_t order;
+      order.index = id[4:0];
+      order.garbage = 1'b1;
+      order.id = id;
+      return order;
+    endfunction
+
+    static function fill_order_t stray_line(int index);
+      return stray_id({1'b1, 6'd0, 5'(index)});
+    endfunction
+
+    // Each step's request is offered so that it is accepted at base + offset, with the steps in
+    // offset order. A STATUS read must return its value.
+    static task status_plan(string what, longint base, status_step_t steps[$]);
+      req_item items[$];
+      int      next;
+      if (req_queue.size() > 0 || drove_edge + 1 >= base + steps[0].offset) begin
+        fail($sformatf("%s: bench error, plan at %0d starts too late", what, base));
+        return;
+      end
+      note($sformatf("%s: beat 0 at %0d", what, base));
+      next = 0;
+      while (next < steps.size()) begin
+        if (drove_edge + 1 > base + steps[next].offset) begin
+          fail($sformatf("%s: bench error, step %0d missed", what, next));
+          return;
+        end
+        if (drove_edge + 1 == base + steps[next].offset) begin
+          case (steps[next].kind)
+            KIND_CFG_READ:  items.push_back(queue_cfg_expect(steps[next].addr, steps[next].value));
+            KIND_CFG_WRITE: items.push_back(queue_cfg_write(steps[next].addr, steps[next].data));
+            default:        items.push_back(queue_write(steps[next].la));
+          endcase
+          next++;
+        end
+        cycle();
+      end
+      drain();
+      foreach (items[k])
+        if (items[k].edge_n != base + steps[k].offset)
+          fail($sformatf("%s: bench error, step %0d accepted at %0d, planned %0d", what, k, items[k].edge_n,
+                         base + steps[k].offset));
+    endtask
+
+    // one prefetch of the line at offset 23 of a new region, in flight
+    static task status_prefetch(logic [26:0] region, string what, output line_t la);
+      int mark;
+      la = make_line(region, 23);
+      open_region(region);
+      mark = model.xfer_log.size();
+      train(region, 20, 1, 3);
+      expect_lines(mark, region, 23, 1, 1, what);
+      if (!model.inflight.exists(la))
+        fail($sformatf("%s: line %h not in flight", what, la));
+    endtask
+
+    // After a reset four streams fill the tracker, a demand write to each line in flight makes every
+    // entry's fill stale, and all 32 fills are dropped without setting STATUS. The second pass
+    // takes the complements of the first pass's regions and runs its streams down from offset 46,
+    // so every bit of the line compare sees both values.
+    static task status_stale_all();
+      logic [26:0] region;
+      line_t       required[$];
+      req_item     item;
+      int          mark;
+      for (int pass = 0; pass < 2; pass++) begin
+        controller_reset();
+        void'(queue_cfg_write(ADDR_AGE_PERIOD, 16'hffff));
+        void'(queue_cfg_write(ADDR_DISTANCE, 8));
+        drain();
+        mark = model.xfer_log.size();
+        required.delete();
+        for (int i = 0; i < 4; i++) begin
+          region = make_region(20'h5a5c3 ^ 20'(i << 4), 6'(13 + 8 * i), 1'b0);
+          if (pass == 1)
+            region = ~region;
+          open_region(region);
+          if (pass == 0) begin
+            train(region, 20, 1, 3);
+            lines_of(region, 23, 1, 8, required);
+          end else begin
+            train(region, 46, -1, 3);
+            lines_of(region, 43, -1, 8, required);
+          end
+        end
+        expect_exact(mark, required, 200, $sformatf("status stale fills, pass %0d", pass));
+        if (model.inflight_count() != 32)
+          fail($sformatf("status stale fills: %0d prefetches in flight, not 32", model.inflight_count()));
+        void'(queue_cfg_write(ADDR_FILLS, 0));
+        void'(queue_cfg_write(ADDR_FILL_DROPS, 0));
+        foreach (required[i])
+          void'(queue_write(required[i]));
+        drain();
+        fill_inflight();
+        void'(queue_cfg_expect(ADDR_FILLS, 0));
+        void'(queue_cfg_expect(ADDR_FILL_DROPS, 32));
+        void'(queue_cfg_expect(ADDR_STATUS, 0));
+        foreach (required[i]) begin
+          item = queue_read(required[i]);
+          item.must_miss = 1'b1;
+        end
+        drain();
+      end
+
+      // the reads moved the streams on, so their prefetches are cleared away
+      controller_reset();
+      void'(queue_cfg_write(ADDR_AGE_PERIOD, 16'hffff));
+      void'(queue_cfg_write(ADDR_DISTANCE, 1));
+      drain();
+    endtask
+
+    static task test_status();
+      logic [26:0]  region;
+      line_t        held;
+      line_t        ahead;
+      line_t        la;
+      line_t        own[2];
+      longint       base;
+      int           index;
+      int           mark;
+      status_step_t steps[$];
+      req_item      item;
+      req_item      first;
+      logic [7:0]   other_writes[8] = '{8'h85, 8'h45, 8'h25, 8'h15, 8'h0d, 8'h01, 8'h07, 8'h04};
+      logic [15:0]  other_data[8] = '{16'hffff, 16'hffff, 16'h0001, 16'h0000, 16'hffff, 16'd2, 16'hffff, 16'd64};
+      logic [7:0]   unmapped[8] = '{8'h06, 8'h07, 8'h0d, 8'h0f, 8'h25, 8'h45, 8'h85, 8'hff};
+      void'(queue_cfg_write(ADDR_AGE_PERIOD, 16'hffff));
+      void'(queue_cfg_write(ADDR_DISTANCE, 1));
+      void'(queue_cfg_expect(ADDR_STATUS, 0));
+      drain();
+
+      // a stray line alone in staging sets STATUS at e + 2, with beat 0 at e
+      base = drove_edge + 8;
+      fill_at[base] = stray_line(free_index());
+      steps = '{status_read(-1, 0), status_read(0, 1), status_read(1, 1)};
+      status_plan("status set alone", base, steps);
+
+      // a clear one edge before the set, at the set and one edge after it
+      base = drove_edge + 12;
+      fill_at[base] = stray_line(free_index());
+      steps = '{status_read(-6, 1), status_clear(-2, 16'hffff), status_read(-1, 0), status_read(0, 1),
+                status_read(1, 1)};
+      status_plan("status cleared at e + 1", base, steps);
+      base = drove_edge + 12;
+      fill_at[base] = stray_line(free_index());
+      steps = '{status_read(-6, 1), status_clear(-1, 16'h0001), status_read(0, 1), status_read(1, 1)};
+      status_plan("status cleared at e + 2", base, steps);
+      base = drove_edge + 12;
+      fill_at[base] = stray_line(free_index());
+      steps = '{status_read(-6, 1), status_read(-1, 1), status_clear(0, 16'h0000), status_read(1, 0),
+                status_read(2, 0)};
+      status_plan("status cleared at e + 3", base, steps);
+
+      // lines that are not taken, or taken and written, stale or kept, leave it at 0
+      index = free_index();
+      base = drove_edge + 4;
+      fill_at[base] = stray_id({1'b0, 6'd0, 5'(index)});
+      fill_at[base + 2] = stray_id({1'b1, 6'd1, 5'(index)});
+      fill_at[base + 4] = stray_id({1'b1, 6'h20, 5'(index)});
+      fill_at[base + 6] = stray_id({1'b0, 6'h3f, 5'(index)});
+      idle(16);
+      region = fresh_region(7000, 10);
+      status_prefetch(region, "status normal fill", la);
+      fill_one(la);
+      void'(queue_cfg_expect(ADDR_STATUS, 0));
+      drain();
+      status_stale_all();
+
+      // Behind a line taken two edges ahead, which a write hit to its set holds until e + 2, the
+      // stray line stays staged to e + 3 and sets STATUS at e + 2 and e + 3. A stray line with the
+      // id of the line ahead finds its entry in flight when its copy loads, and sets it only at
+      // e + 3, after the release.
+      status_prefetch(fresh_region(7002, 12), "status held line", held);
+      fill_one(held);
+      for (int trial = 0; trial < 4; trial++) begin
+        status_prefetch(fresh_region(7003 + trial, 13 + 7 * trial), "status line ahead", ahead);
+        if (!model.inflight.exists(ahead))
+          return;
+        index = model.inflight[ahead];
+        base = drove_edge + 12;
+        fill_at[base - 2] = real_fill(index);
+        fill_queued[index] = 1'b1;
+        fill_at[base] = stray_line(trial == 3 ? index : free_index());
+        case (trial)
+          0: steps = '{demand_write(-2, held), status_read(-1, 0), status_read(0, 1), status_read(1, 1)};
+          1: steps = '{status_read(-6, 1), demand_write(-2, held), status_clear(0, 16'h5a5a), status_read(1, 1),
+                       status_read(2, 1)};
+          2: steps = '{status_read(-6, 1), demand_write(-2, held), status_read(-1, 1), status_clear(1, 16'h0000),
+                       status_read(2, 0), status_read(3, 0)};
+          default: steps = '{demand_write(-2, held), status_read(0, 0), status_read(1, 1), status_read(2, 1)};
+        endcase
+        status_plan($sformatf("status behind a held line, trial %0d", trial), base, steps);
+        idle(SETTLE_CYCLES);
+        item = queue_read(held);
+        item.must_miss = 1'b1;
+        item = queue_read(ahead);
+        item.must_hit = 1'b1;
+        drain();
+        held = ahead;
+      end
+
+      // writes to other addresses, reads and demands leave STATUS at 1
+      foreach (other_writes[i])
+        void'(queue_cfg_write(other_writes[i], other_data[i]));
+      void'(queue_cfg_expect(ADDR_STATUS, 1));
+      void'(queue_cfg_expect(ADDR_STATUS, 1));
+      la = make_line(fresh_region(7010, 14), 5);
+      void'(queue_write(la));
+      void'(queue_read(la));
+      void'(queue_cfg_expect(ADDR_STATUS, 1));
+
+      // the other registers read as before
+      void'(queue_cfg_expect(ADDR_CTRL, 3));
+      void'(queue_cfg_expect(ADDR_THRESHOLD, 2));
+      void'(queue_cfg_expect(ADDR_DISTANCE, 1));
+      void'(queue_cfg_expect(ADDR_AGE_PERIOD, 16'hffff));
+      void'(queue_cfg_expect(ADDR_WAIT_LIMIT, 64));
+      for (int a = ADDR_LOOKUPS; a <= ADDR_CAND_DROPS; a++)
+        void'(queue_cfg_read(8'(a)));
+      foreach (unmapped[i])
+        void'(queue_cfg_expect(unmapped[i], 0));
+      drain();
+
+      // a mesh reset alone keeps it
+      mesh_reset_request = 5;
+      for (int i = 0; i < 4; i++) begin
+        void'(queue_cfg_expect(ADDR_STATUS, 1));
+        idle(6);
+      end
+      drain();
+
+      // DR-31: with STATUS at 1, read hits of lines with la[7:0] = 0x05 in ways 0 and 2 return
+      // their own lines, alone and back to back
+      controller_reset();
+      void'(queue_cfg_write(ADDR_AGE_PERIOD, 16'hffff));
+      void'(queue_cfg_write(ADDR_DISTANCE, 1));
+      drain();
+      for (int i = 0; i < 2; i++) begin
+        region = make_region(20'h3a5c0 + 20'(i), 6'(20 + 24 * i), 1'b0);
+        own[i] = make_line(region, 5);
+        open_region(region);
+        mark = model.xfer_log.size();
+        train(region, 2, 1, 3);
+        expect_lines(mark, region, 5, 1, 1, "status own line");
+        fill_one(own[i]);
+      end
+      base = drove_edge + 4;
+      fill_at[base] = stray_line(free_index());
+      idle(8);
+      void'(queue_cfg_expect(ADDR_STATUS, 1));
+      drain();
+      foreach (own[i]) begin
+        item = queue_read(own[i]);
+        item.must_hit = 1'b1;
+        drain();
+      end
+      for (int i = 0; i < 6; i++) begin
+        item = queue_read(own[i % 2]);
+        item.must_hit = 1'b1;
+      end
+      void'(queue_cfg_expect(ADDR_STATUS, 1));
+      drain();
+
+      // A controller reset alone in traffic clears it. Stray lines with beat 0 at E_f - 1 (which
+      // sets STATUS at E_f + 1), E_f + 1, E_f + 4 and E_r change nothing after the reset, and the
+      // first read returns 0.
+      for (int i = 0; i < 6; i++) begin
+        pool.push_back(make_region(20'h7100 + 20'(i), 6'(i * 9 + 4), 1'b0));
+        pool_cursor.push_back(0);
+        pool_stride.push_back(1);
+        open_region(pool[i]);
+      end
+      random_requests = 1'b1;
+      random_rows = 1'b1;
+      auto_fill = 1'b1;
+      pf_ready_pct = 80;
+      idle(150);
+      auto_fill = 1'b0;
+      while (fill_queue.size() > 0 || beat1_pending || fill_at.size() > 0)
+        cycle();
+      fill_at[drove_edge + 1] = stray_line(free_index());
+      repeat (2) cycle();
+      rst_n = 1'b0;
+      base = drove_edge;
+      fill_at[base + 1] = stray_line(31);
+      repeat (3) cycle();
+      random_requests = 1'b0;
+      random_rows = 1'b0;
+      fill_at[base + 4] = stray_line(30);
+      fill_at[base + 6] = stray_line(29);
+      repeat (3) cycle();
+      req_queue.delete();
+      rst_n = 1'b1;
+      if (rst_fall != base || drove_edge != base + 6)
+        fail($sformatf("status: bench error, reset from %0d to %0d, planned %0d to %0d", rst_fall, drove_edge, base,
+                       base + 6));
+      pool.delete();
+      pool_cursor.delete();
+      pool_stride.delete();
+      pf_ready_pct = 100;
+      first = first_status_read();
+      while (edge_count < rst_rise + 67 || rst_rise < rst_fall)
+        cycle();
+      drain();
+      check_first_read(first, "status");
+      void'(queue_cfg_expect(ADDR_STATUS, 0));
+      drain();
+    endtask
+
     // fixed input sequences from tests/cases, one command list per file
     static function longint unsigned parse_number(string text);
       longint unsigned value;
@@ -6158,6 +6689,8 @@
             "reset_mesh": bench_steps::test_reset_mesh();
             "random":     bench_steps::test_random();
             "cases":      bench_steps::test_cases();
+            "status":     bench_steps::test_status();
+            "offer_race": bench_steps::test_offer_race();
             default:      fail($sformatf("unknown test %s", name));
           endcase
           start = i + 1;
@@ -6173,6 +6706,8 @@
     note($sformatf("%0d reads certainly held, %0d certainly absent, %0d prefetches checked against candidates",
                    model.judged_present, model.judged_absent, model.judged_offers));
     note($sformatf("%0d reads judged by the pseudo-LRU order", model.judged_victims));
+    note($sformatf("%0d reads of STATUS, %0d of them judged exactly by the model", model.status_reads,
+                   model.status_exact));
     if (!model.table_exact)
       note("stream model inexact at the end: prefetches checked against regions only");
     finish_run();
