# C1's spliced DEF as a database, netlist and parasitics, with its timing, the paths through the patch and
# the router's check; read under C0's settings, constraints and extraction
source flow/settings.tcl
source flow/stage.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_corner_views
read_def $results/final.def
set ::clock_tree_built 1
read_constraints func
write_db $results/final.odb
write_verilog -remove_cells [concat [filler_masters] $tap_master] $results/final.v

# the router's own check of the whole layout; it routes nothing
set_thread_count $::env(THREADS)
detailed_route -check_only -output_drc $reports/final_drc.rpt -verbose 0

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_routed $results/final.spef
report_stage final

# the patch's pins: every pin whose net the patch names
set patch_pins {}
set file [open $::env(PATCH_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line instance pin
  lappend patch_pins $instance/$pin
}
close $file
set patch_nets [get_nets -of_objects [get_pins $patch_pins]]

# paths through the patch, transitions and loads on its nets
set file_name $reports/patch_paths.txt
file delete $file_name
foreach {corner delay} {slow max fast min} {
  report_checks -scenes $corner -path_delay $delay -through [get_pins $patch_pins] -group_path_count 20 \
    -endpoint_path_count 1 -format end >> $file_name
  report_checks -scenes $corner -path_delay $delay -through [get_pins $patch_pins] -group_path_count 3 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file_name
}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -of_objects $patch_nets] {
  with_output_to_variable text [list report_slews -scenes slow $pin]
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split $text] 1 end]] {
    if {$value > $worst} {
      set worst $value
      set worst_pin [get_full_name $pin]
    }
  }
}

proc worst_slack_through {pins delay corner} {
  set paths [find_timing_paths -through [get_pins $pins] -path_delay $delay -scenes $corner]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}
set summary [list [format "patch nets %d, worst transition on them %.1f ps at %s" [llength $patch_nets] $worst $worst_pin]]
foreach corner {slow fast} {
  lappend summary [format "%-5s setup %7.1f ps, hold %7.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  lappend summary [format "%-5s through the patch: setup %s ps, hold %s ps" $corner \
    [worst_slack_through $patch_pins max $corner] [worst_slack_through $patch_pins min $corner]]
}
set file [open $reports/final_drc.rpt]
lappend summary "router markers [llength [lsearch -all [split [read $file] "\n"] {violation type:*}]]"
close $file
lappend summary "pins over their transition limit [slew_violations]"
set file [open $reports/final_summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]
