diff -ruN a/rtl/mts_context.sv b/rtl/mts_context.sv
--- a/rtl/mts_context.sv
+++ b/rtl/mts_context.sv
@@ -83,6 +83,7 @@
   logic [EPOCH_W-1:0]        emit_epoch;
   logic [COUNT_W-1:0]        emit_count;
   logic                      emit_overflow;
+  logic                      emit_aborted;
   logic                      emit_final;
   logic                      emit_same;
   logic                      emit_any;
@@ -97,14 +98,17 @@
   assign window_hold = reading | done;
   assign emit_hold = emit_final | emit_any;
 
-  // Match hits against each part's ray
+  // Match hits against each part's ray while it is still sorting
+  // The window takes hits while it reads, holds entries or has evicted in the pass, and the emit part
+  // while its buffer holds entries. A ray that has finished sorting and waits for its retire takes none.
   logic [PORTS-1:0] window_match;
   logic [PORTS-1:0] emit_match;
+  logic             window_sorting;
 
   always_comb begin
     for (int p = 0; p < PORTS; p++) begin
-      window_match[p] = hit_valid[p] & window_hold & (hit_slot[p] == window_slot) & (hit_epoch[p] == window_epoch);
-      emit_match[p] = hit_valid[p] & emit_hold & (hit_slot[p] == emit_slot) & (hit_epoch[p] == emit_epoch);
+      window_match[p] = hit_valid[p] & window_sorting & (hit_slot[p] == window_slot) & (hit_epoch[p] == window_epoch);
+      emit_match[p] = hit_valid[p] & emit_any & (hit_slot[p] == emit_slot) & (hit_epoch[p] == emit_epoch);
     end
   end
 
@@ -194,6 +198,7 @@
 
   assign window_survive = window_valid & ~window_kill;
   assign window_any = |window_valid;
+  assign window_sorting = reading | (done & (window_any | evicted));
 
   // Decode entry masks
   logic [ENTRIES-1:0] granted_mask;
@@ -245,7 +250,9 @@
   logic retire_open;
   logic emit_has_window;
   logic hit_below_threshold;
+  logic abort_hit;
   logic abort;
+  logic abort_move;
   logic direct_retire;
   logic hand_over;
   logic move;
