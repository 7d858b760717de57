diff -ru a/rtl/mts_dispatch.sv b/rtl/mts_dispatch.sv
--- a/rtl/mts_dispatch.sv	2026-12-22 06:44:56.266330843 +0000
+++ b/rtl/mts_dispatch.sv	2026-12-22 06:44:56.422195608 +0000
@@ -21,7 +21,8 @@
   output logic [PORTS-1:0][DIST_W-1:0]    hit_dist,
   output logic [PORTS-1:0][PORTS-1:0]     hit_first,
 
-  output logic [2:0]                      ev_dispatched
+  output logic [2:0]                      ev_dispatched,
+  output logic [PORTS-1:0]                ev_stalls
 );
 
   localparam int CONTEXT_W = $clog2(CONTEXTS);
@@ -168,4 +169,15 @@
     end
   end
 
+  // Register the stalled ports
+  // Ready arrives late in the cycle, so the stalls are registered here, beside the port registers,
+  // and counted in the register block.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ev_stalls <= '0;
+    end else begin
+      ev_stalls <= isect_valid & ~isect_ready;
+    end
+  end
+
 endmodule
diff -ru a/rtl/mts_regs.sv b/rtl/mts_regs.sv
--- a/rtl/mts_regs.sv	2026-12-22 06:44:56.266760697 +0000
+++ b/rtl/mts_regs.sv	2026-12-22 06:44:56.422761537 +0000
@@ -26,6 +26,7 @@
   input  logic [3:0]  ev_hit_valid,
   input  logic [3:0]  ev_hit_taken,
   input  logic [2:0]  ev_dispatched,
+  input  logic [3:0]  ev_stalls,
   input  logic [2:0]  ev_retired,
   input  logic [3:0]  ev_entry_parity,
   input  logic        ev_state_parity,
@@ -36,7 +37,7 @@
   localparam int COUNTERS = 14;
   localparam int INCREMENT_W = 4;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D54_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4D54_5302;
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(ENTRIES), 8'(SLOTS), 4'(CONTEXTS), 4'(WINDOW_DEPTH)};
 
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -44,6 +45,7 @@
   localparam logic [7:0] ADDR_CONTROL = 8'h02;
   localparam logic [7:0] ADDR_STATUS = 8'h03;
   localparam logic [3:0] COUNTER_PAGE = 4'h1;
+  localparam logic [7:0] ADDR_DISPATCH_STALLS = 8'h1E;
 
   // Synchronize the ring side
   logic req_sync;
@@ -125,6 +127,7 @@
   logic [3:0] hit_valid_q;
   logic [3:0] hit_taken_q;
   logic [2:0] dispatched_q;
+  logic [3:0] stalls_q;
   logic [2:0] retired_q;
   logic [3:0] entry_parity_q;
   logic       state_parity_q;
@@ -143,6 +146,7 @@
       hit_valid_q <= '0;
       hit_taken_q <= '0;
       dispatched_q <= '0;
+      stalls_q <= '0;
       retired_q <= '0;
       entry_parity_q <= '0;
       state_parity_q <= 1'b0;
@@ -159,6 +163,7 @@
       hit_valid_q <= ev_hit_valid;
       hit_taken_q <= ev_hit_taken;
       dispatched_q <= ev_dispatched;
+      stalls_q <= ev_stalls;
       retired_q <= ev_retired;
       entry_parity_q <= ev_entry_parity;
       state_parity_q <= ev_state_parity;
@@ -233,19 +238,56 @@
     end
   end
 
