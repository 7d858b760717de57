diff -ru a/model/mts_model_pkg.sv b/model/mts_model_pkg.sv
--- a/model/mts_model_pkg.sv	2026-12-23 05:19:34.419370421 +0000
+++ b/model/mts_model_pkg.sv	2026-12-23 06:14:16.219455058 +0000
@@ -28,7 +28,7 @@
   localparam logic [7:0] REG_RETIRED_OVERFLOWED = 8'h1C;
   localparam logic [7:0] REG_PARITY_ERRORS = 8'h1D;
   localparam logic [7:0] REG_DISPATCH_STALLS = 8'h1E;
-  localparam logic [31:0] ID_VALUE = 32'h4D545302;
+  localparam logic [31:0] ID_VALUE = 32'h4D545303;
 
   // Counter pipeline of the dispatch ports
   // A stall or transfer sampled at edge n reaches its counter at edge n + LATENCY. A read performed at edge p
@@ -36,6 +36,16 @@
   localparam int STALL_LATENCY = 2;
   localparam int DISPATCH_LATENCY = 2;
 
+  // Abort disable pipeline, CONTROL bit 2
+  // A CONTROL write performed at edge p decides the aborts from edge p + 1 on. A hit sampled at edge h ends its
+  // ray at edge h + 2 at the earliest, and a ray that ends at edge d transfers its retire at edge d + 2 at the
+  // earliest. A retire transferred at edge n reaches its counter at edge n + 2.
+  localparam int ABORT_DISABLE_BIT = 2;
+  localparam int WRITE_TO_ABORT = 1;
+  localparam int HIT_TO_ABORT = 2;
+  localparam int ABORT_TO_RETIRE = 2;
+  localparam int RETIRE_LATENCY = 2;
+
   // Retire reasons
   localparam int REASON_EXHAUSTED = 0;
   localparam int REASON_ABORTED = 1;
@@ -489,6 +499,21 @@
     logic [31:0] control_base_dispatched;
     logic [31:0] control_base_stalls;
 
+    // CONTROL writes since the last core reset, each performed at an edge from abort_first to abort_last
+    // A write still in flight has abort_last at -1. abort_changes counts the writes and core resets.
+    bit abort_disable;
+    bit abort_open;
+    bit abort_value[$];
+    int abort_first[$];
+    int abort_last[$];
+    int abort_changes;
+
+    // Retires during a CONTROL write in traffic, counted again once the write's edge is known
+    bit control_watch;
+    int watched_cycle[$];
+    int watched_reason[$];
+    bit watched_enable[$];
+
     // Dispatch statistics
     int dispatched_total;
     int retired_total;
@@ -557,6 +582,19 @@
       beat_ray = null;
       count_enable = 1;
       clear_counters();
+
+      // Clear abort_disable and keep only a write still in flight, which can act from the reset on
+      abort_disable = 0;
+      abort_changes++;
+      if (abort_open) begin
+        abort_value = '{abort_value[abort_value.size() - 1]};
+        abort_first = '{cycle};
+        abort_last = '{-1};
+      end else begin
+        abort_value.delete();
+        abort_first.delete();
+        abort_last.delete();
+      end
     endfunction
 
     function int busy_slots();
@@ -747,6 +785,10 @@
     function void hit(int port, logic [63:0] data, bit window);
       mts_ray ray;
       mts_hit record;
+
+      // Take a hit during a watched CONTROL write as uncertain in the counters
+      if (control_watch) window = 1;
+
       ray = find(int'(data[5:0]), int'(data[7:6]));
       if (count_enable) begin
         if (window) hits_window++;
@@ -799,6 +841,18 @@
       if ((reason == REASON_OVERFLOWED) != ray.overflow) begin
         fail($sformatf("slot %0d retired with reason %0d, overflow %0d", slot, reason, ray.overflow));
       end
+
+      // Check that an early retire fell where abort_disable was 0, and keep it for a watched write
+      if (reason == REASON_ABORTED && !abort_allowed(ray)) begin
+        fail($sformatf("slot %0d retired as aborted with abort_disable at 1 since its first hit at cycle %0d", slot,
+                       ray.hits[0].cycle));
+      end
+      if (control_watch) begin
+        watched_cycle.push_back(cycle);
+        watched_reason.push_back(reason);
+        watched_enable.push_back(count_enable);
+      end
+
       ray.state = RAY_RETIRED;
       ray.retire_cycle = cycle;
       ray.retire_reason = reason;
@@ -851,6 +905,10 @@
       return {8'd0, 8'd32, 8'd64, 4'd4, 4'(window_depth)};
     endfunction
 
+    function logic [31:0] control_read_value();
+      return {29'd0, abort_disable, 1'b0, count_enable};
+    endfunction
+
     // Compare a counter read at a quiet moment; returns the number of mismatches
     function int check_counter(logic [7:0] address, logic [31:0] value);
       int low;
@@ -985,6 +1043,126 @@
                      control_value, found, dispatched, stalls, matched, control_last - control_first + 1));
       return matched;
     endfunction
