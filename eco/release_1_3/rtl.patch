diff -ruN a/rtl/bdm_pkg.sv b/rtl/bdm_pkg.sv
--- a/rtl/bdm_pkg.sv
+++ b/rtl/bdm_pkg.sv
@@ -28,11 +28,22 @@
   localparam logic [6:0] RING_BIST_FAIL0  = 7'h03;
   localparam logic [6:0] RING_BIST_FAIL1  = 7'h04;
   localparam logic [6:0] RING_BIST_FAIL2  = 7'h05;
+  localparam logic [6:0] RING_REVISION    = 7'h06;
   localparam logic [6:0] RING_LOOP_GAIN   = 7'h08;
   localparam logic [6:0] RING_TRACK_GAIN  = 7'h09;
 
   localparam logic [7:0] RING_ID_VALUE = 8'hBD;
 
+  // Metal revision: 0x00 in release 1.2 (address 0x06 unused), 0x01 from
+  // the engineering change of release 1.3
+  localparam logic [7:0] RING_REVISION_VALUE = 8'h01;
+
+  // Acquisition marker of release 1.3: a burst whose pilot amplitude lies
+  // below ACQ_THRESHOLD reports the lag code ACQ_LOST_LAG in its status.
+  // The threshold is a power of two, so the test reads amplitude bits 7:6.
+  localparam logic [7:0] ACQ_THRESHOLD = 8'd64;
+  localparam logic [3:0] ACQ_LOST_LAG  = 4'hF;
+
   // Loop settings after a ring reset
   localparam logic [3:0] COSTAS_KP_DEFAULT = 4'd2;
   localparam logic [3:0] COSTAS_KI_DEFAULT = 4'd6;
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -358,6 +358,7 @@
       RING_BIST_FAIL0:  read_value = status_fail[7:0];
       RING_BIST_FAIL1:  read_value = status_fail[15:8];
       RING_BIST_FAIL2:  read_value = {6'b000000, status_fail[17:16]};
+      RING_REVISION:    read_value = RING_REVISION_VALUE;
       RING_LOOP_GAIN:   read_value = loop_gain;
       RING_TRACK_GAIN:  read_value = track_gain;
       default:          read_value = 8'h00;
diff -ruN a/rtl/so_pack.sv b/rtl/so_pack.sv
--- a/rtl/so_pack.sv
+++ b/rtl/so_pack.sv
@@ -2,7 +2,9 @@
 // so_pack.sv    Packs status and LLRs into soft-output words
 // ============================================================================
 
-module so_pack (
+module so_pack
+  import bdm_pkg::*;
+(
   input  logic        clk,
   input  logic        rst_n,
   input  logic        clear,
@@ -41,6 +43,7 @@
   logic        push;
   logic [29:0] push_data;
   logic        push_last;
+  logic        lost;
 
   // The carry field takes the Q value when I fills field 4.
   always_comb begin
@@ -57,6 +60,9 @@
 
   assign word_full = field_q >= 3'd3;
 
+  // Acquisition marker of the status word
+  assign lost = status[11:4] < ACQ_THRESHOLD;
+
   always_comb begin
     push      = 1'b0;
     push_data = filled;
@@ -67,7 +73,7 @@
       push_last = 1'b1;
     end else if (status_valid) begin
       push      = 1'b1;
-      push_data = {18'd0, status};
+      push_data = {18'd0, status[11:4], lost ? ACQ_LOST_LAG : status[3:0]};
     end else if (llr_valid) begin
       push      = word_full | llr_last;
       push_last = llr_last & (field_q != 3'd4);
