diff -u a/rtl/kivu_bridge_core.sv b/rtl/kivu_bridge_core.sv
--- a/rtl/kivu_bridge_core.sv
+++ b/rtl/kivu_bridge_core.sv
@@ -27,6 +27,7 @@
   input  logic [2:0] results_queued,
   input  logic [31:0] det_count,
   input  logic [31:0] newton_max,
+  output logic newton_max_clear,
   input  logic [31:0] det_cycles,
   input  logic drop,
   output logic pos_we,
@@ -150,6 +151,13 @@
   assign position_busy = access_we && is_position && busy;
   assign write_position = execute && access_we && is_position && !busy;
 
+  // Reads of DROP_COUNT and NEWTON_MAX clear the register in the cycle that
+  // samples the answer, so no event falls between two reads.
+  logic drop_count_clear;
+
+  assign drop_count_clear = execute && !access_we && access_index == DROP_COUNT;
+  assign newton_max_clear = execute && !access_we && access_index == NEWTON_MAX;
+
   // control registers
   logic [1:0] limit_minus_one;
   logic [31:0] drop_count;
@@ -170,7 +178,9 @@
       if (write_thresh) begin
         thresh <= access_wdata;
       end
-      if (drop) begin
+      if (drop_count_clear) begin
+        drop_count <= 32'(drop);
+      end else if (drop) begin
         drop_count <= drop_count + 32'd1;
       end
     end
diff -u a/rtl/kivu_doa.sv b/rtl/kivu_doa.sv
--- a/rtl/kivu_doa.sv
+++ b/rtl/kivu_doa.sv
@@ -128,6 +128,7 @@
   logic [2:0] queued_results;
   logic [31:0] det_count;
   logic [15:0] newton_max;
+  logic newton_max_clear;
   logic [31:0] det_cycles;
   logic drop;
   logic pos_we;
@@ -158,6 +159,7 @@
     .results_queued(queued_results),
     .det_count(det_count),
     .newton_max({16'd0, newton_max}),
+    .newton_max_clear(newton_max_clear),
     .det_cycles(det_cycles),
     .drop(drop),
     .pos_we(pos_we),
@@ -214,6 +216,7 @@
     .busy(busy),
     .det_count(det_count),
     .newton_max(newton_max),
+    .newton_max_clear(newton_max_clear),
     .det_cycles(det_cycles),
     .pos_we(pos_we),
     .pos_index(pos_index),
diff -u a/rtl/kivu_engine.sv b/rtl/kivu_engine.sv
--- a/rtl/kivu_engine.sv
+++ b/rtl/kivu_engine.sv
@@ -21,6 +21,7 @@
   output logic busy,
   output logic [31:0] det_count,
   output logic [15:0] newton_max,
+  input  logic newton_max_clear,
   output logic [31:0] det_cycles,
 
   // position table
@@ -91,6 +92,7 @@
     .busy(busy),
     .det_count(det_count),
     .newton_max(newton_max),
+    .newton_max_clear(newton_max_clear),
     .det_cycles(det_cycles),
     .det_ready(det_ready),
     .load_req(load_req),
diff -u a/rtl/kivu_reg_port.sv b/rtl/kivu_reg_port.sv
--- a/rtl/kivu_reg_port.sv
+++ b/rtl/kivu_reg_port.sv
@@ -26,7 +26,7 @@
   input  logic [31:0] bridge_rdata
 );
 
-  localparam logic [15:0] VERSION = 16'h0001;
+  localparam logic [15:0] VERSION = 16'h0002;
   localparam logic [31:0] ID_VALUE = {VERSION, 8'd0, 8'(LANES)};
 
   // port registers
diff -u a/rtl/kivu_sequencer.sv b/rtl/kivu_sequencer.sv
--- a/rtl/kivu_sequencer.sv
+++ b/rtl/kivu_sequencer.sv
@@ -21,6 +21,7 @@
   output logic busy,
   output logic [31:0] det_count,
   output logic [15:0] newton_max,
+  input  logic newton_max_clear,
   output logic [31:0] det_cycles,
 
   // detection buffer
@@ -748,7 +749,9 @@
       end else begin
         newton_timer <= newton_timer + 16'd1;
       end
-      if (angle_done && newton_cycles > newton_max) begin
+      if (newton_max_clear) begin
+        newton_max <= angle_done ? newton_cycles : '0;
+      end else if (angle_done && newton_cycles > newton_max) begin
         newton_max <= newton_cycles;
       end
     end
