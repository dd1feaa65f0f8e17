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

# Detailed route on M2 to M7, with M1 only to reach pins. Wires that the router drew on M1 beside a
# cell's own pin widened the metal over the cell's V0, which the deck flags (V0.M1.AUX.3).
set route_options [list -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]

# a call that ends with markers left is followed by another that goes on from its wires
proc route_in_detail {} {
  global route_options reports
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route {*}$route_options
    set file [open $reports/route_drc.rpt]
    set markers [llength [regexp -all -inline {violation type:} [read $file]]]
    close $file
    puts "route: $markers router markers after detailed routing call $call"
    if {$markers == 0} return
  }
  error "route: $markers router markers left after three calls"
}
route_in_detail

# Nets that the router led round crowded macro edges break slew limits that the global routes hid,
# so limits and timing are repaired on the extracted wires and the changed nets routed again, until
# no transition is over its limit (three rounds at most). Repair aims 20% under the limit, which
# leaves the stricter data transition of a later hold and slew ECO few pins to mend.
set final_slew_margin 20
set final_rounds 3
extract_routed $results/detailed_route.spef
report_stage detailed_route
for {set round 1} {$round <= $final_rounds} {incr round} {
  global_route -start_incremental
  repair_limits -slew_margin $final_slew_margin
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin 0.0
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_in_detail
  extract_routed $results/detailed_route.spef
  set over [slew_violations]
  puts "route: repair round $round leaves $over pins over their transition limit on the extracted wires"
  if {$over == 0} break
}
report_stage detailed_route_repaired

# antennas; the kit has no diode cell, so any repair is by metal bridges
set antenna_count [check_antennas -report_file $reports/antenna.txt]
puts "route: $antenna_count antenna violations after detailed routing"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  route_in_detail
  set antenna_count [check_antennas -report_file $reports/antenna.txt]
  puts "route: $antenna_count antenna violations after repair"
}

# fill, without decaps, whose metal can break spacing to the routed wires
set fillers [lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]
filler_placement [concat {*}$fillers]
check_placement -verbose
global_connect

write_db $results/route.odb
write_def $results/route.def

# netlist of the logic, without fill and taps
write_verilog -remove_cells [concat {*}$fillers $tap_master] $results/route.v
