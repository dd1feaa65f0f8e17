source flow/settings.tcl
source flow/stage.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

open_stage $results/route.odb 1

# The platform gives M8 and M9 no resistance, which stops power reports, so the extraction rules' values are set.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# parasitics of the routed metal; the kit has one set of rules, read for both corners
# The routed database and DEF are already written, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/route.spef
}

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
set file [open $reports/final_summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]
