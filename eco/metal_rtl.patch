diff -ruN a/rtl/line_sequencer.sv b/rtl/line_sequencer.sv
--- a/rtl/line_sequencer.sv	2026-12-26 20:03:50.015335943 +0000
+++ b/rtl/line_sequencer.sv	2026-12-26 20:03:50.191798793 +0000
@@ -43,7 +43,8 @@
   output logic        token_radius2,
   output logic [8:0]  token_intensity,
   output logic        token_first,
-  output logic        token_last
+  output logic        token_last,
+  output logic        busy
 );
 
   localparam int CREDIT_BITS = $clog2(OUT_DEPTH + 1);
@@ -289,6 +290,10 @@
     end
   end
 
+  // Busy while a strip's settings wait in the queue or its output beats still
+  // hold credits, that is from two edges after in_first to one after out_last.
+  assign busy = (queue_count != 3'd0) || (credits < CREDIT_BITS'(OUT_DEPTH));
+
   // frame phase
   logic [1:0] phase;
 
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv	2026-12-26 20:03:50.015051410 +0000
+++ b/rtl/reg_port.sv	2026-12-26 20:03:50.192062978 +0000
@@ -16,6 +16,7 @@
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
   input  logic        framing_error,
+  input  logic        busy,
   output logic [31:0] weights,
   output logic [7:0]  threshold,
   output logic [7:0]  band,
@@ -42,7 +43,7 @@
   localparam logic [8:0]  RESET_INTENSITY  = 9'd256;
   localparam logic [15:0] RESET_FLUSH_IDLE = 16'd1024;
 
-  localparam logic [7:0]  VERSION = 8'h02;
+  localparam logic [7:0]  VERSION = 8'h03;
 
   // pin registers
   logic        request;
@@ -218,7 +219,7 @@
   always_comb begin
     case (address)
       ADDRESS_ID:         read_value = {16'h5452, version, 8'(NEIGHBORS)};
-      ADDRESS_STATUS:     read_value = {31'b0, status};
+      ADDRESS_STATUS:     read_value = {30'b0, busy, status};
       ADDRESS_WEIGHTS:    read_value = weights;
       ADDRESS_THRESHOLD:  read_value = {24'b0, threshold};
       ADDRESS_BAND:       read_value = {24'b0, band};
diff -ruN a/rtl/trap_engine.sv b/rtl/trap_engine.sv
--- a/rtl/trap_engine.sv	2026-12-26 20:03:50.015646195 +0000
+++ b/rtl/trap_engine.sv	2026-12-26 20:03:51.997106096 +0000
@@ -41,6 +41,7 @@
 
   // registers
   logic        framing_error;
+  logic        busy;
   logic [31:0] weights;
   logic [7:0]  threshold;
   logic [7:0]  band;
@@ -62,6 +63,7 @@
     .reg_ack       (reg_ack),
     .reg_rdata     (reg_rdata),
     .framing_error (framing_error),
+    .busy          (busy),
     .weights       (weights),
     .threshold     (threshold),
     .band          (band),
@@ -174,7 +176,8 @@
     .token_radius2    (tag_radius2),
     .token_intensity  (tag_intensity),
     .token_first      (tag_first),
-    .token_last       (tag_last)
+    .token_last       (tag_last),
+    .busy             (busy)
   );
 
   // line buffer
