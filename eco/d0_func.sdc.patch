--- a/func.sdc
+++ b/func.sdc
@@ -1,7 +1,7 @@
 # times in ps, loads in fF
 
 # clock
-set period 943
+set period 833
 create_clock -name clk -period $period [get_ports clk]
 set_clock_uncertainty -setup 28 [get_clocks clk]
 set_clock_uncertainty -hold 10 [get_clocks clk]
