# Every setup path that misses a clock, one line an endpoint, for grouping by family (scripts/path_families.py).
# An OpenSTA session on a routed netlist with its parasitics and a constraints set of the caller's choice:
# NETLIST, SPEF, SDC and OUT (a TSV file) from the environment. CORNER (SS), DELAY (max, or min for hold) and
# SLACK_MAX (0 ps) choose other paths: those under SLACK_MAX at that corner.
source flow/settings.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set path_delay [expr {[info exists ::env(DELAY)] ? $::env(DELAY) : "max"}]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
foreach tag $vt_tags {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${tag}VT_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/$macro_master.lib
read_verilog $::env(NETLIST)
link_design ffa_engine
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# the instance of a pin name, empty for a port
proc instance_of {name} {
  set slash [string last / $name]
  return [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
}

set out [open $::env(OUT) w]
puts $out [join {start end slack_ps arrival_ps required_ps cells buffers wire_ps cell_ps slowest} "\t"]
set paths [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
foreach path $paths {
  set cells 0
  set buffers 0
  set wire 0.0
  set cell 0.0
  set arcs {}
  set last_pin ""
  set last_arrival 0.0
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    # the clock path ends at the start register's clock pin; the data path counts from there
    if {!$first} {
      set delay [expr {$arrival - $last_arrival}]
      set from_inst [instance_of $last_pin]
      set to_inst [instance_of [get_full_name $pin]]
      if {$from_inst ne "" && $from_inst eq $to_inst} {
        set master [get_property [get_cells $to_inst] ref_name]
        set cell [expr {$cell + $delay}]
        incr cells
        if {[regexp {^(BUF|INV|HB)} $master]} { incr buffers }
        lappend arcs [list $delay $master]
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set first 0
    set last_pin [get_full_name $pin]
    set last_arrival $arrival
  }
  set slowest {}
  foreach arc [lrange [lsort -real -decreasing -index 0 $arcs] 0 2] {
    lappend slowest [format "%s:%.1f" [lindex $arc 1] [lindex $arc 0]]
  }
  puts $out [join [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [format %.1f [get_property $path slack]] [format %.1f $last_arrival] \
    [format %.1f [expr {$last_arrival + [get_property $path slack]}]] $cells $buffers [format %.1f $wire] [format %.1f $cell] \
    [join $slowest ,]] "\t"]
}
close $out

# the worst path through each group of ports, against its budget
set ports_out [open $::env(OUT).ports w]
puts $ports_out [join {ports direction slack_ps arrival_ps required_ps start end} "\t"]
foreach {group patterns} {
  s_axis_inputs {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}
  s_axis_tready {s_axis_tready}
  m_axis_outputs {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}
  m_axis_tready {m_axis_tready}
} {
  foreach port [get_ports $patterns] {
    set direction [get_property $port direction]
    set flag [expr {$direction eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths -path_delay $path_delay $flag $port -group_path_count 1] 0]
    if {$path eq ""} {
      puts $ports_out [join [list [get_full_name $port] $direction unconstrained - - - -] "\t"]
      continue
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set slack [get_property $path slack]
    puts $ports_out [join [list [get_full_name $port] $direction [format %.1f $slack] \
      [format %.1f $arrival] [format %.1f [expr {$arrival + $slack}]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] "\t"]
  }
}
puts $ports_out "# complete"
close $ports_out
