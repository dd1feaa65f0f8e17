source flow/settings.tcl
source flow/stage.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

open_stage $results/cts.odb 1

# global route; the router stops on overflow, with the congestion map written for reading
set_global_routing_layer_adjustment M2-M7 0.25
file delete $reports/congestion.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route_before_repair

# repair on the global routes, and the changed nets routed again
set setup_margin 5.0
set hold_margin 2.0
proc repair_round {} {
  global setup_margin hold_margin
  global_route -start_incremental
  repair_limits
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set hold_buffers_before [llength [get_cells -hier hold*]]
repair_round
report_stage global_route_first_repair
repair_round
check_placement -verbose
report_stage global_route
puts "route: [expr {[llength [get_cells -hier hold*]] - $hold_buffers_before}] hold buffers added on the global routes"
write_db $results/global_route.odb

# Detailed routing goes on only where timing is nearly met on the global routes. Extracted wires read
# about 20 ps better than global routes here, so the floor sits at 3% of the period.
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -30.0}]
set hold_floor -5.0
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
if {$worst_setup < $setup_floor || $worst_hold < $hold_floor} {
  error [format "route: stopped at global route (setup %.1f ps, hold %.1f ps)" $worst_setup $worst_hold]
}

set_route_options $reports
route_in_detail

# Nets that the router led round crowded macro edges break slew limits that the global routes hid,
# so limits and timing are repaired on the extracted wires and the changed nets routed again.
extract_routed $results/detailed_route.spef
report_stage detailed_route
repair_extracted $results/detailed_route.spef 5
report_stage detailed_route_repaired

repair_routed_antennas
fill_and_connect
write_routed route
