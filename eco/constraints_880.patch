Core clock period of both levels for the 880 MHz revision, 1,136 ps in place of 1,176 ps. make eco applies it to
copies of the constraints, so the frozen files and the 850 MHz database stay as they are.

--- a/constraints/lde_slice_func.sdc
+++ b/constraints/lde_slice_func.sdc
@@ -1,4 +1,4 @@
-set period 1176
+set period 1136
 
 # core clock
 create_clock -name clk -period $period [get_ports clk]
--- a/constraints/lde_top_func.sdc
+++ b/constraints/lde_top_func.sdc
@@ -1,5 +1,5 @@
 # clocks
-set clk_period 1176
+set clk_period 1136
 set hclk_period 2500
 create_clock -name clk -period $clk_period [get_ports clk]
 create_clock -name hclk -period $hclk_period [get_ports hclk]