@@ -263,13 +270,17 @@
   // The disable bit gates threshold_valid where the abort reads it, never the compare, which is on the
   // one-cycle hit path. threshold_valid's own next state stays ungated, so a held ray can abort once the bit clears.
   assign hit_below_threshold = threshold_valid & ~abort_disable & (window_hit < {1'b0, threshold_key});
-  assign abort = hit_below_threshold & ~emit_has_window & retire_open & (reading | (done & evicted));
+  assign abort_hit = hit_below_threshold & ~emit_has_window & (reading | (done & evicted));
+  // An abort while the retire register is busy moves the ray to the emit part, which is always free then and
+  // sends the aborted retire once the register empties. Otherwise the pass would go on and lose the abort.
+  assign abort = abort_hit & retire_open;
+  assign abort_move = abort_hit & ~retire_open;
   assign direct_retire = done & ~evicted & ~window_any & ~emit_has_window & retire_open;
   assign hand_over = done & ~evicted & ~window_any & emit_has_window;
   assign move_final = done & ~evicted & ~direct_retire & ~hand_over & emit_free;
-  assign move_more = done & evicted & ~abort & window_any & emit_free;
-  assign move = move_final | move_more;
-  assign next_pass = move_more | (done & evicted & ~abort & ~window_any);
+  assign move_more = done & evicted & ~abort_hit & window_any & emit_free;
+  assign move = move_final | move_more | abort_move;
+  assign next_pass = move_more | (done & evicted & ~abort_hit & ~window_any);
   assign window_retire = abort | direct_retire;
   assign window_leave = direct_retire | hand_over | move_final;
 
@@ -301,7 +312,7 @@
           end
         end
         WINDOW_READ: begin
-          if (abort) begin
+          if (abort_hit) begin
             state <= pass_end ? WINDOW_IDLE : WINDOW_FLUSH;
             want <= '0;
           end else begin
@@ -315,7 +326,7 @@
           if (take_valid) begin
             state <= (take_count == '0) ? WINDOW_DONE : WINDOW_READ;
             want <= mask_below(take_count);
-          end else if (abort | window_leave) begin
+          end else if (abort_hit | window_leave) begin
             state <= WINDOW_IDLE;
           end else if (next_pass) begin
             state <= WINDOW_READ;
@@ -436,7 +447,7 @@
       emit_same <= 1'b0;
     end else begin
       if (move) begin
-        emit_final <= move_final;
+        emit_final <= move_final | abort_move;
         emit_same <= 1'b1;
       end else if (hand_over) begin
         emit_final <= 1'b1;
@@ -455,6 +466,7 @@
       emit_epoch <= window_epoch;
       emit_count <= window_count;
       emit_overflow <= window_overflow;
+      emit_aborted <= abort_move;
     end
   end
 
@@ -470,7 +482,13 @@
     end else begin
       window_reason = REASON_EXHAUSTED;
     end
-    emit_reason = emit_overflow ? REASON_OVERFLOWED : REASON_EXHAUSTED;
+    if (emit_overflow) begin
+      emit_reason = REASON_OVERFLOWED;
+    end else if (emit_aborted) begin
+      emit_reason = REASON_ABORTED;
+    end else begin
+      emit_reason = REASON_EXHAUSTED;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -496,10 +514,21 @@
   assign busy = window_hold | emit_hold | ret_valid;
 
   // Check the handshakes
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~take_valid | (state == WINDOW_IDLE) | window_leave);
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) (granted_mask & ~want) == '0);
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~emit_accept | emit_valid);
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~ret_accept | ret_valid);
-  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(move & emit_any));
+  // Shift leaves every register in an arbitrary state, so the checks wait from shift until the core reset has acted.
+  logic shift_unreset;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      shift_unreset <= 1'b1;
+    end else if (rst) begin
+      shift_unreset <= 1'b0;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shift_unreset !== 1'b0) ~take_valid | (state == WINDOW_IDLE) | window_leave);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shift_unreset !== 1'b0) (granted_mask & ~want) == '0);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shift_unreset !== 1'b0) ~emit_accept | emit_valid);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shift_unreset !== 1'b0) ~ret_accept | ret_valid);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0 || shift_unreset !== 1'b0) ~(move & emit_any));
 
 endmodule
diff -ruN a/rtl/mts_lane.sv b/rtl/mts_lane.sv
--- a/rtl/mts_lane.sv
+++ b/rtl/mts_lane.sv
@@ -18,6 +18,7 @@
   input  logic [2:0][31:0]    product,
   input  logic [2:0]          product_negative,
   input  logic [2:0]          product_zero,
+  input  logic [2:0]          product_open,
   input  logic [23:0]         limit,
 
   output logic                out_valid,
@@ -166,6 +167,7 @@
     end
 
     // Stage 2: round C down
+    // A C below -MAX stays at -MAX rather than opening the axis, because A + C is then at most 0.
     mts_rf_round #(
       .WIDTH (24)
     ) u_step_round (
@@ -174,7 +176,8 @@
       .zero      (step_zero_q[a]),
       .exponent  (step_exponent_q[a]),
       .magnitude (step_magnitude_q[a]),
-      .result    (step[a])
+      .result    (step[a]),
+      .overflow  ()
     );
 
     always_ff @(posedge stage_clk[2]) begin
@@ -220,6 +223,7 @@
       .product_distance (product_distance_q[a]),
       .addend_aligned   (addend_aligned_q[a]),
       .addend_negative  (addend_negative_q[a]),
+      .product_open     (product_open[a]),
       .positive         (sum_positive[a]),
       .magnitude        (sum_magnitude[a])
     );
@@ -240,7 +244,8 @@
       .zero      (~sum_positive_q[a]),
       .exponent  (frame_exponent4_q[a]),
       .magnitude (sum_magnitude_q[a]),
