diff -ru a/tb/mts_tb.sv b/tb/mts_tb.sv
--- a/tb/mts_tb.sv	2026-12-23 05:19:34.426377575 +0000
+++ b/tb/mts_tb.sv	2026-12-23 07:06:47.740257811 +0000
@@ -202,6 +202,11 @@
   int retire_low_cycle;
   bit assertions_on;
 
+  // Rays that abort_disable keeps from an early retire
+  bit held_due[int];
+  int held_changes[int];
+  int held_checked;
+
   // Dispatch arbitration as seen at the ports
   // Ports that were free at the last edge (no offer, or an offer that transferred) show what was loaded into them
   // at that edge. arbitration_loads counts loading cycles by pointer and set of contexts loaded, and
@@ -688,6 +693,7 @@
     int waiting;
     ray = model.find(int'(data[5:0]), int'(data[7:6]));
     if (ray == null || ray.state != RAY_COMPLETE || abort_due.exists(ray.id)) return;
+    if (model.abort_disable_at(cycle + HIT_TO_ABORT) != 0) return;
     distance = data[63:32];
     below = 0;
     waiting = 0;
@@ -731,6 +737,45 @@
     end
   endfunction
 
+  // Expect an exhausted retire where check_abort_rule would expect an early one, while abort_disable is 1
+  function automatic void check_held_rule(logic [63:0] data);
+    mts_ray ray;
+    logic [31:0] distance;
+    bit below;
+    int waiting;
+    ray = model.find(int'(data[5:0]), int'(data[7:6]));
+    if (ray == null || ray.state != RAY_COMPLETE || held_due.exists(ray.id)) return;
+    if (model.abort_disable_at(cycle + HIT_TO_ABORT) != 1) return;
+    distance = data[63:32];
+    below = 0;
+    waiting = 0;
+    for (int i = 0; i < ray.count; i++) begin
+      if (ray.offer_cycle[i] >= 0 && ray.offer_cycle[i] <= cycle) begin
+        if (ray.keys[i] > distance) below = 1;
+      end else if (!ray.has_hit || ray.keys[i] <= ray.hit_min) begin
+        waiting++;
+      end
+    end
+    if (below && waiting >= 2 * model.window_depth + 4) begin
+      held_due[ray.id] = 1;
+      held_changes[ray.id] = model.abort_changes;
+    end
+  endfunction
+
+  // Check the reason of a held ray, unless CONTROL was written or the core reset since its hit
+  function automatic void check_held_retire(logic [15:0] data);
+    mts_ray ray;
+    int expected;
+    ray = model.find(int'(data[5:0]), int'(data[7:6]));
+    if (ray == null || !held_due.exists(ray.id) || held_changes[ray.id] != model.abort_changes) return;
+    expected = ray.overflow ? REASON_OVERFLOWED : REASON_EXHAUSTED;
+    held_checked++;
+    if (int'(data[15:14]) != expected) begin
+      fail($sformatf("slot %0d held by abort_disable after a hit below an offered entry: reason %0d, expected %0d",
+                     ray.slot, data[15:14], expected));
+    end
+  endfunction
+
   // Sample the ports at a rising edge of the core clock
   // Dispatch arbitration (Sorter interface, Dispatch): the ports that were free at the last edge were loaded
   // lowest first, with candidates of distinct contexts in round-robin order from the pointer, which then moves
@@ -949,6 +994,7 @@
         if (item.pair >= 0) outstanding[item.pair]--;
         if (rst_core_n) begin
           check_abort_rule(hit_data[p]);
+          check_held_rule(hit_data[p]);
           model.hit(p, hit_data[p], window);
         end
       end
@@ -962,6 +1008,7 @@
           if (isect_valid[p] === 1'b1 && !isect_fire[p]) offered.push_back(isect_data[p]);
         end
         check_early_retire(retire_data);
+        check_held_retire(retire_data);
         model.retire(retire_data, offered);
         slot = int'(retire_data[5:0]);
         slot_busy[slot] = 0;
@@ -1148,9 +1195,11 @@
                              input bit immediate = 0);
     logic [47:0] reply;
     bit lost;
+    if (write && address == REG_CONTROL) model.control_write_begin(wdata);
     ring_transfer({wdata, address, write ? 2'b01 : 2'b00, 6'd0}, 0, reply, lost, immediate);
     rdata = reply[47:16];
     error = reply[0];
+    if (write && address == REG_CONTROL) model.control_write_end(!lost && !error);
     if (!lost && !error) ring_accesses++;
     if (lost) begin
       if (!ring_lost_allowed) fail($sformatf("ring request to %02h got no response", address));
@@ -1245,6 +1294,11 @@
       fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
       mismatches++;
     end
+    ring_read(REG_CONTROL, value);
+    if (value !== model.control_read_value()) begin
+      fail($sformatf("CONTROL reads %h, expected %h", value, model.control_read_value()));
+      mismatches++;
+    end
     if (!model.hits_sum_ok(hits, ignored)) begin
       fail($sformatf("HITS %0d plus HITS_IGNORED %0d, expected %0d (+%0d)", hits, ignored, model.hits_total,
                      model.hits_window));
@@ -2516,6 +2570,356 @@
     end
   endtask
 
+  // Write CONTROL and read it back; the model follows bit 2 in ring_access
+  task automatic set_control(logic [31:0] value);
+    ring_write(REG_CONTROL, value);
+    model.count_enable = value[0];
+    ring_expect(REG_CONTROL, value & 32'h5);
+  endtask
+
+  // Check the retire reason of a ray that has closed
+  function automatic void expect_reason(mts_ray ray, int reason, string what);
+    if (ray == null || ray.retire_reason != reason) begin
+      fail($sformatf("%s: retired with reason %0d, expected %0d", what, ray == null ? -1 : ray.retire_reason,
+                     reason));
+    end
+  endfunction
+
+  // Ray of 32 entries with a hit just below one of its nearest entries, every port ready
+  // With abort_disable at 0 the hit ends the ray early.
+  task automatic abort_candidate_ray(int round, output mts_ray ray);
+    int slot;
+    int epoch;
+    int keys[$];
+    int sorted[$];
+    slot = take_slot(epoch);
+    distinct_keys(keys, 32, 2, 250);
+    void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
+    wait_first_offer(slot, epoch, ray);
+    sorted = keys;
+    sorted.sort();
+    step(round % 8);
+    push_hit(round % PORTS, slot, epoch, key_of(sorted[(round % 8) / 2]) - 32'd1);
+    wait_quiet(3000);
+  endtask
+
+  // Core reset alone in traffic, released just after a ring edge, with CONTROL read in the first ring cycle after it
+  task automatic abort_core_reset(int ring_cycles);
+    logic [31:0] value;
+    bit error;
+    int saved_feed;
+    hit_one_in = 3;
+    hit_delay_low = 5;
+    hit_delay_high = 30;
+    hit_spread = 32'h00100000;
+    feed_style = 0;
+    feed_size_mode = 1;
+    feed_lookahead = 24;
+    feed_rays = 40;
+    step(rng.range(200, 400));
+
+    // Reset the core and the senders together, and release the core just after a ring edge
+    rst_core_n = 0;
+    flush_senders();
+    saved_feed = feed_rays;
+    feed_rays = 0;
+    #(RING_PERIOD * ring_cycles);
+    @(ring_edge_done);
+    @(edge_done);
+    #(CORE_SKEW / 2.0);
+    rst_core_n = 1;
+    check_release = 1;
+    seen_cand_ready = 0;
+    seen_setup_ready = 0;
+
+    // Read CONTROL from the next ring edge on, then finish the traffic
+    ring_access(0, REG_CONTROL, 32'd0, value, error, 0, 1);
+    model.note($sformatf("CONTROL reads %h in the first ring cycle after a core reset of %0d ring cycles", value,
+                         ring_cycles));
+    if (value !== 32'd1) fail($sformatf("CONTROL reads %h after a core reset, expected 1", value));
+    feed_rays = saved_feed;
+    while (feed_rays > 0) step(100);
+    hit_one_in = 0;
+    wait_quiet(10000);
+  endtask
+
+  // Ring reset alone in traffic, with a CONTROL read lost in it and one in the first ring cycle after it
+  task automatic abort_ring_reset(int ring_cycles);
+    logic [31:0] value;
+    bit error;
+    hit_one_in = 3;
+    hit_delay_low = 5;
+    hit_delay_high = 30;
+    hit_spread = 32'h00100000;
+    feed_style = 0;
+    feed_size_mode = 1;
+    feed_lookahead = 24;
+    feed_rays = 40;
+    step(rng.range(200, 400));
+
+    // Lose a CONTROL read in the ring reset
+    ring_lost_allowed = 1;
+    fork
+      ring_access(0, REG_CONTROL, 32'd0, value, error, 2);
+      begin
+        ring_step(rng.range(2, 5));
+        #(rng.range(1, 7) * 1.0);
+        rst_ring_n = 0;
+        ring_step(ring_cycles);
+        ring_abort = 1;
+      end
+    join
+    ring_abort = 0;
+    ring_lost_allowed = 0;
+    ring_step();
+    #(1.0);
+    rst_ring_n = 1;
+
+    // Start the read at the second edge, the first cycle out of reset
+    ring_step();
+    #(1.0);
+    ring_access(0, REG_CONTROL, 32'd0, value, error, 0, 1);
+    model.note($sformatf("CONTROL reads %h in the first ring cycle after a ring reset of %0d ring cycles", value,
+                         ring_cycles));
+    if (value !== model.control_read_value()) begin
+      fail($sformatf("CONTROL reads %h after a ring reset, expected %h", value, model.control_read_value()));
+    end
+
+    // Finish the traffic
+    while (feed_rays > 0) step(100);
+    hit_one_in = 0;
+    wait_quiet(10000);
+  endtask
+
+  // CONTROL write while every port stalls, with a hit at distance 0 for one of the stalled rays
+  // The hit leaves hit_delay cycles after the ring edge that samples byte hit_byte of the write. The write also
+  // turns counting off, so DISPATCH_STALLS gives the edge at which it was performed. Returns that edge and the hit's.
+  task automatic abort_write_in_stalls(logic [31:0] data, mts_ray ray, int hit_byte, int hit_delay,
+                                       output int write_edge, output int hit_edge);
+    int bytes;
+    int first;
+    int last;
+    int waited;
+    logic [31:0] dispatched;
+    logic [31:0] stalls;
+    // Send the write, and the hit after the chosen byte
+    model.control_watch_begin();
+    fork
+      ring_write(REG_CONTROL, data);
+      begin
+        bytes = 0;
+        while (bytes < 6) begin
+          ring_step();
+          if (ring_in_valid === 1'b1) begin
+            bytes++;
+            if (bytes == hit_byte) push_hit(ray.slot % PORTS, ray.slot, ray.epoch, 32'd0, hit_delay);
+          end
+        end
+        first = cycle + 1;
+        waited = 0;
+        while (ring_rx.size() == 0 && waited < 500) begin
+          step();
+          waited++;
+        end
+        last = cycle;
+      end
+    join
+
+    // Settle the write's edge while every port still stalls
+    model.control_end(data[1:0], first, last);
+    ring_read(REG_DISPATCHED, dispatched);
+    ring_read(REG_DISPATCH_STALLS, stalls);
+    write_edge = model.control_stall_edge(dispatched, stalls);
+    hit_edge = (ray.hits.size() > 0) ? ray.hits[ray.hits.size() - 1].cycle : -1;
+  endtask
+
+  // Check the retire of a stalled ray whose hit met a CONTROL write of abort_disable
+  // The ray ends at the first edge from its hit's edge + 2 at which the bit is 0, and its retire transfers two
+  // edges later. A ray held by the bit reads its 16 remaining entries, all filtered, and a clear ends it only while
+  // it still reads. A clear still ended it 15 edges after its hit, so an end edge up to HELD_CYCLES after must abort.
+  localparam int HELD_CYCLES = 12;
+
+  function automatic int check_held_ray(mts_ray ray, int write_edge, int hit_edge);
+    int end_edge;
+    if (write_edge < 0 || hit_edge < 0 || ray.retire_cycle < 0) begin
+      fail($sformatf("slot %0d: write edge %0d, hit edge %0d, retire %0d", ray.slot, write_edge, hit_edge,
+                     ray.retire_cycle));
+      return -1;
+    end
+    end_edge = model.abort_edge(hit_edge);
+    model.note($sformatf("slot %0d hit at %0d, CONTROL written at %0d, abort edge %0d: retired at %0d with reason %0d",
+                         ray.slot, hit_edge, write_edge, end_edge, ray.retire_cycle, ray.retire_reason));
+    if (ray.retire_reason == REASON_ABORTED) begin
+      if (end_edge < 0 || ray.retire_cycle != end_edge + ABORT_TO_RETIRE) begin
+        fail($sformatf("slot %0d retired as aborted at %0d, expected at %0d from its hit at %0d and write at %0d",
+                       ray.slot, ray.retire_cycle, end_edge + ABORT_TO_RETIRE, hit_edge, write_edge));
+      end
+    end else if (ray.retire_reason == REASON_EXHAUSTED) begin
+      if (end_edge >= 0 && end_edge <= hit_edge + HELD_CYCLES) begin
+        fail($sformatf("slot %0d retired as exhausted, expected aborted at %0d from its hit at %0d and write at %0d",
+                       ray.slot, end_edge + ABORT_TO_RETIRE, hit_edge, write_edge));
+      end
+    end else begin
+      fail($sformatf("slot %0d retired with reason %0d", ray.slot, ray.retire_reason));
+    end
+    return end_edge;
+  endfunction
+
+  // Abort disable: reads after each reset, held rays, and writes of the bit around a hit
+  task automatic test_abort_disable();
+    mts_ray ray;
+    int aborted;
+    int checked;
+    int write_edge;
+    int hit_edge;
+    int end_edge;
+    int released;
+    int direct;
+    int late;
+    int kept;
+    int before_set;
+    int clear_delays[12];
+    stall_settings();
+
+    // CONTROL in the first ring cycle after each reset alone, with abort_disable at 0
+    abort_core_reset(12);
+    abort_ring_reset(8);
+    check_registers();
+
+    // Rays that a hit below an offered entry ends early with abort_disable at 0, and not with it at 1
+    for (int round = 0; round < 8; round++) begin
+      set_control(round[0] ? 32'd5 : 32'd1);
+      abort_candidate_ray(round, ray);
+      expect_reason(ray, round[0] ? REASON_EXHAUSTED : REASON_ABORTED,
+                    $sformatf("hit below an offered entry, CONTROL %0d", round[0] ? 5 : 1));
+    end
+    model.note("rays with a hit below an offered entry aborted with the bit at 0 and exhausted with it at 1");
+
+    // Random traffic with hits below offered entries, every port ready, abort_disable at 1
+    set_control(32'd5);
+    aborted = model.retired_by_reason[REASON_ABORTED];
+    checked = held_checked;
+    hit_one_in = 2;
+    hit_delay_low = 0;
+    hit_delay_high = 12;
+    hit_spread = 32'h00200000;
+    hit_below_percent = 40;
+    feed_style = 0;
+    feed_size_mode = 1;
+    feed_lookahead = 32;
+    feed_rays = 150;
+    while (feed_rays > 0) step(100);
+    wait_quiet(10000);
+    hit_one_in = 0;
+    hit_below_percent = 0;
+    if (model.retired_by_reason[REASON_ABORTED] != aborted) begin
+      fail($sformatf("%0d rays aborted with abort_disable at 1", model.retired_by_reason[REASON_ABORTED] - aborted));
+    end
+    if (held_checked == checked) fail("no ray of the random traffic had a hit that would have ended it early");
+    model.note($sformatf("random traffic with abort_disable at 1: %0d rays held from an early retire",
+                         held_checked - checked));
+    set_control(32'd1);
+    check_registers();
+
+    // Set after a hit for a stalled ray, the write's edge from 4 after the hit's to 3 before it
+    kept = 0;
+    before_set = 0;
+    for (int round = 0; round < 8; round++) begin
+      set_control(32'd1);
+      load_stalled_ports();
+      step(60);
+      ray = model.all_rays[model.all_rays.size() - 1 - round % CONTEXTS];
+      abort_write_in_stalls(32'd4, ray, 6, 16 + round, write_edge, hit_edge);
+      end_edge = check_held_ray(ray, write_edge, hit_edge);
+      if (end_edge < 0 && ray.retire_reason == REASON_EXHAUSTED) kept++;
+      if (end_edge >= 0 && ray.retire_reason == REASON_ABORTED) before_set++;
+      isect_block = 4'h0;
+      wait_quiet(5000);
+    end
+    model.note($sformatf("set of abort_disable around a hit: %0d rays held, %0d ended before the set acted", kept,
+                         before_set));
+    if (kept == 0 || before_set == 0) fail("the set cases missed one side of the abort edge");
+    set_control(32'd1);
+    check_registers();
+
+    // Clear while a stalled ray with a hit at distance 0 is held, written from 20 edges after the hit to 3 before it
+    clear_delays = '{0, 2, 4, 5, 6, 8, 10, 14, 18, 19, 21, 23};
+    released = 0;
+    direct = 0;
+    late = 0;
+    foreach (clear_delays[round]) begin
+      set_control(32'd5);
+      load_stalled_ports();
+      step(60);
+      ray = model.all_rays[model.all_rays.size() - 1 - round % CONTEXTS];
+      abort_write_in_stalls(32'd0, ray, 6, clear_delays[round], write_edge, hit_edge);
+      end_edge = check_held_ray(ray, write_edge, hit_edge);
+      if (ray.retire_reason == REASON_ABORTED && end_edge > hit_edge + HIT_TO_ABORT) released++;
+      if (ray.retire_reason == REASON_ABORTED && end_edge == hit_edge + HIT_TO_ABORT) direct++;
+      if (ray.retire_reason == REASON_EXHAUSTED) late++;
+      isect_block = 4'h0;
+      wait_quiet(5000);
+    end
+    model.note($sformatf("clear of abort_disable around a hit: %0d held rays ended by it, %0d at once, %0d exhausted",
+                         released, direct, late));
+    if (released == 0 || direct == 0 || late == 0) fail("the clear cases missed a side of the abort edge");
+    set_control(32'd1);
+    check_registers();
+
+    // Core reset alone in traffic while abort_disable is 1, which clears it
+    set_control(32'd5);
+    abort_core_reset(10);
+    abort_candidate_ray(2, ray);
+    expect_reason(ray, REASON_ABORTED, "hit below an offered entry after a core reset");
+
+    // Ring reset alone in traffic while abort_disable is 1, which keeps it
+    set_control(32'd5);
+    abort_ring_reset(10);
+    abort_candidate_ray(3, ray);
+    expect_reason(ray, REASON_EXHAUSTED, "hit below an offered entry after a ring reset");
+    set_control(32'd1);
+    abort_candidate_ray(4, ray);
+    expect_reason(ray, REASON_ABORTED, "hit below an offered entry after the bit was cleared");
+    check_registers();
+  endtask
+
+  // Core reset around the last byte of a read that follows another read, in steps of 2.5 ns
+  // The first read leaves the acknowledge toggle at 1, so the ring logic must wait for the core's own answer to
+  // the second read and never take the first one's for it. The second read returns CONFIG or an error.
+  task automatic test_answer_reset();
+    logic [31:0] value;
+    bit error;
+    int bytes;
+    int errors_seen;
+    errors_seen = 0;
+    core_reset_pulse(8, 0);
+    for (int offset = 0; offset < 13; offset++) begin
+      ring_expect(REG_ID, ID_VALUE);
+      fork
+        begin
+          ring_access(0, REG_CONFIG, 32'd0, value, error, 2);
+          if (error) errors_seen++;
+          if (!error && value !== model.config_value()) begin
+            fail($sformatf("CONFIG reads %h with a core reset %0.1f ns after its last byte", value, offset * 2.5));
+          end
+        end
+        begin
+          bytes = 0;
+          while (bytes < 6) begin
+            ring_step();
+            if (ring_in_valid === 1'b1) bytes++;
+          end
+          #(offset * 2.5);
+          core_reset_pulse(8, 0);
+        end
+      join
+    end
+    model.note($sformatf("core resets from 0 to 30 ns after the last byte of a read: %0d of 13 answered with an error",
+                         errors_seen));
+    if (errors_seen == 0) fail("no read met its core reset");
+    ring_expect(REG_ID, ID_VALUE);
+  endtask
+
   // Test selection
   initial begin
     test_name = "workload";
@@ -2598,6 +3002,7 @@
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
       "arbitration": test_arbitration();
+      "abort_disable": test_abort_disable();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet(20000);
@@ -2607,6 +3012,12 @@
     if (test_name == "core_reset") test_stall_core_reset();
     if (test_name == "ring_reset") test_stall_ring_reset();
 
+    // Run the abort disable cases in the register run too, because the run list holds at most twelve runs
+    if (test_name == "ring") test_abort_disable();
+
+    // Time a core reset against a ring read more finely than the core reset run does
+    if (test_name == "core_reset") test_answer_reset();
+
     finish_test();
   end
 
diff -ru a/tb/tests.list b/tb/tests.list
--- a/tb/tests.list	2026-12-23 05:19:34.385616318 +0000
+++ b/tb/tests.list	2026-12-23 05:31:31.383594697 +0000
@@ -10,3 +10,4 @@
 +test=backpressure +seed=10
 +test=hits +seed=11 +verilator+rand+reset+2 +verilator+seed+3
 +test=arbitration +seed=12
++test=abort_disable +seed=13
