diff -ru a/rtl/mts_context.sv b/rtl/mts_context.sv
--- a/rtl/mts_context.sv	2026-12-23 05:19:34.313252215 +0000
+++ b/rtl/mts_context.sv	2026-12-23 05:27:17.466796100 +0000
@@ -8,6 +8,7 @@
   input  logic                           clk,
   input  logic                           rst,
   input  logic                           scan_en,
+  input  logic                           abort_disable,
 
   output logic                           idle,
   output logic                           busy,
@@ -259,7 +260,9 @@
   assign emit_free = ~emit_any & (~emit_final | emit_retire);
   assign retire_open = ~ret_valid & ~emit_retire_want;
   assign emit_has_window = emit_same & emit_any;
-  assign hit_below_threshold = threshold_valid & (window_hit < {1'b0, threshold_key});
+  // The disable bit gates threshold_valid where the abort reads it, never the compare, which is on the
+  // one-cycle hit path. threshold_valid's own next state stays ungated, so a held ray can abort once the bit clears.
+  assign hit_below_threshold = threshold_valid & ~abort_disable & (window_hit < {1'b0, threshold_key});
   assign abort = hit_below_threshold & ~emit_has_window & retire_open & (reading | (done & evicted));
   assign direct_retire = done & ~evicted & ~window_any & ~emit_has_window & retire_open;
   assign hand_over = done & ~evicted & ~window_any & emit_has_window;
diff -ru a/rtl/mts_regs.sv b/rtl/mts_regs.sv
--- a/rtl/mts_regs.sv	2026-12-23 05:19:34.412599752 +0000
+++ b/rtl/mts_regs.sv	2026-12-23 05:27:17.465331335 +0000
@@ -15,6 +15,7 @@
   input  logic [31:0] req_wdata,
   output logic        ack_toggle,
   output logic [31:0] ack_rdata,
+  output logic        abort_disable,
 
   input  logic        ev_beat,
   input  logic        ev_beat_dropped,
@@ -37,7 +38,7 @@
   localparam int COUNTERS = 14;
   localparam int INCREMENT_W = 4;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D54_5302;
+  localparam logic [31:0] ID_VALUE = 32'h4D54_5303;
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(ENTRIES), 8'(SLOTS), 4'(CONTEXTS), 4'(WINDOW_DEPTH)};
 
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -103,19 +104,24 @@
   // Update control
   logic count_enable_q;
   logic clear_q;
+  logic abort_disable_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       count_enable_q <= 1'b1;
       clear_q <= 1'b0;
+      abort_disable_q <= 1'b0;
     end else begin
       clear_q <= write_control & req_wdata[1];
       if (write_control) begin
         count_enable_q <= req_wdata[0];
+        abort_disable_q <= req_wdata[2];
       end
     end
   end
 
+  assign abort_disable = abort_disable_q;
+
   // Register events and status
   logic       beat_q;
   logic       beat_dropped_q;
@@ -286,7 +292,14 @@
   assign base_ack_data = req_write ? '0 : base_read_data;
   assign added_hit = ~req_write & ((req_addr == ADDR_ID) | (req_addr == ADDR_DISPATCH_STALLS));
   assign added_data = (req_addr == ADDR_ID) ? ID_VALUE : dispatch_stalls_q;
-  assign ack_data = added_hit ? added_data : base_ack_data;
+
+  // Add the abort disable bit to CONTROL behind the kept base read data
+  logic        control_hit;
+  logic [31:0] control_data;
+
+  assign control_hit = ~req_write & (req_addr == ADDR_CONTROL);
+  assign control_data = {29'd0, control_hit & abort_disable_q, 2'd0};
+  assign ack_data = added_hit ? added_data : (base_ack_data | control_data);
 
   // Hold read data until the next request
   logic ack_clk;
diff -ru a/rtl/mts_sorter.sv b/rtl/mts_sorter.sv
--- a/rtl/mts_sorter.sv	2026-12-23 05:19:34.413024397 +0000
+++ b/rtl/mts_sorter.sv	2026-12-23 05:27:17.466264078 +0000
@@ -371,6 +371,8 @@
   );
 
   // Sorting contexts
+  logic abort_disable;
+
   for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
     mts_context #(
       .WINDOW_DEPTH (WINDOW_DEPTH),
@@ -379,6 +381,7 @@
       .clk           (clk_group[2 + c / 2]),
       .rst           (core_rst),
       .scan_en       (scan_en),
+      .abort_disable (abort_disable),
       .idle          (ctx_idle[c]),
       .busy          (ctx_busy[c]),
       .take_valid    (take_valid[c]),
@@ -433,6 +436,7 @@
     .req_wdata        (req_wdata),
     .ack_toggle       (ack_toggle),
     .ack_rdata        (ack_rdata),
+    .abort_disable    (abort_disable),
     .ev_beat          (ev_beat),
     .ev_beat_dropped  (ev_beat_dropped),
     .ev_entries       (ev_entries),