-      .result    (slab[a])
+      .result    (slab[a]),
+      .overflow  ()
     );
 
     assign below[a] = (limit[23] == 1'b1) | (slab[a][22:0] <= limit[22:0]);
diff -ruN a/rtl/mts_ray_ctrl.sv b/rtl/mts_ray_ctrl.sv
--- a/rtl/mts_ray_ctrl.sv
+++ b/rtl/mts_ray_ctrl.sv
@@ -33,6 +33,8 @@
   input  logic [CONTEXTS-1:0]            ret_valid,
   input  logic [CONTEXTS-1:0][15:0]      ret_data,
   output logic [CONTEXTS-1:0]            ret_accept,
+  input  logic [PORTS-1:0]               offer_valid,
+  input  logic [PORTS-1:0][SLOT_W+EPOCH_W-1:0] offer_ray,
   output logic                           ev_setup,
   output logic                           ev_setup_dropped,
   output logic [2:0]                     ev_retired,
@@ -223,6 +225,22 @@
     .write_mask (state_write_mask)
   );
 
+  // Hold back each retire while a dispatch port still offers an entry of its ray
+  // The compare reads only registers, so a retire leaves two edges after the last such transfer at the earliest.
+  logic [CONTEXTS-1:0] ret_offered;
+  logic [CONTEXTS-1:0] ret_clear;
+
+  always_comb begin
+    for (int c = 0; c < CONTEXTS; c++) begin
+      ret_offered[c] = 1'b0;
+      for (int p = 0; p < PORTS; p++) begin
+        ret_offered[c] = ret_offered[c] | (offer_valid[p] & (offer_ray[p] == ret_data[c][SLOT_W+EPOCH_W-1:0]));
+      end
+    end
+  end
+
+  assign ret_clear = ret_valid & ~ret_offered;
+
   // Retire output register
   logic [1:0]          retire_next;
   logic [1:0]          retire_pick;
@@ -238,13 +256,13 @@
   assign retire_fire = retire_valid_q & retire_ready;
   assign retire_slot = retire_data_q[SLOT_W-1:0];
   assign retire_busy = slot_state[retire_slot] != SLOT_IDLE;
-  assign retire_any = |ret_valid;
+  assign retire_any = |ret_clear;
 
   // Pick the next retiring context round-robin
   always_comb begin
     retire_pick = retire_next;
     for (int i = CONTEXTS - 1; i >= 0; i--) begin
-      if (ret_valid[2'(retire_next + 2'(i))]) begin
+      if (ret_clear[2'(retire_next + 2'(i))]) begin
         retire_pick = 2'(retire_next + 2'(i));
       end
     end
@@ -252,7 +270,7 @@
 
   always_comb begin
     for (int c = 0; c < CONTEXTS; c++) begin