-  // Select read data
-  logic [31:0] read_data;
+  // Count dispatch stalls behind a clock gate of its own
+  logic [2:0]  stall_increment;
+  logic        stall_counter_enable;
+  logic        stall_counter_clk;
+  logic [31:0] dispatch_stalls_q;
+
+  assign stall_increment = 3'(stalls_q[0]) + 3'(stalls_q[1]) + 3'(stalls_q[2]) + 3'(stalls_q[3]);
+  assign stall_counter_enable = rst | clear_q | (count_enable_q & (stall_increment != '0));
+
+  mts_clock_gate u_stall_gate (
+    .clk         (clk),
+    .enable      (stall_counter_enable),
+    .test_enable (scan_en),
+    .gclk        (stall_counter_clk)
+  );
+
+  always_ff @(posedge stall_counter_clk) begin
+    if (rst || clear_q) begin
+      dispatch_stalls_q <= '0;
+    end else if (count_enable_q) begin
+      dispatch_stalls_q <= dispatch_stalls_q + 32'(stall_increment);
+    end
+  end
+
+  // Select read data of the registers before the stall counter
+  logic [31:0] base_read_data;
 
   always_comb begin
     case (req_addr)
-      ADDR_ID: read_data = ID_VALUE;
-      ADDR_CONFIG: read_data = CONFIG_VALUE;
-      ADDR_CONTROL: read_data = {31'd0, count_enable_q};
-      ADDR_STATUS: read_data = {20'd0, ctx_busy_q, 1'b0, slots_busy_q};
-      default: read_data = counter_hit ? counter_data : '0;
+      ADDR_ID: base_read_data = ID_VALUE;
+      ADDR_CONFIG: base_read_data = CONFIG_VALUE;
+      ADDR_CONTROL: base_read_data = {31'd0, count_enable_q};
+      ADDR_STATUS: base_read_data = {20'd0, ctx_busy_q, 1'b0, slots_busy_q};
+      default: base_read_data = counter_hit ? counter_data : '0;
     endcase
   end
 
+  // Select the stall counter and the identifier last
+  // base_ack_data is kept as a net of its own, so that this select joins the routed design of
+  // release 1.2 at the input of the read data register.
+  (* keep *) logic [31:0] base_ack_data;
+  logic        added_hit;
+  logic [31:0] added_data;
+  logic [31:0] ack_data;
+
+  assign base_ack_data = req_write ? '0 : base_read_data;
+  assign added_hit = ~req_write & ((req_addr == ADDR_ID) | (req_addr == ADDR_DISPATCH_STALLS));
+  assign added_data = (req_addr == ADDR_ID) ? ID_VALUE : dispatch_stalls_q;
+  assign ack_data = added_hit ? added_data : base_ack_data;
+
   // Hold read data until the next request
   logic ack_clk;
 
@@ -258,7 +300,7 @@
 
   always_ff @(posedge ack_clk) begin
     if (perform) begin
-      ack_rdata <= req_write ? '0 : read_data;
+      ack_rdata <= ack_data;
     end
   end
 
diff -ru a/rtl/mts_sorter.sv b/rtl/mts_sorter.sv
--- a/rtl/mts_sorter.sv	2026-12-22 06:44:56.267215839 +0000
+++ b/rtl/mts_sorter.sv	2026-12-22 06:44:56.422498695 +0000
@@ -341,6 +341,7 @@
   logic [PORTS-1:0]                    isect_ready;
   logic [PORTS-1:0][95:0]              isect_data;
   logic [2:0]                          ev_dispatched;
+  logic [PORTS-1:0]                    ev_stalls;
 
   assign isect_ready = {isect3_ready, isect2_ready, isect1_ready, isect0_ready};
   assign {isect3_valid, isect2_valid, isect1_valid, isect0_valid} = isect_valid;
@@ -365,7 +366,8 @@
     .hit_epoch     (hit_epoch),
     .hit_dist      (hit_dist),
     .hit_first     (hit_first),
-    .ev_dispatched (ev_dispatched)
+    .ev_dispatched (ev_dispatched),
+    .ev_stalls     (ev_stalls)
   );
 
   // Sorting contexts
@@ -441,6 +443,7 @@
     .ev_hit_valid     (hit_valid),
     .ev_hit_taken     (hit_taken),
     .ev_dispatched    (ev_dispatched),
+    .ev_stalls        (ev_stalls),
     .ev_retired       (ev_retired),
     .ev_entry_parity  (ev_entry_parity),
     .ev_state_parity  (ev_state_parity),
