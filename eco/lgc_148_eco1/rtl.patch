diff -ru a/rtl/lgc_apb_slave.sv b/rtl/lgc_apb_slave.sv
--- a/rtl/lgc_apb_slave.sv
+++ b/rtl/lgc_apb_slave.sv
@@ -24,7 +24,7 @@
   input  logic [31:0] read_data          // pixel holding register
 );
 
-  localparam logic [31:0] IDENTITY = {16'h4C47, 8'h01, 8'(lgc_pkg::SEGMENTS)};
+  localparam logic [31:0] IDENTITY = {16'h4C47, 8'h02, 8'(lgc_pkg::SEGMENTS)};
 
   // CROSSING IN
   // These synchronizers have no clear, so after an APB reset they already show the pixel
diff -ru a/rtl/lgc_lane.sv b/rtl/lgc_lane.sv
--- a/rtl/lgc_lane.sv
+++ b/rtl/lgc_lane.sv
@@ -1,4 +1,4 @@
-// One pixel lane of the compensator, from the input rank R0 to the drive register R10.
+// One pixel lane of the compensator, from the input rank R0 to the drive register R10 and the duty floor.
 module lgc_lane (
   input  logic clk,
   input  logic rst_n,
@@ -248,6 +248,8 @@
   end
 
   // C8 TO C10 INTERPOLATION
+  logic [47:0] drive_r10;
+
   for (genvar c = 0; c < 3; c++) begin : duty
     lgc_interpolation interpolation (
       .clk     (clk),
@@ -256,10 +258,20 @@
       .load    (load[10:8]),
       .target  (target_r7[14*c +: 14]),
       .entry   (interp_words[48*c +: 48]),
-      .drive   (drive[16*c +: 16])
+      .drive   (drive_r10[16*c +: 16])
     );
   end
 
+  // DUTY FLOOR
+  // The panel's PWM driver forms no pulse shorter than four duty steps, so a duty of 1 to 3
+  // leaves as 4. The floor follows R10, so the held drive word is floored too.
+  for (genvar c = 0; c < 3; c++) begin : duty_floor
+    logic [11:0] duty;
+
+    assign duty = drive_r10[16*c +: 12];
+    assign drive[16*c +: 16] = {drive_r10[16*c+12 +: 4], (duty != 12'd0 && duty < 12'd4) ? 12'd4 : duty};
+  end
+
   // TABLE READ WORD
   // The word is picked here beside the pin registers, so each lane sends the table control
   // one registered 64-bit bus instead of all five pin registers. The flags are one-hot.