-      ret_accept[c] = ~rst & retire_load & ret_valid[c] & (retire_pick == 2'(c));
+      ret_accept[c] = ~rst & retire_load & ret_clear[c] & (retire_pick == 2'(c));
     end
   end
 
diff -ruN a/rtl/mts_rf_int_mul.sv b/rtl/mts_rf_int_mul.sv
--- a/rtl/mts_rf_int_mul.sv
+++ b/rtl/mts_rf_int_mul.sv
@@ -15,7 +15,7 @@
   logic signed [9:0] scaled_exponent;
 
   // Scale the factor exponent
-  // A scaled exponent above 255 is kept as it is, because any nonzero count then takes the product past MAX and the rounding saturates it.
+  // The scaled exponent is kept whatever its range, because the rounding judges the range of the exact product.
   assign factor_exponent = factor[22:15];
   assign scaled_exponent = 10'(factor_exponent) + 10'(scale) - 10'sd127;
 
@@ -27,6 +27,6 @@
   // Place bit 23 at the scaled exponent plus 8
   assign exponent = scaled_exponent + 10'sd8;
   assign sign = factor[23];
-  assign zero = (factor_exponent == 8'd0) | (scaled_exponent < 10'sd1) | ((count_base == 8'd0) & ~count_increment);
+  assign zero = (factor_exponent == 8'd0) | ((count_base == 8'd0) & ~count_increment);
 
 endmodule
diff -ruN a/rtl/mts_rf_round.sv b/rtl/mts_rf_round.sv
--- a/rtl/mts_rf_round.sv
+++ b/rtl/mts_rf_round.sv
@@ -7,7 +7,8 @@
   input  logic              zero,
   input  logic signed [9:0] exponent,
   input  logic [WIDTH-1:0]  magnitude,
-  output logic [23:0]       result
+  output logic [23:0]       result,
+  output logic              overflow
 );
 
   localparam int COUNT_W = $clog2(WIDTH);
@@ -50,16 +51,21 @@
   assign exponent_final = exponent_exact + 10'(carry);
 
   // Range checks
-  // The flush test uses the exponent before rounding, because the exact result decides it.
+  // The tiny test uses the exponent before rounding, because the exact result decides it. A result past MAX
+  // that rounds away from zero has no RF24 value, and overflow reports it.
   assign empty = zero | ~normal[WIDTH-1];
   assign tiny = exponent_exact < 10'sd1;
   assign huge = exponent_final > 10'sd255;
+  assign overflow = ~empty & huge & away;
 
   // Pack
-  // A carry out of rounding leaves the fraction bits clear.
+  // A tiny result goes to 0 or, rounding away from zero, to the smallest normal of its sign. A carry out of
+  // rounding leaves the fraction bits clear.
   always_comb begin
-    if (empty | tiny) begin
+    if (empty | (tiny & ~away)) begin
       result = 24'd0;
+    end else if (tiny) begin
+      result = {sign, 8'd1, 15'd0};
     end else if (huge) begin
       result = {sign, 23'h7FFFFF};
     end else begin
diff -ruN a/rtl/mts_ring_client.sv b/rtl/mts_ring_client.sv
--- a/rtl/mts_ring_client.sv
+++ b/rtl/mts_ring_client.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        core_rst,
+  input  logic        scan_en,
 
   input  logic        ring_in_valid,
   input  logic [7:0]  ring_in_data,
@@ -191,8 +192,19 @@
   end
 
   // Check that no answer is outstanding when a request leaves
+  // Shift leaves every register in an arbitrary state, so the check waits from shift until the ring reset has acted.
+  logic shift_unreset;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      shift_unreset <= 1'b1;
+    end else if (rst) begin
+      shift_unreset <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!rst && !core_rst_sync && state_q == ISSUE) begin
+    if (!rst && !core_rst_sync && !scan_en && !shift_unreset && state_q == ISSUE) begin
       assert (!ack_new);
     end
   end
diff -ruN a/rtl/mts_slab_add.sv b/rtl/mts_slab_add.sv
--- a/rtl/mts_slab_add.sv
+++ b/rtl/mts_slab_add.sv
@@ -10,6 +10,7 @@
   input  logic [4:0]  product_distance,
   input  logic [22:0] addend_aligned,
   input  logic        addend_negative,
+  input  logic        product_open,
   output logic        positive,
   output logic [22:0] magnitude
 );
@@ -18,6 +19,7 @@
   logic [15:0] truncated;
   logic        inexact;
   logic [16:0] rounded;
+  logic        tiny;
   logic        flush;
   logic        saturate;
   logic [17:0] frame_significand;
@@ -35,14 +37,19 @@
   assign rounded = {1'b0, truncated} + {16'd0, product_negative & inexact};
 
   // Flush and saturate on the exact product
-  assign flush = product_zero | product_low | (product_bottom & ~product_wide);
+  // Rounding down takes a tiny product to 0 when positive and to -2^-126 when negative.
+  assign tiny = product_low | (product_bottom & ~product_wide);
+  assign flush = product_zero | (tiny & ~product_negative);
   assign saturate = product_high | (product_top & product_wide);
 
   // Place the rounded product in the frame, bit 15 at the product exponent
   // A negative saturated product is never summed to a positive result, so only the positive one is set to MAX.
+  // A tiny product that is not flushed is negative, and its frame is at exponent 0, so -2^-126 is bit 16.
   always_comb begin
     if (flush) begin
       frame_significand = 18'd0;
+    end else if (tiny) begin
+      frame_significand = 18'h10000;
     end else if (saturate & ~product_negative) begin
       frame_significand = 18'h0FFFF;
     end else if (product_wide) begin
@@ -72,7 +79,8 @@
   assign total = product_term + addend_term + {23'd0, product_below | addend_negative};
 
   // Keep positive sums only
-  assign positive = ~(product_below & addend_negative) & ~(saturate & product_below) & ~total[23];
+  // An open axis, whose s - o passed MAX away from zero, has its entry plane at minus infinity.
+  assign positive = ~(product_below & addend_negative) & ~(saturate & product_below) & ~product_open & ~total[23];
   assign magnitude = total[22:0];
 
 endmodule
diff -ruN a/rtl/mts_slab_align.sv b/rtl/mts_slab_align.sv
--- a/rtl/mts_slab_align.sv
+++ b/rtl/mts_slab_align.sv
@@ -21,21 +21,24 @@
   logic signed [9:0] frame_exponent;
   logic signed [9:0] lead_normal;
   logic signed [9:0] lead_high;
+  logic signed [9:0] lead_low;
   logic signed [9:0] lead;
   logic signed [9:0] trail_normal;
   logic signed [9:0] trail_high;
+  logic signed [9:0] trail_low;
   logic signed [9:0] trail;
   logic [22:0]       addend_base;
   logic [22:0]       addend_shifted;
 
   // Product exponent and its range
-  // A product exponent above 255 saturates, so the frame stops at 255.
+  // A product exponent above 255 saturates, so the frame stops at 255. Below 0 the product is tiny and rounds
+  // to 0 or to -2^-126, so the frame is held at 0, one binade under 2^-126.
   assign product_exponent = 10'(product_exponent_a) + 10'(product_exponent_b) - 10'sd127;
   assign product_high = product_exponent > 10'sd255;
   assign product_top = product_exponent == 10'sd255;
   assign product_low = product_exponent < 10'sd0;
   assign product_bottom = product_exponent == 10'sd0;
-  assign frame_exponent = product_high ? 10'sd255 : product_exponent;
+  assign frame_exponent = product_high ? 10'sd255 : (product_low ? 10'sd0 : product_exponent);
 
   // Unpack the addend
   assign addend_exponent = addend[22:15];
@@ -46,10 +49,12 @@
   // The product rounds to at most two binades above its exponent, so its frame top is the exponent plus 2.
   assign lead_normal = 10'(product_exponent_a) + 10'(product_exponent_b) - 10'(addend_exponent) - 10'sd125;
   assign lead_high = 10'sd257 - 10'(addend_exponent);
-  assign lead = product_high ? lead_high : lead_normal;
+  assign lead_low = 10'sd2 - 10'(addend_exponent);
+  assign lead = product_high ? lead_high : (product_low ? lead_low : lead_normal);
   assign trail_normal = 10'(addend_exponent) + 10'sd125 - 10'(product_exponent_a) - 10'(product_exponent_b);
   assign trail_high = 10'(addend_exponent) - 10'sd257;
-  assign trail = product_high ? trail_high : trail_normal;
+  assign trail_low = 10'(addend_exponent) - 10'sd2;
+  assign trail = product_high ? trail_high : (product_low ? trail_low : trail_normal);
 
   // Pick the operand that moves
   assign product_shift = product_zero | (lead <= 10'sd0);
diff -ruN a/rtl/mts_slope.sv b/rtl/mts_slope.sv
--- a/rtl/mts_slope.sv
+++ b/rtl/mts_slope.sv
@@ -18,6 +18,7 @@
   output logic [2:0][31:0]     product,
   output logic [2:0]           product_negative,
   output logic [2:0]           product_zero,
+  output logic [2:0]           product_open,
   output logic [23:0]          limit,
   output logic [15:0]          subtri
 );
@@ -97,12 +98,14 @@
     logic [9:0]      diff_exponent;
     logic [20:0]     diff_magnitude;
     logic [RF_W-1:0] diff;
+    logic            diff_open;
     logic            diff_sign_q;
     logic [9:0]      diff_exponent_q;
     logic [20:0]     diff_magnitude_q;
     logic            diff_up_q;
     logic [RF_W-1:0] inverse1_q;
     logic [RF_W-1:0] diff_q;
+    logic            diff_open_q;
     logic [RF_W-1:0] inverse2_q;
     logic [31:0]     slope;
     logic            slope_negative;
@@ -110,6 +113,7 @@
     logic [31:0]     product_q;
     logic            product_negative_q;
     logic            product_zero_q;
+    logic            product_open_q;
 
     assign start = in_s[a*RF_W +: RF_W];
     assign origin = in_o[a*RF_W +: RF_W];
@@ -133,6 +137,7 @@
     end
 
     // Stage 2: round d outward
+    // A d past MAX in its rounding direction opens the axis, whose entry distance then drops out of the maximum.
     mts_rf_round #(
       .WIDTH (21)
     ) u_diff_round (
@@ -141,11 +146,13 @@
       .zero      (1'b0),
       .exponent  (diff_exponent_q),
       .magnitude (diff_magnitude_q),
-      .result    (diff)
+      .result    (diff),
+      .overflow  (diff_open)
     );
 
     always_ff @(posedge stage_clk[2]) begin
       diff_q <= diff;
+      diff_open_q <= diff_open;
       inverse2_q <= inverse1_q;
     end
 
@@ -166,11 +173,13 @@
       product_q <= slope;
       product_negative_q <= slope_negative;
       product_zero_q <= slope_zero;
+      product_open_q <= diff_open_q;
     end
 
     assign product[a] = product_q;
     assign product_negative[a] = product_negative_q;
     assign product_zero[a] = product_zero_q;
+    assign product_open[a] = product_open_q;
 
   end
 
diff -ruN a/rtl/mts_sorter.sv b/rtl/mts_sorter.sv
--- a/rtl/mts_sorter.sv
+++ b/rtl/mts_sorter.sv
@@ -105,6 +105,8 @@
   logic [CONTEXTS-1:0]             ret_valid;
   logic [CONTEXTS-1:0][15:0]       ret_data;
   logic [CONTEXTS-1:0]             ret_accept;
+  logic [PORTS-1:0]                offer_valid;
+  logic [PORTS-1:0][SLOT_W+EPOCH_W-1:0] offer_ray;
   logic                            ev_setup;
   logic                            ev_setup_dropped;
   logic [2:0]                      ev_retired;
@@ -143,6 +145,8 @@
     .ret_valid          (ret_valid),
     .ret_data           (ret_data),
     .ret_accept         (ret_accept),
+    .offer_valid        (offer_valid),
+    .offer_ray          (offer_ray),
     .ev_setup           (ev_setup),
     .ev_setup_dropped   (ev_setup_dropped),
     .ev_retired         (ev_retired),
@@ -201,6 +205,7 @@
   logic [2:0][31:0] product;
   logic [2:0]       product_negative;
   logic [2:0]       product_zero;
+  logic [2:0]       product_open;
   logic [23:0]      limit;
   logic [15:0]      entry_subtri;
 
@@ -220,6 +225,7 @@
     .product          (product),
     .product_negative (product_negative),
     .product_zero     (product_zero),
+    .product_open     (product_open),
     .limit            (limit),
     .subtri           (entry_subtri)
   );
