source handoff/common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set prefix $reports/timing/${mode}_$corner
file mkdir $reports/timing

open_level $corner

# The hand-off constraints must stand on their own: no file may be sourced while they are read, and a
# warning or an error stops the session.
rename source source_outside
proc source {args} { error "the constraints source [lindex $args end], which the hand-off does not carry" }
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$out/${design}_$mode.sdc"}]
read_quietly [list read_sdc $sdc_file]
rename source {}
rename source_outside source

# setup and hold, worst endpoints first, then the worst paths in full
foreach {side check} {max setup min hold} {
  set file $prefix.$check.txt
  file delete $file
  report_checks -path_delay $side -group_path_count 50 -format end > $file
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $file
  report_tns -$side -digits 1 >> $file
  report_worst_slack -$side -digits 1 >> $file
}

# worst slack of the paths through each group of ports
set port_groups {
  s_axis_inputs {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}
  s_axis_tready {s_axis_tready}
  m_axis_outputs {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}
  m_axis_tready {m_axis_tready}
  scan_in {scan_in*}
  scan_out {scan_out*}
  rst_n {rst_n}
}
proc path_slack {side ports} {
  set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  set path [find_timing_paths -path_delay $side $direction $ports -group_path_count 1]
  if {![llength $path]} { return "unconstrained" }
  return [format %.1f [get_property [lindex $path 0] slack]]
}
set file [open $prefix.ports.txt w]
puts $file [format "%-16s %10s %10s" ports setup_ps hold_ps]
foreach {group patterns} $port_groups {
  set ports [get_ports $patterns]
  puts $file [format "%-16s %10s %10s" $group [path_slack max $ports] [path_slack min $ports]]
}
close $file

# insertion delay and skew of the tree, and the arrival at the register that the port budgets count from
set file $prefix.clock.txt
report_clock_latency -digits 1 > $file
report_clock_skew -digits 1 >> $file
set sdc [open $sdc_file]
set reference [regexp -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc]]
close $sdc
if {[llength $reference]} {
  set text [open $file a]
  puts $text "\nclock arrival, early:late, at [lindex $reference 1], where the port budgets count from"
  close $text
  report_arrival -digits 1 [get_pins [lindex $reference 1]] >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.txt
check_setup -verbose > $prefix.check_setup.txt

set summary [format "%-6s %-3s setup %7.1f ps  tns %8.1f ps  hold %7.1f ps  tns %8.1f ps" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
set file [open $prefix.summary.txt w]
puts $file $summary
close $file
puts $summary
