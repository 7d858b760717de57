diff -ruN a/tb/mts_tb.sv b/tb/mts_tb.sv
--- a/tb/mts_tb.sv
+++ b/tb/mts_tb.sv
@@ -235,6 +235,11 @@
   int test_low_edges;
   bit ring_live;
 
+  // Clock stops for scan shift
+  bit core_clock_stop = 1'b0;
+  bit ring_clock_stop = 1'b0;
+  bit test_clock_stop = 1'b0;
+
   // Clocks
   initial begin
     real period;
@@ -247,6 +252,7 @@
     clk_core = 0;
     forever begin
       #(core_period - core_high);
+      wait (!core_clock_stop);
       clk_core = 1;
       #(core_high);
       clk_core = 0;
@@ -257,6 +263,7 @@
     clk_ring = 0;
     #3.7;
     forever begin
+      wait (!ring_clock_stop);
       clk_ring = 1;
       #(RING_PERIOD / 2.0);
       clk_ring = 0;
@@ -268,6 +275,7 @@
     clk_test = 0;
     #0.4;
     forever begin
+      wait (!test_clock_stop);
       clk_test = 1;
       #(TEST_PERIOD / 2.0);
       clk_test = 0;
@@ -637,6 +645,148 @@
     end
   endfunction
 
+  // Exact entry distance of a candidate, as the largest key not above it
+  // Each slab distance inv x (s - o + q x 2^(scale - 127)) is held exactly as a wide integer count of 2^-283. The
+  // terms in the parentheses are whole counts of 2^-141 below 2^279, and the inverse adds its 16-bit significand
+  // and a shift of at most 255, so every product stays below 2^551.
+  localparam int EXACT_W = 640;
+  logic [31:0] key_limit[int];
+  int limits_checked;
+
+  function automatic logic signed [EXACT_W-1:0] exact_fixed(rf24_t x);
+    logic signed [EXACT_W-1:0] value;
+    if (x[22:15] == 8'd0) return '0;
+    value = EXACT_W'({1'b1, x[14:0]}) << (int'(x[22:15]) - 1);
+    return x[23] ? -value : value;
+  endfunction
+
+  function automatic logic [31:0] exact_key_limit(logic [71:0] origin, logic [71:0] inverse, logic [71:0] sub_origin,
+                                                  logic [7:0] scale, logic [55:0] box);
+    logic signed [EXACT_W-1:0] best;
+    logic signed [EXACT_W-1:0] sum;
+    logic signed [EXACT_W-1:0] slab;
+    logic [EXACT_W-1:0] magnitude;
+    rf24_t inverse_axis;
+    int q;
+    int top;
+    best = '0;
+    for (int a = 0; a < 3; a++) begin
+      inverse_axis = inverse[24*a +: 24];
+      if (inverse_axis[22:15] == 8'd0) continue;
+      q = inverse_axis[23] ? int'(box[32 + 8*a +: 8]) + 1 : int'(box[8 + 8*a +: 8]);
+      sum = exact_fixed(sub_origin[24*a +: 24]) - exact_fixed(origin[24*a +: 24]) +
+            (EXACT_W'(q) << (int'(scale) + 14));
+      slab = (sum * EXACT_W'({1'b1, inverse_axis[14:0]})) <<< inverse_axis[22:15];
+      if (inverse_axis[23]) slab = -slab;
+      if (slab > best) best = slab;
+    end
+
+    // Cut the largest distance down to a key, whose biased exponent is the top bit less 156
+    if (best <= 0) return 32'd0;
+    magnitude = best;
+    top = EXACT_W - 1;
+    while (!magnitude[top]) top--;
+    if (top - 156 > 255) return {1'b0, RF24_MAX[22:0], 8'h00};
+    if (top - 156 < 1) return 32'd0;
+    magnitude = magnitude >> (top - 15);
+    return {1'b0, 8'(top - 156), magnitude[14:0], 8'h00};
+  endfunction
+
+  // Check the model's key of every candidate of a beat against its exact entry distance
+  // The limit of each candidate that becomes an entry is kept for the check of its dispatched key.
+  function automatic void check_key_limits(logic [255:0] data);
+    mts_ray ray;
+    int slot;
+    int index;
+    logic [55:0] box;
+    logic [31:0] key;
+    logic [31:0] limit;
+    slot = int'(data[5:0]);
+    if (model.in_ray) ray = model.beat_ray;
+    else if (model.slot_state[slot] == SLOT_FILLING && model.slot_epoch[slot] == int'(data[7:6])) begin
+      ray = model.slot_ray[slot];
+    end else ray = null;
+    if (ray == null) return;
+    index = ray.count;
+    for (int b = 0; b < 2; b++) begin
+      if (data[8 + b]) begin
+        box = data[120 + 56*b +: 56];
+        key = entry_key(ray.origin, ray.inverse, data[119:48], data[39:32], box);
+        limit = exact_key_limit(ray.origin, ray.inverse, data[119:48], data[39:32], box);
+        limits_checked++;
+        if (key > limit) begin
+          fail($sformatf("slot %0d box %0d: key %h above the exact entry distance, whose key is at most %h", ray.slot,
+                         b, key, limit));
+        end
+        if (key <= ray.tmax && index < RAY_ENTRIES) begin
+          key_limit[ray.id * RAY_ENTRIES + index] = limit;
+          index++;
+        end
+      end
+    end
+  endfunction
+
+  function automatic void check_dispatched_limit(int port, logic [95:0] data);
+    mts_ray ray;
+    int index;
+    ray = model.find(int'(data[5:0]), int'(data[7:6]));
+    index = int'(data[12:8]);
+    if (ray == null || !key_limit.exists(ray.id * RAY_ENTRIES + index)) return;
+    if (data[47:16] > key_limit[ray.id * RAY_ENTRIES + index]) begin
+      fail($sformatf("port %0d slot %0d index %0d: key %h above the exact entry distance, whose key is at most %h",
+                     port, ray.slot, index, data[47:16], key_limit[ray.id * RAY_ENTRIES + index]));
+    end
+  endfunction
+
+  // Queue one ray of one candidate on the x axis, with y giving 1 when asked and z giving 0
+  // A y slab distance of 1 shows whether the x axis drops out of the maximum or wrongly stays in it.
+  function automatic void push_range_ray(int slot, int epoch, rf24_t origin, rf24_t inverse, rf24_t sub_origin,
+                                         int scale, int qmin, int qmax, bit y_one);
+    logic [71:0] origins;
+    logic [71:0] inverses;
+    logic [71:0] sub_origins;
+    logic [55:0] box;
+    int setup_number;
+    origins = {24'h3F8000, y_one ? 24'h000000 : 24'h3F8000, origin};
+    inverses = {24'h000000, y_one ? 24'h3F8000 : 24'h000000, inverse};
+    sub_origins = {24'h3F8000, 24'h3F8000, sub_origin};
+    box = make_box(8'(rng.next()), 8'(qmin), 8'd0, 8'd0, 8'(qmax), 8'd0, 8'd0);
+    setup_number = push_setup(make_setup(slot, epoch, origins, inverses, 32'hFFFFFFFF));
+    push_beat(make_beat(slot, epoch, 1, 0, 16'(rng.next()), 8'(scale), sub_origins, box, 56'd0), 1, setup_number, 1);
+  endfunction
+
+  // Queue one ray whose subtriangle origins lie within a few units of the ray origin, or at the range's ends
+  // The differences s - o then fall below 2^-126 or past MAX, with both signs and both rounding directions.
+  function automatic rf24_t near_rf24(rf24_t x);
+    case (rng.range(0, 5))
+      0: return x ^ 24'(rng.range(1, 3));
+      1: return {~x[23], x[22:0]};
+      2: return {x[23], x[22:15] + 8'(rng.range(0, 2)) - 8'd1, 15'(rng.next())};
+      3: return {rng.chance(50), x[22:0]};
+      default: return corner_rf24();
+    endcase
+  endfunction
+
+  function automatic void push_near_ray(int slot, int epoch);
+    logic [71:0] origin;
+    logic [71:0] inverse;
+    logic [71:0] sub_origin;
+    logic [55:0] box[2];
+    int setup_number;
+    for (int a = 0; a < 3; a++) begin
+      origin[24*a +: 24] = corner_rf24();
+      if (rng.chance(40)) origin[24*a + 15 +: 8] = rng.chance(50) ? 8'(rng.range(1, 3)) : 8'(rng.range(253, 255));
+      inverse[24*a +: 24] = corner_rf24();
+    end
+    setup_number = push_setup(make_setup(slot, epoch, origin, inverse, 32'hFFFFFFFF));
+    for (int i = 0; i < 2; i++) begin
+      for (int a = 0; a < 3; a++) sub_origin[24*a +: 24] = near_rf24(origin[24*a +: 24]);
+      for (int b = 0; b < 2; b++) box[b] = 56'(rng.bits64());
+      push_beat(make_beat(slot, epoch, 1, 1, 16'(rng.next()), rng.chance(30) ? 8'(rng.range(0, 40)) : 8'(rng.next()),
+                          sub_origin, box[0], box[1]), i == 1, i == 0 ? setup_number : -1, i == 0);
+    end
+  endfunction
+
   function automatic int pick_size(int mode);
     if (mode == 0) return rng.chance(85) ? rng.range(1, 8) : rng.range(9, 32);
     if (mode == 1) return rng.chance(5) ? rng.range(33, 48) : rng.range(0, 32);
@@ -964,6 +1114,7 @@
       end
       for (int p = 0; p < PORTS; p++) begin
         if (isect_fire[p]) begin
+          check_dispatched_limit(p, isect_data[p]);
           model.dispatch(p, isect_data[p], ready_low_cycle);
           hold_candidate(p, isect_data[p]);
           if (window_open) context_dispatches[isect_data[p][14:13]]++;
@@ -1021,6 +1172,7 @@
         setups_transferred++;
       end
       if (cand_fire) begin
+        check_key_limits(cand_tdata);
         model.beat(cand_tdata, cand_tlast);
         beat_queue.pop_front();
         if (window_open) window_beats++;
@@ -1677,6 +1829,97 @@
       else push_far_ray(slot, epoch);
     end
     wait_quiet(20000);
+
+    // Entry distances at the ends of the range
+    test_ranges();
+  endtask
+
+  // Entry distances whose steps leave the RF24 range
+  // Each case takes one slot and reaches its rule on the x axis. Every key is judged against its exact entry distance
+  // as it enters and as it leaves.
+  task automatic test_ranges();
+    int slot[$];
+    int epoch[$];
+    int s;
+    int e;
+    mts_ray ray;
+    hit_one_in = 0;
+
+    // Take one slot for each case, waiting for free slots when all are busy
+    for (int c = 0; c < 25; c++) begin
+      if (!allocate(s, e)) begin
+        wait_quiet(5000);
+        void'(allocate(s, e));
+      end
+      slot.push_back(s);
+      epoch.push_back(e);
+    end
+
+    // Tiny s - o: -2^-127 rounded down, as in the first case, and the other signs and directions
+    model.note("range cases: s - o below 2^-126");
+    push_range_ray(slot[0], epoch[0], 24'h00C000, 24'h718000, 24'h008000, 1, 1, 1, 0);
+    push_range_ray(slot[1], epoch[1], 24'h00C000, 24'h718000, 24'h008000, 1, 3, 3, 0);
+    push_range_ray(slot[2], epoch[2], 24'h00C000, 24'hF18000, 24'h008000, 0, 0, 0, 0);
+    push_range_ray(slot[3], epoch[3], 24'h008000, 24'hF18000, 24'h00C000, 1, 0, 0, 0);
+    push_range_ray(slot[4], epoch[4], 24'h008000, 24'h718000, 24'h00C000, 1, 1, 1, 0);
+
+    // Tiny B: -2^-100 x 2^-127 and -2^-100 x 2^-32 with q = 256, and a positive one
+    model.note("range cases: B below 2^-126");
+    push_range_ray(slot[5], epoch[5], 24'h3F8000, 24'h8D8000, 24'h000000, 0, 0, 255, 0);
+    push_range_ray(slot[6], epoch[6], 24'h3F8000, 24'h8D8000, 24'h000000, 95, 0, 255, 0);
+    push_range_ray(slot[7], epoch[7], 24'h000000, 24'h0D8000, 24'h358000, 95, 255, 255, 0);
+
+    // Tiny A = -2^-100 x inv below 2^-127 and just under 2^-126, against C of each alignment, and a positive A
+    model.note("range cases: A below 2^-126");
+    push_range_ray(slot[8], epoch[8], 24'h0D8000, 24'h308000, 24'h000000, 37, 1, 1, 0);
+    push_range_ray(slot[9], epoch[9], 24'h0D8000, 24'h320000, 24'h000000, 34, 1, 1, 0);
+    push_range_ray(slot[10], epoch[10], 24'h0D8000, 24'h30C000, 24'h000000, 31, 1, 1, 0);
+    push_range_ray(slot[11], epoch[11], 24'h0D8000, 24'h308000, 24'h000000, 32, 1, 1, 0);
+    push_range_ray(slot[12], epoch[12], 24'h0D8000, 24'h308000, 24'h000000, 37, 0, 0, 0);
+    push_range_ray(slot[13], epoch[13], 24'h000000, 24'h308000, 24'h0D8000, 37, 1, 1, 0);
+
+    // s - o past MAX: -2 MAX rounded down, 2 MAX rounded up and down, and MAX plus 2^-126 both ways
+    // The last case subtracts -2^128 from itself, whose exact zero must not open the axis.
+    model.note("range cases: s - o past MAX");
+    push_range_ray(slot[14], epoch[14], 24'h7FFFFF, 24'h3A8000, 24'hFFFFFF, 255, 255, 255, 1);
+    push_range_ray(slot[15], epoch[15], 24'hFFFFFF, 24'hBA8000, 24'h7FFFFF, 255, 0, 0, 1);
+    push_range_ray(slot[16], epoch[16], 24'hFFFFFF, 24'h3A8000, 24'h7FFFFF, 255, 0, 0, 1);
+    push_range_ray(slot[17], epoch[17], 24'h7FFFFF, 24'h3A8000, 24'h808000, 255, 3, 3, 1);
+    push_range_ray(slot[18], epoch[18], 24'hFFFFFF, 24'hBA8000, 24'h008000, 255, 0, 0, 1);
+    push_range_ray(slot[19], epoch[19], 24'hFF8000, 24'h3F8000, 24'hFF8000, 200, 5, 5, 1);
+
+    // C below -MAX with q of 1 and 256, and A below -MAX, also by a rounding carry
+    model.note("range cases: A and C below -MAX");
+    push_range_ray(slot[20], epoch[20], 24'h7FFFFF, 24'hFFFFFF, 24'h000000, 255, 0, 0, 1);
+    push_range_ray(slot[21], epoch[21], 24'h7FFFFF, 24'hFFFFFF, 24'h000000, 255, 0, 255, 1);
+    push_range_ray(slot[22], epoch[22], 24'h3F8000, 24'hFF0000, 24'h000000, 255, 0, 0, 1);
+    push_range_ray(slot[23], epoch[23], 24'h7FFFFF, 24'h7FFFFF, 24'h000000, 255, 255, 255, 1);
+    push_range_ray(slot[24], epoch[24], 24'h7FFFFF, 24'h3F8001, 24'h000000, 255, 255, 255, 1);
+    wait_quiet(20000);
+
+    // The first case's exact entry distance is 2^-27
+    // Its ray has closed by now, so it is looked up among every ray of the run.
+    ray = null;
+    foreach (model.all_rays[i]) begin
+      if (model.all_rays[i].slot == slot[0] && model.all_rays[i].epoch == epoch[0]) ray = model.all_rays[i];
+    end
+    expect_all_dispatched(ray, "range case of 2^-27");
+    if (ray != null && (ray.count != 1 || ray.keys[0] > 32'h32000000)) begin
+      fail($sformatf("slot %0d: key %h for an exact entry distance of 2^-27, whose key is 32000000", slot[0],
+                     ray.keys[0]));
+    end
+
+    // Random rays around cancellation and the range's ends
+    model.note("range cases: random s near o");
+    for (int r = 0; r < 64; r++) begin
+      if (!allocate(s, e)) begin
+        wait_quiet(5000);
+        void'(allocate(s, e));
+      end
+      push_near_ray(s, e);
+    end
+    wait_quiet(20000);
+    model.note($sformatf("%0d candidates checked against their exact entry distance", limits_checked));
   endtask
 
   // Dispatch arbitration under changing back-pressure on the dispatch ports
@@ -2765,6 +3008,27 @@
     return end_edge;
   endfunction
 
+  // Whether a port offers an entry of the ray
+  function automatic bit on_port(mts_ray ray);
+    for (int p = 0; p < PORTS; p++) begin
+      if (isect_valid[p] === 1'b1 && isect_data[p][7:0] === {2'(ray.epoch), 6'(ray.slot)}) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Stalled ray of a round with none of its entries on a port
+  // A ray's retire waits until its offered entries have left, so a ray that holds a stalled port cannot retire while
+  // every port stalls. The round then takes the next of the stalled rays.
+  function automatic mts_ray stalled_ray_off_ports(int round);
+    mts_ray ray;
+    for (int r = 0; r < CONTEXTS; r++) begin
+      ray = model.all_rays[model.all_rays.size() - 1 - (round + r) % CONTEXTS];
+      if (!on_port(ray)) return ray;
+    end
+    fail("every stalled ray holds an entry on a port");
+    return ray;
+  endfunction
+
   // Abort disable: reads after each reset, held rays, and writes of the bit around a hit
   task automatic test_abort_disable();
     mts_ray ray;
@@ -2829,6 +3093,7 @@
       load_stalled_ports();
       step(60);
       ray = model.all_rays[model.all_rays.size() - 1 - round % CONTEXTS];
+      ray = stalled_ray_off_ports(round);
       abort_write_in_stalls(32'd4, ray, 6, 16 + round, write_edge, hit_edge);
       end_edge = check_held_ray(ray, write_edge, hit_edge);
       if (end_edge < 0 && ray.retire_reason == REASON_EXHAUSTED) kept++;
@@ -2852,6 +3117,7 @@
       load_stalled_ports();
       step(60);
       ray = model.all_rays[model.all_rays.size() - 1 - round % CONTEXTS];
+      ray = stalled_ray_off_ports(round);
       abort_write_in_stalls(32'd0, ray, 6, clear_delays[round], write_edge, hit_edge);
       end_edge = check_held_ray(ray, write_edge, hit_edge);
       if (ray.retire_reason == REASON_ABORTED && end_edge > hit_edge + HIT_TO_ABORT) released++;
@@ -2883,6 +3149,324 @@
     check_registers();
   endtask
 
+  // Queue one ray whose keys are the subtriangle origin's x plus the given integers, in index order
+  // With origin 0 and inverse direction 1, the origin's x is added exactly, so a key need not be an integer.
+  function automatic void push_base_ray(int slot, int epoch, rf24_t base, int steps[$], logic [31:0] tmax);
+    logic [55:0] box[2];
+    bit valid[2];
+    int setup_number;
+    int position;
+    bit first;
+    setup_number = push_setup(make_setup(slot, epoch, 72'd0, {3{24'h3F8000}}, tmax));
+    position = 0;
+    first = 1;
+    do begin
+      for (int b = 0; b < 2; b++) begin
+        valid[b] = position < steps.size();
+        box[b] = make_box(8'(rng.next()), valid[b] ? 8'(steps[position]) : 8'd0, 8'd0, 8'd0, 8'd255, 8'd255,
+                          8'd255);
+        if (valid[b]) position++;
+      end
+      push_beat(make_beat(slot, epoch, valid[0], valid[1], 16'(rng.next()), 8'd127, {48'd0, base}, box[0], box[1]),
+                position >= steps.size(), first ? setup_number : -1, first);
+      first = 0;
+    end while (position < steps.size());
+  endfunction
+
+  // Take a given slot with a given epoch, or with its next epoch for -1
+  function automatic int reserve_slot(int slot, int epoch);
+    if (epoch < 0) epoch = next_epoch[slot];
+    if (slot_busy[slot] || outstanding[pair_of(slot, epoch)] != 0) begin
+      fail($sformatf("slot %0d epoch %0d is not free for a directed case", slot, epoch));
+    end
+    slot_busy[slot] = 1;
+    next_epoch[slot] = (epoch + 1) % 4;
+    return epoch;
+  endfunction
+
+  // Wait until a set-up ray exists in the model
+  task automatic wait_ray(int slot, int epoch, output mts_ray ray);
+    int waited;
+    waited = 0;
+    ray = model.find(slot, epoch);
+    while (ray == null && waited < 2000) begin
+      step();
+      waited++;
+      ray = model.find(slot, epoch);
+    end
+    if (ray == null) fail($sformatf("slot %0d epoch %0d was never set up", slot, epoch));
+  endtask
+
+  // Wait until the ray's retire has transferred
+  task automatic wait_retired(mts_ray ray, int limit);
+    int waited;
+    waited = 0;
+    while (ray != null && ray.retire_cycle < 0 && waited < limit) begin
+      step();
+      waited++;
+    end
+    if (ray == null || ray.retire_cycle < 0) fail("ray did not retire");
+  endtask
+
+  // Retires that wait for entries of their ray still offered on a port that is not ready
+  task automatic test_retire_wait();
+    mts_ray ray;
+    mts_ray reuse;
+    int steps[$];
+    int keys[$];
+    int sorted[$];
+    int slot;
+    int epoch;
+    int first_retire;
+    int freed;
+    int expected[4];
+    stall_settings();
+    wait_quiet(5000);
+
+    // Slot 5 epoch 0 with five entries in three beats, index 4 nearest at 0x43634A00, every port held
+    void'(reserve_slot(5, 0));
+    isect_block = 4'hF;
+    steps = '{3, 4, 1, 2, 0};
+    push_base_ray(5, 0, 24'h43634A, steps, 32'hFFFFFFFF);
+    wait_first_offer(5, 0, ray);
+    step(3);
+    if (isect_valid !== 4'hF || isect_data[0][12:0] !== {5'd4, 2'd0, 6'd5} ||
+        isect_data[0][47:16] !== 32'h43634A00) begin
+      fail($sformatf("slot 5 offers on ports %b, port 0 data %h", isect_valid, isect_data[0][47:0]));
+    end
+
+    // Free ports 1 to 3 and hold port 0 for 600 cycles while traversal reuses the slot after each retire
+    isect_block = 4'h1;
+    model.note("slot 5 epoch 0 offers index 4 on port 0, held not ready for 600 cycles");
+    fork
+      begin
+        step(600);
+        if (ray.retire_cycle >= 0) begin
+          fail($sformatf("slot 5 epoch 0 retired at %0d while port 0 still offered its index 4", ray.retire_cycle));
+        end
+        freed = cycle + 1;
+        isect_block = 4'h0;
+      end
+      begin
+        wait_retired(ray, 3000);
+        first_retire = ray.retire_cycle;
+        for (int e = 1; e < 4; e++) begin
+          void'(reserve_slot(5, e));
+          distinct_keys(keys, 2, 1, 250);
+          void'(push_key_ray(5, e, keys, 32'h7F800000));
+          wait_ray(5, e, reuse);
+          wait_retired(reuse, 3000);
+        end
+        while (cycle < first_retire + 510) step();
+        void'(reserve_slot(5, 0));
+        distinct_keys(keys, 6, 1, 250);
+        void'(push_key_ray(5, 0, keys, 32'h7F800000));
+      end
+    join
+    wait_quiet(5000);
+    model.note($sformatf("slot 5 epoch 0: port 0 ready from %0d, index 4 left at %0d, retire at %0d", freed,
+                         ray.dispatch_cycle[4], first_retire));
+
+    // Aborted, overflowed and exhausted rays whose first entry waits on port 0
+    expected = '{REASON_ABORTED, REASON_OVERFLOWED, REASON_EXHAUSTED, REASON_EXHAUSTED};
+    foreach (expected[kind]) begin
+      slot = take_slot(epoch);
+      case (kind)
+        0: distinct_keys(keys, 32, 2, 250);
+        1: begin
+          keys.delete();
+          for (int i = 0; i < 40; i++) keys.push_back(rng.range(1, 250));
+        end
+        2: distinct_keys(keys, 6, 1, 250);
+        default: distinct_keys(keys, model.window_depth + 2, 1, 250);
+      endcase
+      isect_block = 4'h1;
+      void'(push_key_ray(slot, epoch, keys, 32'h7F800000));
+      wait_first_offer(slot, epoch, ray);
+      sorted = keys;
+      sorted.sort();
+      case (kind)
+        0: begin
+          step(2);
+          push_hit(0, slot, epoch, key_of(sorted[1]) - 32'd1);
+        end
+        2: push_hit(1, slot, epoch, key_of(sorted[0]));
+        3: push_hit(2, slot, epoch, key_of(sorted[model.window_depth - 1]));
+        default: ;
+      endcase
+      step(60);
+      if (ray.retire_cycle >= 0 || !on_port(ray)) begin
+        fail($sformatf("slot %0d retired at %0d, its entry on port 0 %0s", slot, ray.retire_cycle,
+                       on_port(ray) ? "still offered" : "gone"));
+      end
+      isect_block = 4'h0;
+      wait_quiet(3000);
+      expect_reason(ray, expected[kind], $sformatf("retire behind port 0, case %0d", kind));
+      model.note($sformatf("slot %0d with reason %0d: last dispatch at %0d, retire at %0d", slot, ray.retire_reason,
+                           ray.last_dispatch, ray.retire_cycle));
+    end
+  endtask
+
+  // Early retires of rays whose context still holds an earlier retire while retire_ready is low
+  task automatic test_abort_wait();
+    int short_slots[4];
+    int short_sizes[4];
+    int short_epochs[4];
+    mts_ray shorts[4];
+    mts_ray ray;
+    int keys[$];
+    int sorted[$];
+    int slot;
+    int epoch;
+    int held;
+    bit holding;
+    int pool[$];
+    stall_settings();
+    wait_quiet(5000);
+    short_slots = '{38, 37, 22, 6};
+    short_sizes = '{3, 1, 2, 1};
+    held = 0;
+    for (int round = 0; round < 10; round++) begin
+      set_control(round < 8 ? 32'd1 : 32'd5);
+      retire_block = 1;
+
+      // Four short rays, one in each context, whose retires wait
+      for (int r = 0; r < CONTEXTS; r++) begin
+        if (round == 0) begin
+          short_epochs[r] = reserve_slot(short_slots[r], -1);
+        end else begin
+          short_slots[r] = take_slot(short_epochs[r]);
+        end
+        distinct_keys(keys, (round == 0 || r < 2) ? short_sizes[r] : rng.range(1, 3), 1, 250);
+        void'(push_key_ray(short_slots[r], short_epochs[r], keys, 32'h7F800000));
+      end
+      foreach (shorts[r]) begin
+        wait_ray(short_slots[r], short_epochs[r], shorts[r]);
+        while (shorts[r] != null && shorts[r].dispatch_total < shorts[r].count) step();
+      end
+      step(10);
+
+      // A ray of 32 entries in context 0, with a hit at its nearest key once three entries are offered
+      if (round == 0) begin
+        slot = 40;
+        epoch = reserve_slot(40, 0);
+        pool.delete();
+        for (int k = 134; k <= 250; k++) pool.push_back(k);
+        shuffle(pool);
+        keys.delete();
+        for (int i = 0; i < 32; i++) keys.push_back(i == 12 ? 129 : i == 24 ? 131 : i == 25 ? 133 : pool[i]);
+      end else begin
+        slot = take_slot(epoch);
+        distinct_keys(keys, 32, 2, 250);
+      end
+      void'(push_key_ray(slot, epoch, keys, 32'hFFFFFFFF));
+      wait_first_offer(slot, epoch, ray);
+      sorted = keys;
+      sorted.sort();
+      step(2 + round % 3);
+      push_hit(round % PORTS, slot, epoch, key_of(sorted[0]) - 32'(round % 2));
+      holding = 0;
+      foreach (shorts[r]) begin
+        if (shorts[r].context_number == 0 && shorts[r].retire_cycle < 0 &&
+            !(retire_valid === 1'b1 && retire_data[7:0] === {2'(shorts[r].epoch), 6'(shorts[r].slot)})) begin
+          holding = 1;
+        end
+      end
+      if (holding) held++;
+      step(20);
+      retire_block = 0;
+      wait_quiet(3000);
+      if (ray.context_number != 0) fail($sformatf("slot %0d was sorted by context %0d", slot, ray.context_number));
+      expect_reason(ray, round < 8 ? REASON_ABORTED : REASON_EXHAUSTED,
+                    $sformatf("hit below an offered entry with the retire register held, round %0d", round));
+      model.note($sformatf("slot %0d, hit with context 0's retire register %0s: reason %0d", slot,
+                           holding ? "held" : "free", ray.retire_reason));
+    end
+    set_control(32'd1);
+    model.note($sformatf("%0d of 10 rays met context 0's retire register held by an earlier ray", held));
+    if (held < 8) fail("the retire wait cases lost context 0's held retire register");
+  endtask
+
+  // Hits for rays that have finished sorting and wait for their retire
+  // The retire port is held, so the first ray's retire waits there and the rays behind it dispatch their only entry
+  // and finish sorting, in the emit part or in the retire register. A hit for each of them after its entry has left
+  // counts as ignored. A ray whose entry is still held behind them loses it to a hit, which counts as taken, and then
+  // waits in its window with nothing left, so a second hit for it counts as ignored too.
+  task automatic test_finished_hits();
+    mts_ray rays[5];
+    int slots[5];
+    int epochs[5];
+    int keys[$];
+    int sent;
+    int finished;
+    int held;
+    logic [31:0] hits_before;
+    logic [31:0] ignored_before;
+    logic [31:0] hits_after;
+    logic [31:0] value;
+    stall_settings();
+    wait_quiet(5000);
+    set_control(32'd1);
+    retire_block = 1;
+
+    // Five rays of one candidate each, each sent once the entry of the one before has left or 300 cycles on
+    for (int r = 0; r < 5; r++) begin
+      slots[r] = take_slot(epochs[r]);
+      distinct_keys(keys, 1, 1, 250);
+      void'(push_key_ray(slots[r], epochs[r], keys, 32'hFFFFFFFF));
+      wait_ray(slots[r], epochs[r], rays[r]);
+      sent = cycle;
+      while (rays[r].dispatch_total < 1 && cycle < sent + 300) step();
+    end
+    step(20);
+    finished = 0;
+    held = -1;
+    for (int r = 0; r < 5; r++) begin
+      if (rays[r].dispatch_total == 1) finished++;
+      else if (held < 0) held = r;
+      model.note($sformatf("ray %0d slot %0d epoch %0d: %0s", r, slots[r], epochs[r],
+                           rays[r].dispatch_total == 1 ? $sformatf("entry left at %0d", rays[r].dispatch_cycle[0]) :
+                           "entry held"));
+    end
+    if (finished < 3 || held < 0) fail($sformatf("%0d of five rays dispatched their entry", finished));
+
+    // One hit at distance 0 for each ray whose entry has left, one every two cycles on rotating ports
+    ring_read(REG_HITS, hits_before);
+    ring_read(REG_HITS_IGNORED, ignored_before);
+    for (int r = 0; r < 5; r++) begin
+      if (rays[r].dispatch_total != 1) continue;
+      while (cycle < rays[r].dispatch_cycle[0] + 5) step();
+      push_hit(r % PORTS, slots[r], epochs[r], 32'd0);
+      step(2);
+    end
+    step(20);
+    ring_read(REG_HITS, hits_after);
+    ring_read(REG_HITS_IGNORED, value);
+    if (hits_after != hits_before || value != ignored_before + 32'(finished)) begin
+      fail($sformatf("%0d hits for rays that have finished sorting: HITS +%0d, HITS_IGNORED +%0d", finished,
+                     hits_after - hits_before, value - ignored_before));
+    end
+    model.note($sformatf("%0d hits for rays waiting for their retire: HITS +%0d, HITS_IGNORED +%0d", finished,
+                         hits_after - hits_before, value - ignored_before));
+
+    // A hit that drops the held ray's entry, and a second one once the ray has nothing left
+    hits_before = hits_after;
+    ignored_before = value;
+    push_hit(1, slots[held], epochs[held], 32'd0);
+    step(10);
+    push_hit(2, slots[held], epochs[held], 32'd0);
+    step(20);
+    ring_read(REG_HITS, hits_after);
+    ring_read(REG_HITS_IGNORED, value);
+    if (hits_after != hits_before + 32'd1 || value != ignored_before + 32'd1) begin
+      fail($sformatf("a hit that drops ray %0d's held entry and a second one: HITS +%0d, HITS_IGNORED +%0d, expected 1 and 1",
+                     held, hits_after - hits_before, value - ignored_before));
+    end
+    retire_block = 0;
+    wait_quiet(5000);
+    check_registers();
+  endtask
+
   // Core reset around the last byte of a read that follows another read, in steps of 2.5 ns
   // The first read leaves the acknowledge toggle at 1, so the ring logic must wait for the core's own answer to
   // the second read and never take the first one's for it. The second read returns CONFIG or an error.
@@ -2920,6 +3504,144 @@
     ring_expect(REG_ID, ID_VALUE);
   endtask
 
+  // Scan shift entered from traffic, then both resets
+  // The design's assertions stay on throughout: they must hold themselves off from shift until the resets have acted.
+  int sweep_slots[5] = '{44, 61, 5, 14, 54};
+
+  task automatic shift_entry(int traffic_cycles, int rounds, int ray_size = 0);
+    int running;
+    int slot;
+    int epoch;
+    int keys[$];
+
+    // Run traffic with random valid and ready, or send five rays of ray_size entries in fixed slots with every port
+    // ready
+    if (ray_size > 0) begin
+      stall_settings();
+      for (int r = 0; r < 5; r++) begin
+        slot = sweep_slots[r];
+        epoch = reserve_slot(slot, -1);
+        distinct_keys(keys, ray_size, 1, 250);
+        void'(push_key_ray(slot, epoch, keys, 32'hFFFFFFFF));
+      end
+    end else begin
+      cand_valid_percent = rng.range(80, 100);
+      setup_valid_percent = rng.range(80, 100);
+      retire_ready_percent = rng.range(60, 100);
+      isect_ready_percent = rng.range(60, 100);
+      hit_one_in = 3;
+      hit_delay_low = 1;
+      hit_delay_high = 40;
+      hit_spread = 32'h00400000;
+      hit_below_percent = 30;
+      feed_style = 0;
+      feed_size_mode = 0;
+      feed_lookahead = 24;
+      feed_rays = 1000000;
+    end
+    step(traffic_cycles);
+
+    // Stop every clock low after this cycle
+    core_clock_stop = 1;
+    ring_clock_stop = 1;
+    test_clock_stop = 1;
+    wait (clk_core === 1'b0 && clk_ring === 1'b0 && clk_test === 1'b0);
+    #(1.0);
+
+    // Enter shift
+    test_mode = 1;
+    #(1.0);
+    scan_en = 1;
+    #(1.0);
+    if (scan_phase !== 2'd0) fail($sformatf("scan_phase %0d on entering shift", scan_phase));
+    model.note($sformatf("shift entered after %0d cycles of traffic, %0d rounds", traffic_cycles, rounds));
+
+    // Shift whole rounds with random scan_in
+    test_clock_stop = 0;
+    for (int e = 1; e <= 4 * rounds; e++) begin
+      @(posedge clk_test);
+      if (e == 4 * rounds) test_clock_stop = 1;
+      @(negedge clk_test);
+      if (scan_phase !== 2'(e % 4)) fail($sformatf("scan_phase %0d after test clock edge %0d", scan_phase, e));
+      if (e % 4 == 0) scan_in = 16'(rng.next());
+    end
+    #(1.0);
+
+    // Leave shift with every clock stopped
+    scan_en = 0;
+    #(1.0);
+    test_mode = 0;
+    #(1.0);
+
+    // Drop what the senders and intersectors still hold
+    core_live = 0;
+    ring_live = 0;
+    flush_senders();
+    feed_rays = 0;
+    for (int p = 0; p < PORTS; p++) begin
+      if (hit_valid[p] && hit_on_port[p].pair >= 0) outstanding[hit_on_port[p].pair]--;
+    end
+    hit_valid = 4'd0;
+    foreach (hit_queue[i]) begin
+      if (hit_queue[i].pair >= 0) outstanding[hit_queue[i].pair]--;
+    end
+    hit_queue.delete();
+
+    // Start the clocks and put both domains in reset at the same moment, or after up to 40 core cycles that run
+    // on what shift left
+    running = rng.range(0, 1) == 1 ? rng.range(1, 40) : 0;
+    if (running > 0) begin
+      core_clock_stop = 0;
+      ring_clock_stop = 0;
+      test_clock_stop = 0;
+      step(running);
+    end
+    rst_core_n = 0;
+    rst_ring_n = 0;
+    core_clock_stop = 0;
+    ring_clock_stop = 0;
+    test_clock_stop = 0;
+    #(RING_PERIOD * 10);
+    @(ring_edge_done);
+    #(RING_SKEW);
+    rst_ring_n = 1;
+    step(3);
+    #(CORE_SKEW / 2.0);
+    rst_core_n = 1;
+    check_release = 1;
+    seen_cand_ready = 0;
+    seen_setup_ready = 0;
+    step(10);
+    ring_expect(REG_ID, ID_VALUE);
+    ring_expect(REG_CONTROL, 32'd1);
+    ring_expect(REG_STATUS, 32'd0);
+  endtask
+
+  // Shift entries, each checked by the traffic that follows it
+  // Random entries shift 2 or 3 rounds, or 1 to 60. Assertions judged as soon as scan_en falls stopped on about one
+  // in 20 entries of 2 or 3 rounds and one in 400 of 1 to 60, so a sweep follows: five rays of four entries in
+  // slots 44, 61, 5, 14 and 54 with every port ready, stopped 10 to 39 cycles after they are sent and shifted two
+  // rounds. Such assertions stopped at 21 cycles in each of six seeds; with random slots, only in some seeds.
+  task automatic test_shift_entry();
+    int entries;
+    entries = 16;
+    void'($value$plusargs("shift_entries=%d", entries));
+    for (int i = 0; i < entries; i++) begin
+      shift_entry(rng.range(60, 600), rng.chance(50) ? rng.range(2, 3) : rng.range(1, 60));
+    end
+    for (int k = 10; k < 40; k++) shift_entry(k, 2, 4);
+
+    // Run traffic and check it against the model
+    feed_rays = 30;
+    while (feed_rays > 0) step(100);
+    wait_quiet(20000);
+    check_registers();
+    cand_valid_percent = 100;
+    setup_valid_percent = 100;
+    retire_ready_percent = 100;
+    isect_ready_percent = 100;
+  endtask
+
   // Test selection
   initial begin
     test_name = "workload";
@@ -2996,13 +3718,18 @@
       "multipass": test_multipass();
       "backpressure": test_backpressure();
       "lanes": test_lanes();
+      "ranges": test_ranges();
       "errors": test_errors();
       "hits": test_hits();
+      "retire_wait": test_retire_wait();
+      "abort_wait": test_abort_wait();
+      "finished_hits": test_finished_hits();
       "ring": test_ring();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
       "arbitration": test_arbitration();
       "abort_disable": test_abort_disable();
+      "shift_entry": test_shift_entry();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet(20000);
@@ -3012,12 +3739,22 @@
     if (test_name == "core_reset") test_stall_core_reset();
     if (test_name == "ring_reset") test_stall_ring_reset();
 
+    // Run the retire wait cases in the hit runs, because the run list is full
+    if (test_name == "hits") begin
+      test_retire_wait();
+      test_abort_wait();
+      test_finished_hits();
+    end
+
     // Run the abort disable cases in the register run too, because the run list holds at most twelve runs
     if (test_name == "ring") test_abort_disable();
 
     // Time a core reset against a ring read more finely than the core reset run does
     if (test_name == "core_reset") test_answer_reset();
 
+    // Enter scan shift from traffic in the core reset run too, because the run list holds at most twelve runs
+    if (test_name == "core_reset") test_shift_entry();
+
     finish_test();
   end
 
diff -ruN a/tb/tests.list b/tb/tests.list
--- a/tb/tests.list
+++ b/tb/tests.list
@@ -11,3 +11,8 @@
 +test=hits +seed=11 +verilator+rand+reset+2 +verilator+seed+3
 +test=arbitration +seed=12
 +test=abort_disable +seed=13
++test=shift_entry +seed=14
++test=retire_wait +seed=15
++test=abort_wait +seed=16
++test=ranges +seed=17
++test=finished_hits +seed=18
