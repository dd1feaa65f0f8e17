--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -4,7 +4,7 @@
 set period 943
 create_clock -name clk -period $period [get_ports clk]
 set_clock_uncertainty -setup 28 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
   set_propagated_clock [all_clocks]
 }
@@ -25,7 +25,7 @@
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
 
 # design rules
-set_max_transition 120 [current_design]
+set_max_transition 90 [current_design]
 set_max_transition -clock_path 60 [get_clocks clk]
 
 # drivers and loads
