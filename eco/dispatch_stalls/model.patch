--- a/model/mts_model_pkg.sv
+++ b/model/mts_model_pkg.sv
@@ -27,7 +27,14 @@
   localparam logic [7:0] REG_RETIRED_ABORTED = 8'h1B;
   localparam logic [7:0] REG_RETIRED_OVERFLOWED = 8'h1C;
   localparam logic [7:0] REG_PARITY_ERRORS = 8'h1D;
-  localparam logic [31:0] ID_VALUE = 32'h4D545301;
+  localparam logic [7:0] REG_DISPATCH_STALLS = 8'h1E;
+  localparam logic [31:0] ID_VALUE = 32'h4D545302;
+
+  // Counter pipeline of the dispatch ports
+  // A stall or transfer sampled at edge n reaches its counter at edge n + LATENCY. A read performed at edge p
+  // returns the count after edge p - 1, and a CONTROL write performed at edge p acts on the count at edge p + 1.
+  localparam int STALL_LATENCY = 2;
+  localparam int DISPATCH_LATENCY = 2;
 
   // Retire reasons
   localparam int REASON_EXHAUSTED = 0;
@@ -468,6 +475,20 @@
     int hits_sure_taken;
     int hits_window;
 
+    // Dispatch port samples by edge, and the stall count after each edge's sample
+    int stall_samples[int];
+    int transfer_samples[int];
+    logic [31:0] stall_count_at[int];
+
+    // CONTROL write in traffic, performed at an edge that the ports do not show
+    int control_base_cycle;
+    int control_first;
+    int control_last;
+    logic [1:0] control_value;
+    bit control_old_enable;
+    logic [31:0] control_base_dispatched;
+    logic [31:0] control_base_stalls;
+
     // Dispatch statistics
     int dispatched_total;
     int retired_total;
@@ -865,6 +886,105 @@
       sum = int'(hits) + int'(ignored);
       return sum >= hits_total && sum <= hits_total + hits_window;
     endfunction
+
+    // Stalls and transfers of the dispatch ports at this edge
+    function void sample_ports(int stalls, int transfers);
+      stall_samples[cycle] = stalls;
+      transfer_samples[cycle] = transfers;
+      count(REG_DISPATCH_STALLS, stalls);
+      stall_count_at[cycle] = counters[REG_DISPATCH_STALLS];
+    endfunction
+
+    // DISPATCH_STALLS as a read performed at edge p returns it
+    function logic [31:0] stall_read_value(int p);
+      for (int n = p - 1 - STALL_LATENCY; n >= 0; n--) begin
+        if (stall_count_at.exists(n)) return stall_count_at[n];
+      end
+      return 32'd0;
+    endfunction
+
+    // Compare a DISPATCH_STALLS read performed at some edge from first to last; returns the number of mismatches
+    function int check_stall_read(logic [31:0] value, int first, int last);
+      for (int p = first; p <= last; p++) begin
+        if (stall_read_value(p) === value) return 0;
+      end
+      fail($sformatf("DISPATCH_STALLS reads %0d, expected %0d to %0d for a read performed in cycles %0d to %0d", value,
+                     stall_read_value(first), stall_read_value(last), first, last));
+      return 1;
+    endfunction
+
+    // Start of a CONTROL write in traffic; the counts so far are its base
+    function void control_begin();
+      control_base_cycle = cycle;
+      control_old_enable = count_enable;
+      control_base_dispatched = counters[REG_DISPATCHED];
+      control_base_stalls = counters[REG_DISPATCH_STALLS];
+    endfunction
+
+    // End of the write's ring access; the core performed it at an edge from first to last
+    function void control_end(logic [1:0] value, int first, int last);
+      int earliest;
+      earliest = control_base_cycle + (STALL_LATENCY > DISPATCH_LATENCY ? STALL_LATENCY : DISPATCH_LATENCY);
+      control_value = value;
+      control_first = first < earliest ? earliest : first;
+      control_last = last;
+      count_enable = value[0];
+      if (value[1]) clear_counters();
+    endfunction
+
+    // DISPATCHED or DISPATCH_STALLS after the pending write, had the core performed it at edge p
+    function logic [31:0] control_count(bit stalls, int p);
+      logic [31:0] total;
+      int latency;
+      int sample;
+      bit enabled;
+      latency = stalls ? STALL_LATENCY : DISPATCH_LATENCY;
+      total = control_value[1] ? 32'd0 : (stalls ? control_base_stalls : control_base_dispatched);
+      for (int n = control_base_cycle + 1; n <= cycle; n++) begin
+        sample = 0;
+        if (stalls && stall_samples.exists(n)) sample = stall_samples[n];
+        if (!stalls && transfer_samples.exists(n)) sample = transfer_samples[n];
+        enabled = (n + latency >= p + 1) ? control_value[0] : control_old_enable;
+        if (control_value[1] && n + latency <= p + 1) enabled = 0;
+        if (enabled) total = total + 32'(sample);
+      end
+      return total;
+    endfunction
+
+    // Settle the pending write from DISPATCHED and DISPATCH_STALLS, read once both have stopped changing
+    // The write acts on both counters at one edge. The transfers kept in DISPATCHED, which the ports show
+    // cycle by cycle, give that edge, and DISPATCH_STALLS must fit the same edge. Returns the number of edges
+    // that fit DISPATCHED, or 0 after a mismatch.
+    function int control_resolve(logic [31:0] dispatched, logic [31:0] stalls);
+      int matched;
+      int found;
+      string expected;
+      matched = 0;
+      found = -1;
+      expected = "";
+      for (int p = control_first; p <= control_last; p++) begin
+        if (control_count(0, p) !== dispatched) continue;
+        matched++;
+        expected = {expected, $sformatf(" %0d", control_count(1, p))};
+        if (found < 0 && control_count(1, p) === stalls) found = p;
+      end
+      if (matched == 0) begin
+        fail($sformatf("DISPATCHED reads %0d after CONTROL write %0d in traffic, but edges %0d to %0d give %0d to %0d",
+                       dispatched, control_value, control_first, control_last, control_count(0, control_first),
+                       control_count(0, control_last)));
+        return 0;
+      end
+      if (found < 0) begin
+        fail($sformatf("DISPATCH_STALLS reads %0d after CONTROL write %0d in traffic, expected%s as DISPATCHED %0d gives",
+                       stalls, control_value, expected, dispatched));
+        return 0;
+      end
+      counters[REG_DISPATCHED] = dispatched;
+      counters[REG_DISPATCH_STALLS] = stalls;
+      note($sformatf("CONTROL write %0d performed at edge %0d: DISPATCHED %0d, DISPATCH_STALLS %0d (%0d of %0d edges fit)",
+                     control_value, found, dispatched, stalls, matched, control_last - control_first + 1));
+      return matched;
+    endfunction
   endclass
 
 endpackage
