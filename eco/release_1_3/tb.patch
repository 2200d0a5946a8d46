diff -ruN a/tb/bdm_tb.sv b/tb/bdm_tb.sv
--- a/tb/bdm_tb.sv	2026-12-22 17:09:03.648541794 +0000
+++ b/tb/bdm_tb.sv	2026-12-22 17:10:12.147849499 +0000
@@ -28,12 +28,14 @@
   localparam logic [6:0] REG_BIST_FAIL0  = 7'h03;
   localparam logic [6:0] REG_BIST_FAIL1  = 7'h04;
   localparam logic [6:0] REG_BIST_FAIL2  = 7'h05;
+  localparam logic [6:0] REG_REVISION    = 7'h06;
   localparam logic [6:0] REG_LOOP_GAIN   = 7'h08;
   localparam logic [6:0] REG_TRACK_GAIN  = 7'h09;
 
-  localparam logic [7:0] ID_VALUE      = 8'hBD;
-  localparam logic [7:0] LOOP_DEFAULT  = 8'h62;
-  localparam logic [7:0] TRACK_DEFAULT = 8'h03;
+  localparam logic [7:0] ID_VALUE       = 8'hBD;
+  localparam logic [7:0] REVISION_VALUE = 8'h01;
+  localparam logic [7:0] LOOP_DEFAULT   = 8'h62;
+  localparam logic [7:0] TRACK_DEFAULT  = 8'h03;
 
   localparam int CREDITS          = 8;
   localparam int BURST_PERIOD     = 2560;
@@ -737,8 +739,9 @@
     end
   endtask
 
-  // Ring reset with an access in the first cycle after Q
-  task automatic ring_reset(input int low_cycles);
+  // Ring reset with a read of first_address in the first cycle after Q
+  task automatic ring_reset(input int low_cycles, input logic [6:0] first_address,
+                            input logic [7:0] first_value);
     logic [7:0] value;
     start_gate = 1'b1;
     settings_unsure = 1'b1;
@@ -751,12 +754,15 @@
     while (ring_release_edges < 1)
       @(negedge ring_clk);
 
-    ring_read(REG_LOOP_GAIN, value);
+    ring_read(first_address, value);
     if (ring_data_edge != ring_q_edge + 2)
       fail("ring request not taken at Q + 1");
-    if (value != LOOP_DEFAULT)
-      fail($sformatf("LOOP_GAIN reads %02h after ring reset", value));
+    if (value != first_value)
+      fail($sformatf("ring register %02h reads %02h after ring reset, expected %02h",
+                     first_address, value, first_value));
+    ring_expect(REG_LOOP_GAIN, LOOP_DEFAULT);
     ring_expect(REG_TRACK_GAIN, TRACK_DEFAULT);
+    ring_expect(REG_REVISION, REVISION_VALUE);
 
     idle(SETTINGS_MARGIN);
     core_settings = find_settings(LOOP_DEFAULT, TRACK_DEFAULT);
@@ -993,7 +999,7 @@
     ring_expect(REG_BIST_FAIL0, 8'h00);
     ring_expect(REG_BIST_FAIL1, 8'h00);
     ring_expect(REG_BIST_FAIL2, 8'h00);
-    ring_expect(7'h06, 8'h00);
+    ring_expect(REG_REVISION, REVISION_VALUE);
     ring_expect(7'h07, 8'h00);
     ring_expect(REG_LOOP_GAIN, LOOP_DEFAULT);
     ring_expect(REG_TRACK_GAIN, TRACK_DEFAULT);
@@ -1001,7 +1007,12 @@
     ring_expect(7'h7F, 8'h00);
     ring_write(REG_ID, 8'h5A, ID_VALUE);
     ring_write(REG_BIST_STATUS, 8'hFF, 8'h00);
+    ring_write(REG_REVISION, ~REVISION_VALUE, REVISION_VALUE);
     ring_expect(REG_ID, ID_VALUE);
+    ring_expect(REG_REVISION, REVISION_VALUE);
+
+    // REVISION in the first frame after a ring reset, on an idle block
+    ring_reset(3, REG_REVISION, REVISION_VALUE);
 
     ready_mode = READY_RANDOM;
     ready_percent = 80;
@@ -1013,6 +1024,11 @@
     join_none
     while (drive_burst != 1 || cycle < drive_start_edge + 30)
       @(negedge clk);
+
+    // REVISION while the first burst is demodulated and the second is sent
+    ring_expect(REG_REVISION, REVISION_VALUE);
+    if (frames_done != 0 || !sending)
+      fail("REVISION read outside the traffic");
     ring_settings(1);
     while (bursts_sent < 2)
       @(negedge clk);
@@ -1024,7 +1040,7 @@
     join_none
     while (drive_burst != 3 || cycle < drive_start_edge + 20)
       @(negedge clk);
-    ring_reset(3);
+    ring_reset(3, REG_LOOP_GAIN, LOOP_DEFAULT);
     while (bursts_sent < 4)
       @(negedge clk);
     send_bursts(2, 5);
@@ -1037,6 +1053,7 @@
     core_reset(6);
     ring_expect(REG_LOOP_GAIN, settings[2][7:0]);
     ring_expect(REG_TRACK_GAIN, settings[2][15:8]);
+    ring_expect(REG_REVISION, REVISION_VALUE);
     send_bursts(2, 5);
   endtask
 
@@ -1168,6 +1185,7 @@
     end while (!value[2]);
     if (value[2:0] != 3'b100)
       fail($sformatf("BIST_STATUS reads %02h after abort", value));
+    ring_expect(REG_REVISION, REVISION_VALUE);
 
     desc_writes(initial_writes, 4);
     send_bursts(4, 5);
@@ -1216,7 +1234,7 @@
 
   task automatic load_vectors();
     string directory;
-    directory = {"tests/cases/", test_name, "/"};
+    directory = {"build/eco/src/tests/cases/", test_name, "/"};
     for (int index = 0; index < 16; index++)
       meta[index] = '0;
     $readmemh({directory, "meta.hex"}, meta);
