diff -ruN a/model/mts_model_pkg.sv b/model/mts_model_pkg.sv
--- a/model/mts_model_pkg.sv
+++ b/model/mts_model_pkg.sv
@@ -46,6 +46,9 @@
   localparam int ABORT_TO_RETIRE = 2;
   localparam int RETIRE_LATENCY = 2;
 
+  // A ray's retire transfers two edges after the last transfer of its entries on the dispatch ports at the earliest
+  localparam int DISPATCH_TO_RETIRE = 2;
+
   // Retire reasons
   localparam int REASON_EXHAUSTED = 0;
   localparam int REASON_ABORTED = 1;
@@ -92,20 +95,27 @@
   endfunction
 
   // Round an exact value to RF24, toward plus infinity when up is set
-  function automatic rf24_t rf24_round(exact_t v, bit up);
+  // A value past MAX becomes MAX with its sign, and overflow is set when the rounding goes away from zero,
+  // because the value then has no RF24 rounding.
+  function automatic rf24_t rf24_round_range(exact_t v, bit up, output bit overflow);
     int top;
     int binade;
     int shift;
     logic [63:0] mantissa;
     bit inexact;
     bit away;
+    overflow = 0;
     if (v.magnitude == 64'd0) return 24'd0;
     top = msb_index(v.magnitude);
     binade = top + v.exponent;
+    away = v.sign ? !up : up;
 
-    // Flush and saturate on the exact magnitude
-    if (binade < -126) return 24'd0;
-    if (binade > 128) return {v.sign, RF24_MAX[22:0]};
+    // Take tiny values to 0 or to the smallest normal, and saturate, on the exact magnitude
+    if (binade < -126) return away ? {v.sign, 8'd1, 15'd0} : 24'd0;
+    if (binade > 128) begin
+      overflow = away;
+      return {v.sign, RF24_MAX[22:0]};
+    end
 
     // Keep sixteen significant bits
     shift = top - 15;
@@ -118,7 +128,6 @@
     end
 
     // Round the magnitude away from zero when the direction asks for it
-    away = v.sign ? !up : up;
     if (inexact && away) begin
       mantissa = mantissa + 64'd1;
       if (mantissa[16]) begin
@@ -126,15 +135,24 @@
         binade++;
       end
     end
-    if (binade > 128) return {v.sign, RF24_MAX[22:0]};
+    if (binade > 128) begin
+      overflow = 1;
+      return {v.sign, RF24_MAX[22:0]};
+    end
     return {v.sign, 8'(binade + 127), mantissa[14:0]};
   endfunction
 
+  function automatic rf24_t rf24_round(exact_t v, bit up);
+    bit overflow;
+    return rf24_round_range(v, up, overflow);
+  endfunction
+
   function automatic rf24_t rf24_negate(rf24_t x);
     return {~x[23], x[22:0]};
   endfunction
 
-  function automatic rf24_t rf24_add(rf24_t a, rf24_t b, bit up);
+  // Exact sum, with a far smaller operand reduced to a sticky bit below every rounding position
+  function automatic exact_t rf24_sum(rf24_t a, rf24_t b);
     exact_t x;
     exact_t y;
     exact_t larger;
@@ -146,8 +164,8 @@
     bit sticky;
     x = rf24_unpack(a);
     y = rf24_unpack(b);
-    if (x.magnitude == 64'd0) return rf24_round(y, up);
-    if (y.magnitude == 64'd0) return rf24_round(x, up);
+    if (x.magnitude == 64'd0) return y;
+    if (y.magnitude == 64'd0) return x;
     if (x.exponent >= y.exponent) begin
       larger = x;
       smaller = y;
@@ -187,10 +205,15 @@
       r.sign = smaller.sign;
       r.magnitude = smaller_magnitude - larger_magnitude;
     end
-    return rf24_round(r, up);
+    return r;
   endfunction
 
-  function automatic rf24_t rf24_mul(rf24_t a, rf24_t b, bit up);
+  function automatic rf24_t rf24_add(rf24_t a, rf24_t b, bit up);
+    return rf24_round(rf24_sum(a, b), up);
+  endfunction
+
+  // Exact product
+  function automatic exact_t rf24_product(rf24_t a, rf24_t b);
     exact_t x;
     exact_t y;
     exact_t r;
@@ -199,28 +222,16 @@
     r.sign = x.sign ^ y.sign;
     r.magnitude = x.magnitude * y.magnitude;
     r.exponent = x.exponent + y.exponent;
-    return rf24_round(r, up);
+    return r;
   endfunction
 
-  // Product of an integer and an RF24 value
-  function automatic rf24_t rf24_mul_int(int q, rf24_t b, bit up);
-    exact_t y;
+  // Exact step product q x b x 2^(scale - 127), whatever the range of b x 2^(scale - 127)
+  function automatic exact_t rf24_step(int q, rf24_t b, logic [7:0] scale);
     exact_t r;
-    y = rf24_unpack(b);
-    r.sign = y.sign;
-    r.magnitude = 64'(q) * y.magnitude;
-    r.exponent = y.exponent;
-    return rf24_round(r, up);
-  endfunction
-
-  // Exact power-of-two scaling with saturation and flush
-  function automatic rf24_t rf24_scale(rf24_t x, logic [7:0] scale);
-    int e;
-    if (rf24_is_zero(x)) return 24'd0;
-    e = int'(x[22:15]) + int'(scale) - 127;
-    if (e > 255) return {x[23], RF24_MAX[22:0]};
-    if (e < 1) return 24'd0;
-    return {x[23], 8'(e), x[14:0]};
+    r = rf24_unpack(b);
+    r.magnitude = 64'(q) * r.magnitude;
+    r.exponent = r.exponent + int'(scale) - 127;
+    return r;
   endfunction
 
   // Signed integer with the numeric order of RF24 values
@@ -237,15 +248,20 @@
     int q;
     rf24_t d;
     rf24_t a;
-    rf24_t b;
     rf24_t c;
+    rf24_t t;
+    bit [3:0] open;
     neg = inverse[23];
     q = neg ? int'(qmax) + 1 : int'(qmin);
-    d = rf24_add(sub_origin, rf24_negate(origin), neg);
-    a = rf24_mul(d, inverse, 0);
-    b = rf24_scale(inverse, scale);
-    c = rf24_mul_int(q, b, 0);
-    return rf24_add(a, c, 0);
+    d = rf24_round_range(rf24_sum(sub_origin, rf24_negate(origin)), neg, open[0]);
+    a = rf24_round_range(rf24_product(d, inverse), 0, open[1]);
+    c = rf24_round_range(rf24_step(q, inverse, scale), 0, open[2]);
+    t = rf24_round_range(rf24_sum(a, c), 0, open[3]);
+
+    // Take the axis out of the maximum when a step passes MAX in its rounding direction
+    // Its entry plane then lies at minus infinity, and 0 stands for it, because the maximum starts at 0.
+    if (open != 4'd0) return 24'd0;
+    return t;
   endfunction
 
   // Ordered key of one box; triples are {z, y, x} with x in bits 23:0
@@ -785,6 +801,7 @@
     function void hit(int port, logic [63:0] data, bit window);
       mts_ray ray;
       mts_hit record;
+      bit finished;
 
       // Take a hit during a watched CONTROL write as uncertain in the counters
       if (control_watch) window = 1;
@@ -794,7 +811,11 @@
         if (window) hits_window++;
         else hits_total++;
       end
-      if (ray == null || ray.state != RAY_COMPLETE) begin
+
+      // A ray whose every entry has transferred before this cycle has finished sorting and takes no hit
+      finished = ray != null && ray.state == RAY_COMPLETE && !ray.overflow && ray.count > 0 &&
+                 ray.dispatch_total == ray.count && ray.last_dispatch < cycle;
+      if (ray == null || ray.state != RAY_COMPLETE || finished) begin
         if (count_enable && !window) hits_sure_ignored++;
       end
       if (ray == null) return;
@@ -803,7 +824,7 @@
       record.port = port;
       record.distance = data[63:32];
       record.offered_before = ray.first_offer >= 0 && ray.first_offer <= cycle;
-      record.uncertain = count_enable && !window && ray.state == RAY_COMPLETE;
+      record.uncertain = count_enable && !window && ray.state == RAY_COMPLETE && !finished;
       record.generation = generation;
       ray.hits.push_back(record);
       if (!ray.has_hit || data[63:32] < ray.hit_min) ray.hit_min = data[63:32];
@@ -863,6 +884,17 @@
           ray.pending.push_back(int'(offered[i][12:8]));
         end
       end
+
+      // Check that every entry offered on a port left before the retire
+      // Entries still offered are kept as pending, so that their later transfer is not reported again.
+      foreach (ray.pending[i]) begin
+        fail($sformatf("slot %0d epoch %0d retired while index %0d is still offered on a dispatch port", slot, epoch,
+                       ray.pending[i]));
+      end
+      if (ray.last_dispatch >= 0 && cycle < ray.last_dispatch + DISPATCH_TO_RETIRE) begin
+        fail($sformatf("slot %0d epoch %0d retired %0d cycles after its last dispatch, expected at least %0d", slot,
+                       epoch, cycle - ray.last_dispatch, DISPATCH_TO_RETIRE));
+      end
       if (ray.pending.size() == 0) close(ray);
     endfunction
 
