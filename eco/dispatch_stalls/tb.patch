--- a/tb/mts_tb.sv
+++ b/tb/mts_tb.sv
@@ -800,6 +800,7 @@
     hit_t item;
     bit window;
     logic [3:0] emitting;
+    int stalled;
     cycle++;
     model.cycle = cycle;
 
@@ -933,6 +934,13 @@
       end
     end
 
+    // Stalls at this edge
+    stalled = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      if (isect_valid[p] === 1'b1 && isect_ready[p] === 1'b0) stalled++;
+    end
+    model.sample_ports(stalled, $countones(isect_fire));
+
     // Hits sampled at this edge
     window = release_edges <= RESET_GRACE;
     for (int p = 0; p < PORTS; p++) begin
@@ -1230,6 +1238,13 @@
       if (address == int'(REG_HITS)) hits = value;
       if (address == int'(REG_HITS_IGNORED)) ignored = value;
     end
+    ring_read(REG_DISPATCH_STALLS, value);
+    mismatches += model.check_counter(REG_DISPATCH_STALLS, value);
+    ring_read(REG_ID, value);
+    if (value !== ID_VALUE) begin
+      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
+      mismatches++;
+    end
     if (!model.hits_sum_ok(hits, ignored)) begin
       fail($sformatf("HITS %0d plus HITS_IGNORED %0d, expected %0d (+%0d)", hits, ignored, model.hits_total,
                      model.hits_window));
@@ -2316,6 +2331,191 @@
     end
   endtask
 
+  // Rays of 32 entries, one for each context, until every port holds an offer that is not taken
+  task automatic load_stalled_ports();
+    int slot;
+    int epoch;
+    int keys[$];
+    int waited;
+    isect_block = 4'hF;
+    for (int r = 0; r < CONTEXTS; r++) begin
+      slot = take_slot(epoch);
+      distinct_keys(keys, 32, 1, 250);
+      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
+    end
+    wait_beats();
+    waited = 0;
+    while (isect_valid !== 4'hF && waited < 2000) begin
+      step();
+      waited++;
+    end
+    if (isect_valid !== 4'hF) fail($sformatf("ports %b hold an offer after the stall rays were sent", isect_valid));
+  endtask
+
+  // CONTROL write while ports 1 to 3 stall and port 0 takes an entry in every cycle around it
+  // The core performs the write after the edge that samples its last byte and before its response leaves.
+  task automatic control_write_in_stalls(logic [31:0] data);
+    int bytes;
+    int first;
+    int last;
+    int waited;
+    model.control_begin();
+    fork
+      ring_write(REG_CONTROL, data);
+      begin
+        bytes = 0;
+        while (bytes < 6) begin
+          ring_step();
+          if (ring_in_valid === 1'b1) bytes++;
+          if (bytes >= 4) isect_block[0] = 1'b0;
+        end
+        first = cycle + 1;
+        waited = 0;
+        while (ring_rx.size() == 0 && waited < 500) begin
+          step();
+          waited++;
+        end
+        last = cycle;
+        step(2);
+        isect_block[0] = 1'b1;
+      end
+    join
+    model.note($sformatf("CONTROL write %0d performed in cycles %0d to %0d with port 0 taking entries", data, first,
+                         last));
+    model.control_end(data[1:0], first, last);
+  endtask
+
+  // Read DISPATCHED and DISPATCH_STALLS once they stop changing, and settle the last CONTROL write from them
+  task automatic settle_control_write();
+    logic [31:0] dispatched;
+    logic [31:0] stalls;
+    int fitting;
+    ring_read(REG_DISPATCHED, dispatched);
+    ring_read(REG_DISPATCH_STALLS, stalls);
+    fitting = model.control_resolve(dispatched, stalls);
+    if (fitting > 1) fail($sformatf("%0d edges fit DISPATCHED, so port 0 missed a transfer around the write", fitting));
+  endtask
+
+  // Read DISPATCH_STALLS while ports stall; immediate starts at the ring edge the caller stands after
+  task automatic read_stalls(bit immediate = 0);
+    logic [31:0] value;
+    bit error;
+    int first;
+    first = cycle;
+    ring_access(0, REG_DISPATCH_STALLS, 32'd0, value, error, 0, immediate);
+    if (!error) void'(model.check_stall_read(value, first, cycle));
+    model.note($sformatf("DISPATCH_STALLS reads %0d during stalls", value));
+  endtask
+
+  // Port settings of the stall cases, whose CONTROL writes need port 0 ready in every cycle
+  function automatic void stall_settings();
+    model.ordered_ports = 1;
+    cand_valid_percent = 100;
+    setup_valid_percent = 100;
+    retire_ready_percent = 100;
+    isect_ready_percent = 100;
+    isect_block = 4'h0;
+    retire_block = 0;
+    hit_one_in = 0;
+    feed_rays = 0;
+  endfunction
+
+  // Dispatch stalls on all four ports, a clear and count_enable changes while ports stall
+  task automatic test_stalls();
+    stall_settings();
+
+    // Stalls on every port in one cycle, read while they last
+    ring_write(REG_CONTROL, 32'd3);
+    model.clear_counters();
+    for (int round = 0; round < 2; round++) begin
+      load_stalled_ports();
+      step(rng.range(20, 40));
+      read_stalls();
+      read_stalls();
+      isect_block = 4'h0;
+      wait_quiet(5000);
+      check_registers();
+    end
+
+    // Clear in a cycle with stalls
+    for (int round = 0; round < 2; round++) begin
+      load_stalled_ports();
+      control_write_in_stalls(32'd3);
+      isect_block = 4'h0;
+      wait_quiet(5000);
+      settle_control_write();
+      check_registers();
+    end
+
+    // Counting stopped while ports stall, then started again while they stall
+    load_stalled_ports();
+    control_write_in_stalls(32'd0);
+    settle_control_write();
+    read_stalls();
+    isect_block = 4'h0;
+    wait_quiet(5000);
+    check_registers();
+    load_stalled_ports();
+    step(30);
+    control_write_in_stalls(32'd1);
+    isect_block = 4'h0;
+    wait_quiet(5000);
+    settle_control_write();
+    check_registers();
+  endtask
+
+  // Core reset alone while every port stalls
+  task automatic test_stall_core_reset();
+    int slot;
+    int epoch;
+    int keys[$];
+    stall_settings();
+
+    // Core reset with a read in the first ring cycle after it, then with stall rays sent at its end
+    for (int round = 0; round < 2; round++) begin
+      load_stalled_ports();
+      step(rng.range(20, 40));
+      read_stalls();
+      rst_core_n = 0;
+      flush_senders();
+      #(RING_PERIOD * (10 + 3 * round));
+      @(ring_edge_done);
+      @(edge_done);
+      #(CORE_SKEW / 2.0);
+      rst_core_n = 1;
+      check_release = 1;
+      seen_cand_ready = 0;
+      seen_setup_ready = 0;
+      model.note("core reset released while every port stalled");
+      if (round > 0) begin
+        for (int r = 0; r < CONTEXTS; r++) begin
+          slot = take_slot(epoch);
+          distinct_keys(keys, 32, 1, 250);
+          void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
+        end
+      end
+      read_stalls(1);
+      read_stalls();
+      isect_block = 4'h0;
+      wait_quiet(5000);
+      check_registers();
+    end
+  endtask
+
+  // Ring reset alone while every port stalls, with a read lost in it and one in the first ring cycle after it
+  task automatic test_stall_ring_reset();
+    stall_settings();
+    for (int round = 0; round < 2; round++) begin
+      load_stalled_ports();
+      step(rng.range(20, 40));
+      ring_reset_pulse(8 + 4 * round, round > 0);
+      read_stalls();
+      isect_block = 4'h0;
+      wait_quiet(5000);
+      check_registers();
+    end
+  endtask
+
   // Test selection
   initial begin
     test_name = "workload";
@@ -2401,6 +2601,12 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet(20000);
+
+    // Run the dispatch stall cases after the run's own sequence
+    if (test_name == "ring") test_stalls();
+    if (test_name == "core_reset") test_stall_core_reset();
+    if (test_name == "ring_reset") test_stall_ring_reset();
+
     finish_test();
   end
 
