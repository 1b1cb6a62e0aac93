# =============================================================================
# tb.patch -- CLIP register tests in the locked bench's copy
# =============================================================================
#
# Applied with patch -p1 from the root of the copies of rtl/, tb/ and model/.
# Lines changed in the copied locked files:
#   tb/jp_tb_pkg.sv, ADDR_UNMAPPED: 0x028 becomes 0x02C, since CLIP now holds
#     0x028 (register map change); the axi_order run probes the new first
#     unmapped word.
#   tb/jargeau_pwm_tb.sv, one include line (and a blank line) before the run
#     dispatch: the CLIP tests of tests/clip/jp_tb_clip_tests.svh (dispatch of
#     the new tests).
#   tb/jargeau_pwm_tb.sv, three case items: clip_levels, clip_timing and
#     clip_workload (dispatch of the new tests).
# No locked check is removed or changed.
--- a/tb/jargeau_pwm_tb.sv
+++ b/tb/jargeau_pwm_tb.sv
@@ -1795,6 +1795,8 @@
         report_pulses();
     endtask
 
+    `include "jp_tb_clip_tests.svh"
+
     initial begin
         #2;
         $display("NOTE test %s, clk_core %0.4f ns, clk_cfg %0.4f ns, clk_rail %0.4f ns",
@@ -1808,6 +1810,9 @@
             "axi_order":  test_axi_order();
             "underrun":   test_underrun();
             "rail_low":   test_rail_step(1, 1);
+            "clip_levels":   test_clip_levels();
+            "clip_timing":   test_clip_timing();
+            "clip_workload": test_clip_workload();
             default: begin
                 $display("ERROR unknown test %s", test_name);
                 checks_missed++;
--- a/tb/jp_tb_pkg.sv
+++ b/tb/jp_tb_pkg.sv
@@ -32,7 +32,7 @@
     localparam logic [11:0] ADDR_UNDERRUN = 12'h010;
     localparam logic [11:0] ADDR_DISCARD  = 12'h014;
     localparam logic [11:0] ADDR_RAIL0    = 12'h018;
-    localparam logic [11:0] ADDR_UNMAPPED = 12'h028;
+    localparam logic [11:0] ADDR_UNMAPPED = 12'h02C;
     localparam logic [11:0] ADDR_COEF     = 12'h400;
     localparam logic [11:0] ADDR_DEAD_A   = 12'h800;
     localparam logic [11:0] ADDR_DEAD_B   = 12'hC00;
