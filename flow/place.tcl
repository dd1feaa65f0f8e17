source flow/settings.tcl
source flow/stage.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_views
read_db $results/floorplan.odb
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]

# first placement, with the free area spread through the band and the channels
global_placement -timing_driven -density $placement_density

# scan chains by location
source flow/scan_stitch.tcl
stepping_step stitched

# buffering, then legal sites
estimate_parasitics -placement
repair_limits
repair_timing -setup {*}$placement_setup_options
detailed_placement
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -format full -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

# worst setup path by unit, named by the unit of its endpoint, or of its start where it ends at a port
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set unit [lindex [split [expr {[string match u_* $end] ? $end : $start}] .] 0]
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 0.0 $start $end]
  }
  if {$slack < 0} {
    lassign [dict get $units $unit] worst count total first_start first_end
    dict set units $unit [list $worst [incr count] [expr {$total + $slack}] $first_start $first_end]
  }
}
set table [open $reports/place_units.txt w]
puts $table [format "%-12s %9s %9s %10s  %s" unit worst_ps failing tns_ps "worst path"]
dict for {unit figures} $units {
  lassign $figures worst count total start end
  puts $table [format "%-12s %9.1f %9d %10.1f  %s -> %s" $unit $worst $count $total $start $end]
}
close $table

write_db $results/place.odb
write_def $results/place.def
