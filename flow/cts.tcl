source flow/settings.tcl
source flow/stage.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

open_stage $results/place.odb 0
set block [ord::get_db_block]

# root clock gates beside the clock pin
set gate_reach 60.0
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
foreach gate [get_cells -hier u_cg_*.u_icg] {
  set inst [$block findInst [get_full_name $gate]]
  set box [$inst getBBox]
  set distance [microns [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]]
  puts [format "cts: %-20s %6.1f um from the clock pin" [get_full_name $gate] $distance]
  if {$distance > $gate_reach} {
    error "cts: [get_full_name $gate] stands $distance um from the clock pin, over $gate_reach"
  }
}

# clock gates of the settings' cell
if {$clock_gate_master ne ""} {
  foreach gate [get_cells -hier u_cg_*.u_icg] {
    replace_cell $gate $clock_gate_master
  }
}

# a buffer on every switching port, ahead of the tree, so that ports drive and see one known cell
buffer_ports -inputs -outputs
detailed_placement

# The platform prices clock wires at 51 ohm/um, while the trunks run on M5 and above at about 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# tree of the settings' buffers, strongest at the root, for the 60 ps clock transition
# options of the tree builder that are not OpenROAD's come from the make include (skew bound, slew aim)
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
if {$leaf_buffer ne ""} { lappend tree_options -sink_clustering_buffer $leaf_buffer }
if {$leaf_sinks ne ""} { lappend tree_options -sink_clustering_size $leaf_sinks }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_max_diameter $leaf_diameter {*}$tree_options

# port budgets and propagated clocks from the built tree
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock nets aim at 50 ps at the slow corner, for room under the 60 ps limit once routed
set clock_slew_aim 50.0
strengthen_clock_drivers $clock_slew_aim
estimate_parasitics -placement

# clock latency at a pin, midway between its early and late arrival
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
proc macro_latency {buffer corner} {
  return [mean [lmap pin [get_pins $buffer.*.u_macro/clk] { clock_arrival $pin $corner }]]
}

# nets of the tree ahead of every clock gate
proc ungated_tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [$block findNet clk]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

# The macros' 50 ps hold on address and write data is met by skew: each SRAM gate is hung on the
# ungated tree net near it that brings its macros closest to the lead on the register leaves.
set macro_lead 60.0
set hang_reach 25.0
set register_latency [mean_clock_arrival clk slow]
set hang_report {}
foreach gate [get_cells -hier u_cg_sram_*.u_icg] {
  regexp {u_cg_sram_([ab])} [get_full_name $gate] -> letter
  set buffer u_buf_$letter
  set inst [$block findInst [get_full_name $gate]]
  set clock_input [$inst findITerm CLK]
  set home [$clock_input getNet]
  set gate_box [$inst getBBox]
  set lead_before [expr {$register_latency - [macro_latency $buffer slow]}]
  set best [list $home $lead_before]
  foreach net [ungated_tree_nets] {
    set driver [$net getFirstOutput]
    if {$net eq $home || $driver eq "NULL"} continue
    set driver_box [[$driver getInst] getBBox]
    set distance [microns [expr {abs([$driver_box xCenter] - [$gate_box xCenter]) + abs([$driver_box yCenter] - [$gate_box yCenter])}]]
    if {$distance > $hang_reach} continue
    $clock_input disconnect
    $clock_input connect $net
    estimate_parasitics -placement
    set lead [expr {$register_latency - [macro_latency $buffer slow]}]
    if {abs($lead - $macro_lead) < abs([lindex $best 1] - $macro_lead)} { set best [list $net $lead] }
  }
  lassign $best net lead
  $clock_input disconnect
  $clock_input connect $net
  lappend hang_report [format "%-20s %-24s -> %-24s lead %5.1f -> %5.1f ps" [get_full_name $gate] \
    [$home getName] [$net getName] $lead_before $lead]
}
estimate_parasitics -placement
puts [join $hang_report "\n"]

# setup first, then hold at both corners with few buffers
set setup_margin 10.0
set hold_margin 2.0
set hold_buffers_before [llength [get_cells -hier hold*]]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set hold_buffers [expr {[llength [get_cells -hier hold*]] - $hold_buffers_before}]

# latency and skew at each corner, registers and macros apart
set table [open $reports/cts_clock.txt w]
puts $table [join $hang_report "\n"]
puts $table [format "%-6s %-10s %8s %8s %8s %8s" corner sinks min_ps mean_ps max_ps spread_ps]
foreach corner {slow fast} {
  set groups [dict create registers {}]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match *u_macro $name]} {
      dict lappend groups [lindex [split $name .] 0] [clock_arrival $pin $corner]
    } elseif {![string match *u_icg $name]} {
      dict lappend groups registers [clock_arrival $pin $corner]
    }
  }
  dict for {group times} $groups {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $table [format "%-6s %-10s %8.1f %8.1f %8.1f %8.1f" $corner $group $low [mean $times] $high [expr {$high - $low}]]
  }
}
puts $table "hold buffers added: $hold_buffers"
close $table
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1 >> $reports/cts_clock.txt
  report_clock_latency -scenes $corner -digits 1 >> $reports/cts_clock.txt
}

# timing at both corners
report_stage cts
check_setup -verbose > $reports/cts_check_setup.txt
report_design_area
set table [open $reports/cts_clock.txt]
puts [read $table]
close $table

write_db $results/cts.odb
write_def $results/cts.def
