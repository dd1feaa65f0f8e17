# slow and fast views, with the macros' typical view in both
proc read_corner_views {} {
  global platform lib_dir vt_tags macro_master
  define_corners slow fast
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/$macro_master.lef
  foreach {corner process} {slow SS fast FF} {
    foreach tag $vt_tags {
      foreach family {INVBUF SIMPLE AO OA SEQ} {
        # the oldest release of each view, as the platform lists them
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${tag}VT_${process}_nldm_*.lib*]] 0]
      }
    }
    read_liberty -corner $corner $lib_dir/$macro_master.lib
  }
}

# a stage starts from the last one's database, at both corners, under the functional constraints
proc open_stage {database tree_built} {
  global signal_layers clock_layers dont_use_cells
  read_corner_views
  read_db $database
  set ::clock_tree_built $tree_built
  read_constraints func
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

# timing at both corners, to a file of its own for each stage
proc report_stage {stage} {
  global reports
  set setup_file $reports/${stage}_setup.txt
  set hold_file $reports/${stage}_hold.txt
  file delete $setup_file $hold_file
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end >> $setup_file
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end >> $hold_file
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} >> $setup_file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $hold_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
  foreach corner {slow fast} {
    puts [format "%s %s: setup %.1f ps, hold %.1f ps" $stage $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# The technology LEF gives the cut layers no resistance, so extraction alone would leave the vias
# out. The kit's RC settings give them, and sign-off extracts with the same values.
proc extract_routed {spef} {
  global platform
  set file [open $platform/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $file
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Scan enable and test mode are held by case analysis in the functional constraints, so the timer
# gives their nets no transition and repair would leave them weak. They switch in test, so limits
# are repaired, and counted, with the case analysis lifted.
set scan_held_ports {scan_en scan_mode}
proc without_scan_case {script} {
  global scan_held_ports
  unset_case_analysis [get_ports $scan_held_ports]
  set status [catch {uplevel 1 $script} result options]
  foreach port $scan_held_ports {
    set_case_analysis 0 [get_ports $port]
  }
  return -options $options $result
}
proc repair_limits {args} {
  without_scan_case [list repair_design {*}$args]
}
proc slew_violations {} {
  without_scan_case {
    with_output_to_variable text { report_check_types -max_slew -violators }
  }
  return [llength [regexp -all -inline {VIOLATED} $text]]
}

# The tree builder aims its slew at the register pins only, and a few nets higher in the tree
# came out over the 60 ps clock transition once routed. Such a net gets the next larger buffer.
set clock_driver_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc strengthen_clock_drivers {aim} {
  global clock_driver_sizes
  set changed 0
  foreach net [get_nets -hierarchical clknet*] {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $aim} continue
    set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set index [lsearch -exact $clock_driver_sizes [get_property $cell ref_name]]
    if {$index < 0 || $index == [llength $clock_driver_sizes] - 1} continue
    replace_cell $cell [lindex $clock_driver_sizes [expr {$index + 1}]]
    incr changed
  }
  puts "clock drivers made larger for a slew over $aim ps: $changed"
  return $changed
}

# Rounds of repair on extracted wires, each routing the changed nets again, until no transition is
# over its limit. Repair aims 20% under the limit, which leaves the stricter data transition of a
# later hold and slew ECO few pins to mend, and clock nets aim at 55 ps. The caller has read the
# parasitics of the routed design.
set routed_slew_margin 20
set routed_clock_slew_aim 55.0
proc repair_extracted {spef rounds} {
  global routed_slew_margin routed_clock_slew_aim
  for {set round 1} {$round <= $rounds} {incr round} {
    global_route -start_incremental
    repair_limits -slew_margin $routed_slew_margin
    strengthen_clock_drivers $routed_clock_slew_aim
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin 0.0
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_in_detail
    extract_routed $spef
    set over [slew_violations]
    puts "repair round $round leaves $over pins over their transition limit on the extracted wires"
    if {$over == 0} break
  }
  return $over
}

# a detailed route that ends with markers left is followed by another that goes on from its wires
proc route_in_detail {} {
  global route_options reports
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route {*}$route_options
    set file [open $reports/route_drc.rpt]
    set markers [llength [regexp -all -inline {violation type:} [read $file]]]
    close $file
    puts "$markers router markers after detailed routing call $call"
    if {$markers == 0} return
  }
  error "$markers router markers left after three calls of detailed routing"
}

# Detailed route on M2 to M7, with M1 only to reach pins. Wires that the router drew on M1 beside a
# cell's own pin widened the metal over the cell's V0, which the deck flags (V0.M1.AUX.3).
proc set_route_options {reports} {
  set ::route_options [list -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
}

# fill, without decaps, whose metal can break spacing to the routed wires
proc filler_masters {} {
  global vt_tags
  return [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
}
proc fill_and_connect {} {
  filler_placement [filler_masters]
  check_placement -verbose
  global_connect
}

# antennas; the kit has no diode cell, so any repair is by metal bridges
proc repair_routed_antennas {} {
  global reports
  set count [check_antennas -report_file $reports/antenna.txt]
  puts "$count antenna violations after detailed routing"
  if {$count > 0} {
    repair_antennas -jumper_only
    route_in_detail
    set count [check_antennas -report_file $reports/antenna.txt]
    puts "$count antenna violations after repair"
  }
}

# the routed design as the next stages read it, with a netlist of the logic alone
proc write_routed {name} {
  global results tap_master
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog -remove_cells [concat [filler_masters] $tap_master] $results/$name.v
}

# A pin that the repair rounds leave over its limit gets a stronger driver of the same kind, and
# its net's wires are taken out so that the router leads it anew.
set data_driver_sizes {x2 x3 x4 x5 x6f x8 x10 x12 x12f x16f x24}
proc strengthen_slew_drivers {} {
  global data_driver_sizes
  without_scan_case {
    with_output_to_variable text { report_check_types -max_slew -violators }
  }
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} { lappend nets [get_full_name [get_nets -of_objects $pin]] }
  }
  set changed 0
  foreach name [lsort -unique $nets] {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
    if {![llength $driver]} continue
    set cell [get_cells -of_objects $driver]
    if {![regexp {^BUF(x[0-9]+f?)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> size vt]} continue
    set index [lsearch -exact $data_driver_sizes $size]
    if {$index < 0 || $index == [llength $data_driver_sizes] - 1} continue
    replace_cell $cell BUF[lindex $data_driver_sizes [expr {$index + 1}]]_ASAP7_75t_$vt
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  puts "drivers made larger for a transition over the limit: $changed"
  return $changed
}

# steps that a later stepping adds at named points of the stages
proc stepping_step {name} {}

# a later stepping's stage procedures, read over these
if {[info exists ::env(STEPPING_STAGE)]} {
  source $::env(STEPPING_STAGE)
}
