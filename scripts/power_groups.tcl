# Power and cell area of the layout by group, over the busy window of the workload run at the typical corner.
# The views, the parasitics, the windows and the check of the dump's coverage are those of the idle-power
# check: scripts/window_power.tcl is sourced as it stands (it sources read_layout.tcl), and its own busy
# figure is kept for comparison. Then the busy window is read again and each instance's power is summed by
# group. The registers' clock-pin share is the registers' internal power in a second analysis of the same
# window in which every pin on a net outside the clock network has its activity set to zero.
# Environment: as window_power.tcl (DEF_FILE, SPEF_FILE, VCD_FILE, RUN_LOG, REPORT_PREFIX), and SYNTH_NETLIST
# (the synthesized netlist, whose instance names mark the synthesized cells). The table goes to
# $REPORT_PREFIX.groups.txt.

proc groups_fail {message} {
  puts "power groups: FAIL $message"
  if {[info exists ::env(REPORT_PREFIX)]} {
    set file [open $::env(REPORT_PREFIX).groups.txt w]
    puts $file "power groups: FAIL $message"
    close $file
  }
  exit 1
}
foreach name {DEF_FILE SPEF_FILE VCD_FILE RUN_LOG REPORT_PREFIX SYNTH_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { groups_fail "$name is not set" }
}
# the breakdown is of extracted wires only; the check's estimate from the placement is not accepted here
foreach name {DEF_FILE SPEF_FILE VCD_FILE RUN_LOG SYNTH_NETLIST} {
  if {![file readable $::env($name)]} { groups_fail "$name $::env($name) cannot be read" }
}

# the idle-power check, whose exit is turned into an error that ends here
set script_dir [file dirname [info script]]
rename exit power_groups_exit
proc exit {{code 0}} { return -code error "window_power.tcl exit $code" }
set status [catch {source [file join $script_dir window_power.tcl]} message]
rename exit {}
rename power_groups_exit exit
if {$message ne "window_power.tcl exit 0"} {
  groups_fail "the idle-power check did not pass: $message"
}
set check_busy_cells_mw [dict get $cell_power busy]

# groups of the layout's instances
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set sequential {DFF* SDF* DHL* DLL* ASYNC_DFF*}
set repair_names {load_slew* rebuffer* split* remap* hold* input* output* wire* fanout* load_cap*}
proc matches {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

# the clock network, from the clock port through buffers, inverters and clock gates to the registers
set clock_port [$block findBTerm [setting CLOCK_PORT clk]]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { groups_fail "no clock port in the layout" }
set clock_nets [dict create]
set tree_cells [dict create]
set register_clock_pins 0
set frontier [list [$clock_port getNet]]
while {[llength $frontier]} {
  set following {}
  foreach net $frontier {
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} continue
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {[matches $master $sequential]} {
        incr register_clock_pins
        continue
      } else {
        dict set tree_cells [$inst getName] 1
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend following [$out getNet] }
      }
    }
  }
  set frontier $following
}

# the synthesized instances, by name
set file [open $::env(SYNTH_NETLIST)]
set synth_names [dict create]
foreach {all name} [regexp -all -line -inline {^\s*[A-Za-z][A-Za-z0-9_]*\s+(\\?\S+)\s*\($} [read $file]] {
  dict set synth_names [string map {\\ {}} $name] 1
}
close $file

set group_names {macros clock_tree clock_gates register_clock_pins registers synth_logic repair scan_insertion test_port_buffers spares physical unclassified}
set group_of [dict create]
set counts [dict create]
set areas [dict create]
set tree_by_name 0
set tree_by_trace 0
foreach group $group_names { dict set counts $group 0; dict set areas $group 0.0 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set group macros
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set group physical
  } elseif {[matches $name {clkbuf* clkload*}] || [dict exists $tree_cells $name]} {
    set group clock_tree
    if {[matches $name {clkbuf* clkload*}]} { incr tree_by_name } else { incr tree_by_trace }
  } elseif {[string match ICG* $master_name]} {
    set group clock_gates
  } elseif {[matches $master_name $sequential]} {
    set group registers
  } elseif {[regexp {^(load_slew|rebuffer|split|remap|hold|input|output|wire|fanout|load_cap)[0-9]+$} $name]} {
    set group repair
  } elseif {[string match scan_out_buffer_* $name]} {
    set group scan_insertion
  } elseif {[string match port_buffer_* $name]} {
    set group test_port_buffers
  } elseif {[regexp {^spare_[0-9]+_[0-9]+_} $name]} {
    set group spares
  } elseif {[dict exists $synth_names $plain]} {
    set group synth_logic
  } elseif {[string match TIE* $master_name]} {
    # a tie cell that the layout's repair gave one of the loads of a constant
    set group repair
  } else {
    set group unclassified
  }
  dict set group_of $name $group
  dict incr counts $group
  dict set areas $group [expr {[dict get $areas $group] + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

# each instance's power over the busy window
lassign [lrange $windows 0 2] window begin_ns end_ns
if {$window ne "busy"} { groups_fail "the first window of the check is $window, not busy" }
read_vcd -scope $scope -nets -begin_time [expr {round($begin_ns * $steps_per_ns)}] \
  -end_time [expr {round($end_ns * $steps_per_ns)}] $::env(VCD_FILE)
report_power -digits 6 > $::env(REPORT_PREFIX)_groups_busy.power.txt
proc group_power {only} {
  global group_of
  set sums [dict create]
  foreach inst [get_cells *] {
    set group [dict get $group_of [[sta::sta_to_db_inst $inst] getName]]
    if {$only ne "" && $group ni $only} continue
    set power [sta::instance_power $inst]
    if {![dict exists $sums $group]} { dict set sums $group {0.0 0.0 0.0 0.0} }
    dict set sums $group [lmap sum [dict get $sums $group] value $power { expr {$sum + 1e3 * $value} }]
  }
  return $sums
}
set power [group_power {}]
set total {}
foreach line [split [read_file $::env(REPORT_PREFIX)_groups_busy.power.txt] "\n"] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage all]} {
    set total [lmap value [list $internal $switching $leakage $all] { expr {1e3 * $value} }]
  }
}
if {$total eq ""} { groups_fail "no total in the busy window's power report" }