+
+    // Start of a CONTROL write on the ring
+    function void control_write_begin(logic [31:0] value);
+      abort_value.push_back(value[ABORT_DISABLE_BIT]);
+      abort_first.push_back(cycle);
+      abort_last.push_back(-1);
+      abort_open = 1;
+      abort_changes++;
+    endfunction
+
+    // End of the write's ring access
+    // A write answered with an error met a core reset, which clears the bit whether or not it was performed.
+    function void control_write_end(bit performed);
+      int last;
+      abort_open = 0;
+      last = abort_value.size() - 1;
+      if (last < 0) return;
+      if (!performed) begin
+        abort_value.delete(last);
+        abort_first.delete(last);
+        abort_last.delete(last);
+        return;
+      end
+      abort_last[last] = cycle;
+      abort_disable = abort_value[last];
+    endfunction
+
+    // Narrow the last CONTROL write to the edge at which it was performed
+    function void control_write_edge(int p);
+      int last;
+      last = abort_value.size() - 1;
+      if (last < 0 || abort_last[last] < 0 || p < abort_first[last] || p > abort_last[last]) begin
+        fail($sformatf("CONTROL write performed at edge %0d, outside its access", p));
+        return;
+      end
+      abort_first[last] = p;
+      abort_last[last] = p;
+    endfunction
+
+    // abort_disable as it decides an abort at edge n; -1 where a write may or may not have acted
+    function int abort_disable_at(int n);
+      int value;
+      value = 0;
+      foreach (abort_value[i]) begin
+        if (abort_last[i] >= 0 && n >= abort_last[i] + WRITE_TO_ABORT) begin
+          value = abort_value[i];
+        end else if (n >= abort_first[i] + WRITE_TO_ABORT && value != int'(abort_value[i])) begin
+          value = -1;
+        end
+      end
+      return value;
+    endfunction
+
+    // First edge, up to this one, at which a hit sampled at edge h can end its ray, or -1
+    function int abort_edge(int h);
+      for (int d = h + HIT_TO_ABORT; d <= cycle; d++) begin
+        if (abort_disable_at(d) == 0) return d;
+      end
+      return -1;
+    endfunction
+
+    // Whether some edge between a ray's first hit and its retire let it end early
+    function bit abort_allowed(mts_ray ray);
+      if (ray.hits.size() == 0) return 1;
+      for (int d = ray.hits[0].cycle + HIT_TO_ABORT; d <= cycle - ABORT_TO_RETIRE; d++) begin
+        if (abort_disable_at(d) != 1) return 1;
+      end
+      return 0;
+    endfunction
+
+    // Start of a CONTROL write in traffic that DISPATCH_STALLS settles afterwards
+    // Hits sampled until then count as uncertain, and the retires are kept to be counted again.
+    function void control_watch_begin();
+      control_begin();
+      control_watch = 1;
+      watched_cycle.delete();
+      watched_reason.delete();
+      watched_enable.delete();
+    endfunction
+
+    // Settle the watched write from DISPATCHED and DISPATCH_STALLS, read while every port stalls
+    // With all four ports stalled in every cycle, the change of count_enable fits exactly one edge. Returns that
+    // edge, or -1 after a mismatch.
+    function int control_stall_edge(logic [31:0] dispatched, logic [31:0] stalls);
+      int found;
+      int fits;
+      bit enabled;
+      logic [7:0] address;
+      found = -1;
+      fits = 0;
+      control_watch = 0;
+      for (int p = control_first; p <= control_last; p++) begin
+        if (control_count(1, p) === stalls) begin
+          found = p;
+          fits++;
+        end
+      end
+      if (fits != 1) begin
+        fail($sformatf("DISPATCH_STALLS reads %0d after CONTROL write %0d, which fits %0d edges from %0d to %0d",
+                       stalls, control_value, fits, control_first, control_last));
+        return -1;
+      end
+      if (control_count(0, found) !== dispatched) begin
+        fail($sformatf("DISPATCHED reads %0d after CONTROL write %0d performed at edge %0d, expected %0d",
+                       dispatched, control_value, found, control_count(0, found)));
+        return -1;
+      end
+      counters[REG_DISPATCHED] = dispatched;
+      counters[REG_DISPATCH_STALLS] = stalls;
+      control_write_edge(found);
+
+      // Count each watched retire with the count_enable of its counter edge
+      foreach (watched_cycle[i]) begin
+        enabled = (watched_cycle[i] + RETIRE_LATENCY >= found + 1) ? control_value[0] : control_old_enable;
+        address = REG_RETIRED_EXHAUSTED + 8'(watched_reason[i]);
+        if (enabled && !watched_enable[i]) counters[address] = counters[address] + 32'd1;
+        if (!enabled && watched_enable[i]) counters[address] = counters[address] - 32'd1;
+      end
+      return found;
+    endfunction
   endclass
 
 endpackage