@@ -249,6 +255,7 @@
     .product          (product),
     .product_negative (product_negative),
     .product_zero     (product_zero),
+    .product_open     (product_open),
     .limit            (limit),
     .out_valid        (entry_valid[0]),
     .out_keep         (entry_keep[0]),
@@ -274,6 +281,7 @@
     .product          (product),
     .product_negative (product_negative),
     .product_zero     (product_zero),
+    .product_open     (product_open),
     .limit            (limit),
     .out_valid        (entry_valid[1]),
     .out_keep         (entry_keep[1]),
@@ -350,6 +358,15 @@
   assign isect2_data = isect_data[2];
   assign isect3_data = isect_data[3];
 
+  // Pass the rays on the port registers to the retire logic
+  assign offer_valid = isect_valid;
+
+  always_comb begin
+    for (int p = 0; p < PORTS; p++) begin
+      offer_ray[p] = isect_data[p][SLOT_W+EPOCH_W-1:0];
+    end
+  end
+
   mts_dispatch u_dispatch (
     .clk           (clk_group[3]),
     .rst           (core_rst),
@@ -460,6 +477,7 @@
     .clk            (clk_ring_tree),
     .rst            (ring_rst),
     .core_rst       (core_rst),
+    .scan_en        (scan_en),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
     .ring_out_valid (ring_out_valid),