# the same window with no data activity: what the registers then draw is their clock pins' share
set data_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} continue
  lappend data_nets [sta::db_net_to_sta $net]
}
set data_pins [get_pins -of_objects $data_nets]
set_power_activity -pins $data_pins -activity 0 -duty 0.5
set quiet [group_power {registers synth_logic repair clock_gates}]
set clock_pins [expr {[dict exists $quiet registers] ? [lindex [dict get $quiet registers] 0] : 0.0}]
set quiet_logic 0.0
foreach group {synth_logic repair} {
  if {[dict exists $quiet $group]} { set quiet_logic [expr {$quiet_logic + [lindex [dict get $quiet $group] 3]}] }
}
dict set power register_clock_pins [list $clock_pins 0.0 0.0 $clock_pins]
dict set power registers [lreplace [dict get $power registers] 0 0 [expr {[lindex [dict get $power registers] 0] - $clock_pins}]]
dict set power registers [lreplace [dict get $power registers] 3 3 [expr {[lindex [dict get $power registers] 3] - $clock_pins}]]

# the tables
set lines {}
lappend lines "power groups: typical corner, parasitics $parasitics, busy window $begin_ns to $end_ns ns of $::env(VCD_FILE)"
lappend lines [format "power groups: clock network traced from port %s: %d nets, %d tree cells (%d named clkbuf/clkload, %d others), %d register clock pins" \
  [$clock_port getName] [dict size $clock_nets] [expr {$tree_by_name + $tree_by_trace}] $tree_by_name $tree_by_trace $register_clock_pins]
lappend lines [format "power groups: with data activity at zero, %d pins set; synthesized and repair logic then draws %.4f mW" [llength $data_pins] $quiet_logic]
lappend lines [format "%-20s %12s %12s %11s %10s %7s" group internal_mw switching_mw leakage_mw total_mw share]
set sum {0.0 0.0 0.0 0.0}
foreach group $group_names {
  set figures [expr {[dict exists $power $group] ? [dict get $power $group] : {0.0 0.0 0.0 0.0}}]
  set sum [lmap a $sum b $figures { expr {$a + $b} }]
  lappend lines [format "%-20s %12.4f %12.4f %11.4f %10.4f %6.2f%%" $group {*}$figures [expr {100.0 * [lindex $figures 3] / [lindex $total 3]}]]
}
lappend lines [format "%-20s %12.4f %12.4f %11.4f %10.4f" "sum of groups" {*}$sum]
lappend lines [format "%-20s %12.4f %12.4f %11.4f %10.4f" "report_power total" {*}$total]
set macros [lindex [dict get $power macros] 3]
lappend lines [format "power groups: standard cells %.4f mW here, %.4f mW in the idle-power check's busy row" [expr {[lindex $total 3] - $macros}] $check_busy_cells_mw]
set area_all 0.0
foreach group $group_names { set area_all [expr {$area_all + [dict get $areas $group]}] }
lappend lines [format "%-20s %12s %7s %9s" group area_um2 share cells]
foreach group $group_names {
  if {$group eq "register_clock_pins"} continue
  lappend lines [format "%-20s %12.2f %6.2f%% %9d" $group [dict get $areas $group] [expr {100.0 * [dict get $areas $group] / $area_all}] [dict get $counts $group]]
}
set cells_area [expr {$area_all - [dict get $areas macros] - [dict get $areas physical]}]
lappend lines [format "power groups: standard-cell area %.2f um2 without taps and fill, %.2f um2 with them, macros %.2f um2" \
  $cells_area [expr {$cells_area + [dict get $areas physical]}] [dict get $areas macros]]
set failures {}
if {abs([lindex $sum 3] - [lindex $total 3]) > 1e-3 * [lindex $total 3]} { lappend failures "the groups do not sum to the total" }
if {[dict get $counts unclassified]} { lappend failures "[dict get $counts unclassified] instances are in no group" }
if {abs([lindex $total 3] - $macros - $check_busy_cells_mw) > 1e-3 * $check_busy_cells_mw} {
  lappend failures "the busy window's standard-cell power differs from the idle-power check's"
}
foreach failure $failures { lappend lines "power groups: FAIL $failure" }
lappend lines "POWER GROUPS [expr {[llength $failures] ? "FAIL" : "PASS"}]"
set file [open $::env(REPORT_PREFIX).groups.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
