source flow/settings.tcl
source flow/stage.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

open_stage $results/final.odb 1

# The platform gives M8 and M9 no resistance, which stops power reports, so the extraction rules' values are set.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# parasitics of the routed metal; the kit has one set of rules, read for both corners
# The routed database and DEF are already written, because extraction drops the router's patches.
extract_routed $results/final.spef

# timing, clocks and power
report_stage final
file delete $reports/final_clock.txt
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1 >> $reports/final_clock.txt
  report_clock_latency -scenes $corner -digits 1 >> $reports/final_clock.txt
}
report_power -corner slow > $reports/final_power.txt

# counts for the run record
set summary {}
foreach corner {slow fast} {
  lappend summary [format "%-5s setup %7.1f ps, hold %7.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set file [open $reports/route_drc.rpt]
set drc_markers [llength [lsearch -all [split [read $file] "\n"] {violation type:*}]]
close $file
lappend summary "router markers $drc_markers"
lappend summary "antenna violations [check_antennas -report_file $reports/final_antenna.txt]"
lappend summary "hold buffers [llength [get_cells -hier hold*]]"
lappend summary "pins over their transition limit [slew_violations]"
set clock_pins [get_pins -of_objects [get_nets -hierarchical clknet*] -filter "direction==input"]
foreach corner {slow fast} {
  set worst 0.0
  foreach pin $clock_pins {
    with_output_to_variable text [list report_slews -scenes $corner $pin]
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split $text] 1 end]] {
      set worst [expr {max($worst, $value)}]
    }
  }
  lappend summary [format "%-5s worst clock pin transition %.1f ps over %d pins" $corner $worst [llength $clock_pins]]
}

# pins that the stricter data transition of the hold and slew ECO would take
set_max_transition 90 [current_design]
lappend summary "pins over 90 ps [slew_violations]"
set file [open $reports/final_summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]
