source flow/settings.tcl
source flow/stage.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set spef_dir $::env(SPEF_DIR)
set sdc_dir $::env(SDC_DIR)

# limits of the reliability review, as the patched constraints set them
set data_slew_limit 90.0
# Pins within 2 ps of the limit are taken too: rerouting a round's nets moves the coupling of their
# neighbours, and the third round on the signed-off A0 left four untouched pins at 90.00 to 90.02 ps.
set slew_select 88.0
set slew_aim 86.0
set hold_aim 1.5
set setup_floor 30.0
set move_limit 2
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set slew_buffer BUFx6f_ASAP7_75t_R
set buffer_slew 40.0
set split_fanout 8

# the three corners that sign-off times, each with its own parasitics
set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
dict for {corner process} $corners {
  foreach tag $vt_tags {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${tag}VT_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $lib_dir/$macro_master.lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
proc read_parasitics {} {
  global corners spef_dir
  dict for {corner process} $corners {
    read_spef -corner $corner [file join $spef_dir [string map [list CORNER $process] $::env(SPEF_NAME)]]
  }
}
read_parasitics

# Sign-off judges slew with the test pins free, so the scan enable's tree counts too: slew is read and
# repaired without the mode's case analysis, timing with it.
set test_ports [get_ports {scan_en scan_mode}]
proc free_test_pins {} { unset_case_analysis $::test_ports }
proc hold_test_pins {} { set_case_analysis 0 $::test_ports }

# pins over their slew limit at one corner, as {pin slew limit}
proc slew_violators {corner} {
  with_output_to_variable text {report_check_types -max_slew -violators -scenes $corner}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+} $line -> pin limit slew]} {
      lappend found [list $pin $slew $limit]
    }
  }
  return $found
}

proc hold_ends {corner margin} {
  return [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 200000 \
    -endpoint_path_count 1]
}

# counts of one moment of the ECO, for the run record
proc census {stage} {
  global corners data_slew_limit reports
  set lines {}
  set cell_area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  lappend lines [format "%s: %d cells, %.1f um2" $stage $cells $cell_area]
  lappend lines [format "%-8s %-7s %9s %9s %9s %9s %9s %9s" stage corner setup_ps hold_ps hold_ends data_over data_worst clock_over]
  set timing [dict create]
  dict for {corner process} $corners {
    dict set timing $corner [list [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] \
      [llength [hold_ends $corner 0.0]]]
  }
  free_test_pins
  dict for {corner process} $corners {
    set data {}
    set clock {}
    foreach entry [slew_violators $corner] {
      lassign $entry pin slew limit
      if {$limit < $data_slew_limit} { lappend clock $slew } else { lappend data $slew }
    }
    set worst [expr {[llength $data] ? [tcl::mathfunc::max {*}$data] : 0.0}]
    lappend lines [format "%-8s %-7s %9.1f %9.1f %9d %9d %9.1f %9d" $stage $process {*}[dict get $timing $corner] \
      [llength $data] $worst [llength $clock]]
  }
  hold_test_pins
  set file [open $reports/b0_counts.txt a]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
}
file delete $reports/b0_counts.txt
census start

# the clock tree, registers and macros stay as they are
proc frozen {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {*SDF*} [$master getName]] || [string match {DFF*} [$master getName]] ||
      [string match {DLL*} [$master getName]] || [string match {ICG*} [$master getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# the same function in larger sizes and the same threshold, smallest first
proc larger_masters {master} {
  global dont_use_cells
  set name [$master getName]
  if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name -> base size tag]} { return {} }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set found {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      set other_name [$other getName]
      if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_${tag}\$" $other_name]} continue
      set other_area [expr {[$other getWidth] * [$other getHeight]}]
      if {$other_area <= $area} continue
      if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
      set barred 0
      foreach pattern $dont_use_cells { if {[string match $pattern $other_name]} { set barred 1 } }
      if {!$barred} { lappend found [list $other_area $other_name] }
    }
  }
  return [lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }]
}

proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

# the database net of a pin or port that a timing report names
proc report_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return [[sta::sta_to_db_port $port] getNet]
  }
  return NULL
}

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $worst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# worst setup slack at the nets that feed an instance, which a larger input load slows
proc feeding_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set worst [expr {min($worst, [get_property [sta_pin $other] slack_max])}] }
    }
  }
  return $worst
}

set changed [dict create]
set fixes [open $reports/b0_fixes.tsv w]
puts $fixes [join {kind instance from to net_or_pin before_ps after_ps setup_before_ps setup_after_ps area_um2} "\t"]
proc record {kind inst from to where before after setup_before setup_after area} {
  global fixes
  puts $fixes [join [list $kind $inst $from $to $where [format %.1f $before] [format %.1f $after] \
    [format %.1f $setup_before] [format %.1f $setup_after] [format %.4f $area]] "\t"]
}
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# the routed path of a net from its driver to one load, as points in database units
proc routed_path {net from to} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set edges [dict create]
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
          $::odb::dbWireDecoder_VWIRE]} {
        set previous ""
      }
      continue
    }
    if {$previous ne "" && $previous ne $point} {
      dict lappend edges $previous $point
      dict lappend edges $point $previous
    }
    set previous $point
  }
  if {![dict size $edges]} { return {} }

  # the wire's nodes nearest the two pins, and the shortest way between them
  set ends {}
  foreach pin [list $from $to] {
    lassign $pin x y
    set best ""
    foreach node [dict keys $edges] {
      set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $node] }
    }
    lappend ends [lindex $best 1]
  }
  lassign $ends source target
  set distance [dict create $source 0]
  set previous_node [dict create]
  set pending [list $source]
  while {[llength $pending]} {
    set pending [lsort -integer -index 0 [lmap node $pending { list [dict get $distance $node] $node }]]
    set pending [lmap entry $pending { lindex $entry 1 }]
    set pending [lassign $pending node]
    if {$node eq $target} break
    foreach next [dict get $edges $node] {
      set length [expr {[dict get $distance $node] + abs([lindex $next 0] - [lindex $node 0]) + \
        abs([lindex $next 1] - [lindex $node 1])}]
      if {![dict exists $distance $next] || $length < [dict get $distance $next]} {
        dict set distance $next $length
        dict set previous_node $next $node
        if {$next ni $pending} { lappend pending $next }
      }
    }
  }
  if {![dict exists $distance $target]} { return {} }
  set path [list $target]
  while {[lindex $path 0] ne $source} {
    set path [linsert $path 0 [dict get $previous_node [lindex $path 0]]]
  }
  return $path
}

proc path_length {path} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# the point a given length along a path
proc point_along {path along} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$step > 0 && $along <= $step} {
      set share [expr {double($along) / $step}]
      return [list [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    set along [expr {$along - $step}]
  }
  return [lindex $path end]
}

# Over a macro no cell can stand: the nearest point along the path outside every macro and its halo.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc free_point {path along} {
  global macro_boxes
  set length [path_length $path]
  set step [dbu 1.0]
  for {set offset 0} {$offset <= $length} {incr offset $step} {
    foreach candidate [list [expr {$along + $offset}] [expr {$along - $offset}]] {
      if {$candidate < 0 || $candidate > $length} continue
      lassign [point_along $path $candidate] x y
      set inside 0
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
      }
      if {!$inside} { return [list $x $y] }
    }
  }
  return {}
}

# Cells that changed are legalized with every other cell locked, so that only they move. The placer
# leaves estimated parasitics behind, so sign-off's are read again for every net that kept its pins.
proc legalize {names} {
  global block move_limit
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $move_limit
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  read_parasitics
}

proc distance_um {a b} {
  return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# every signal net's routed length before the edits, to find the nets that the router leads anew
proc routed_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set lengths [$net getName] [$wire getLength] }
  }
  return $lengths
}
set lengths_before [routed_lengths]

# Nets near the data limit before the edits, by their worst slew at any corner: a rerouted net among
# them that came back longer may break the limit, though it grew less than the rule below asks.
set watch_slew 70.0
set watched [dict create]
free_test_pins
set_max_transition $watch_slew [current_design]
dict for {corner process} $corners {
  foreach entry [slew_violators $corner] {
    lassign $entry pin slew limit
    if {$limit < $watch_slew} continue
    set net [report_net $pin]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $watched $name] || $slew > [dict get $watched $name]} { dict set watched $name $slew }
  }
}
set_max_transition $data_slew_limit [current_design]
hold_test_pins
puts "b0: [dict size $watched] nets over $watch_slew ps at some corner before the edits"

# data pins over the selection threshold at one corner, with the test pins free
proc selected_violators {corner} {
  global slew_select data_slew_limit
  set_max_transition $slew_select [current_design]
  set found [lsearch -all -inline -index 2 -real -exact [slew_violators $corner] $slew_select]
  set_max_transition $data_slew_limit [current_design]
  return $found
}

# A round that finds nothing over its threshold writes its start unchanged, so that the router does
# not touch a finished layout.
free_test_pins
set over 0
dict for {corner process} $corners {
  incr over [llength [selected_violators $corner]]
}
hold_test_pins
dict for {corner process} $corners {
  incr over [llength [hold_ends $corner $hold_aim]]
}
# the database as it stands, with the ECO's own extraction, for a step that leaves every wire in place
proc write_in_place {} {
  global results
  write_routed final
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_routed $results/final.spef
}
if {$over == 0} {
  puts "b0: nothing over a limit on the start's parasitics; the start is written unchanged"
  close $fixes
  close [open $reports/b0_open.txt w]
  close [open $reports/b0_regrown.txt w]
  write_in_place
  exit
}

# The last step changes thresholds only and routes nothing (eco/swap.tcl).
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "swap"} {
  source eco/swap.tcl
  exit
}

# fillers out, and the routes open for edits
remove_fillers
global_route -start_incremental

# transition: nets over the selection threshold at any corner, by their driver, with their routed
# paths taken before any edit removes the wires
free_test_pins
set driven [dict create]
dict for {corner process} $corners {
  foreach entry [selected_violators $corner] {
    lassign $entry pin slew limit
    set net [report_net $pin]
    if {$net ne "NULL"} { dict set driven [$net getName] $net }
  }
}
set paths [dict create]
dict for {name net} $driven {
  set driver NULL
  set worst NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {![$iterm isInputSignal]} continue
    if {$worst eq "NULL" || [get_property [sta_pin $iterm] slew_max] > [get_property [sta_pin $worst] slew_max]} {
      set worst $iterm
    }
  }
  if {$driver eq "NULL" || $worst eq "NULL"} continue
  dict set paths $name [routed_path $net [lrange [$driver getAvgXY] 1 2] [lrange [$worst getAvgXY] 1 2]]
}
puts "b0: [dict size $driven] nets over $slew_select ps at some corner, [dict size $paths] routed paths"

# a larger driver first, where the driver may change
set to_buffer {}
set resized [dict create]
dict for {name net} $driven {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set before [worst_slew $net]
  if {$before <= $slew_select} continue
  if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [frozen $driver]} {
    lappend to_buffer $net
    continue
  }
  set original [[$driver getMaster] getName]
  set location [list {*}[$driver getLocation] [$driver getOrient]]
  set setup_before [feeding_slack $driver]
  set chosen ""
  foreach candidate [larger_masters [$driver getMaster]] {
    replace_cell [sta::db_to_sta_inst $driver] $candidate
    set after [worst_slew $net]
    set setup_after [feeding_slack $driver]
    if {$after <= $slew_aim && $setup_after >= min($setup_before, $setup_floor)} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [sta::db_to_sta_inst $driver] $original
    lappend to_buffer $net
    continue
  }
  dict set resized [$driver getName] [list $original $location $net]
  record size [$driver getName] $original $chosen $name $before $after $setup_before $setup_after \
    [expr {[master_area $chosen] - [master_area $original]}]
}

# A larger cell that finds no room within the move limit takes its old size and place back, and its
# net a buffer instead. The others are placed again around it, until none goes too far.
set kept $resized
set returned 0
while {1} {
  legalize $kept
  set back {}
  dict for {name entry} $kept {
    if {[distance_um [[$block findInst $name] getLocation] [lindex $entry 1]] > $move_limit} { lappend back $name }
  }
  if {![llength $back]} break
  foreach name $back {
    lassign [dict get $kept $name] original location net
    set inst [$block findInst $name]
    record return $name [[$inst getMaster] getName] $original [$net getName] 0 0 0 0 0
    replace_cell [sta::db_to_sta_inst $inst] $original
    $inst setOrient [lindex $location 2]
    $inst setLocation {*}[lrange $location 0 1]
    lappend to_buffer $net
    dict unset kept $name
    incr returned
  }
}
dict for {name entry} $kept {
  dict set changed $name resized
}
puts "b0: [expr {[dict size $resized] - $returned}] drivers resized, $returned given back, [llength $to_buffer] nets left for buffers"

# A buffer beside the driver where the driver's own load is the fault. Otherwise the wire is: most such
# nets run two to five times their pins' distance round the macro rows, so buffers are spaced along
# the routed path. The wire's own share of slew grows with the square of its length; a buffer adds
# about 40 ps of its own.
set buffered [dict create]
foreach net $to_buffer {
  set name [$net getName]
  set before [worst_slew $net]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    if {![$iterm isInputSignal]} continue
    if {[get_property [sta_pin $iterm] slew_max] > $slew_aim} { lappend loads $iterm }
  }
  if {$driver eq "NULL"} continue
  set setup_before [get_property [sta_pin $driver] slack_max]
  set driver_slew [get_property [sta_pin $driver] slew_max]
  set places {}
  set groups {}
  set all [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {($driver_slew > $slew_aim || ![llength $loads]) && [llength $all] >= $split_fanout} {
    # too many loads for any driver: they are split along the net's longer side, a buffer for each share
    set shares [expr {min(4, int(ceil($driver_slew / $slew_aim)) + 1)}]
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set ordered [lmap entry [lsort -integer -index 0 [lmap iterm $all { list [lindex [$iterm getAvgXY] $axis] $iterm }]] {
      lindex $entry 1
    }]
    set size [expr {int(ceil(double([llength $ordered]) / $shares))}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
      lappend groups [lrange $ordered $first [expr {$first + $size - 1}]]
    }
  } elseif {$driver_slew > $slew_aim || ![llength $loads]} {
    lappend groups $all
    lappend places [lrange [$driver getAvgXY] 1 2]
  } elseif {[dict exists $paths $name] && [llength [dict get $paths $name]] > 1} {
    set path [dict get $paths $name]
    set segments [expr {min(4, int(ceil(sqrt(($before - $buffer_slew) / ($slew_aim - $buffer_slew)))))}]
    for {set part [expr {$segments - 1}]} {$part >= 1} {incr part -1} {
      set place [free_point $path [expr {[path_length $path] * $part / $segments}]]
      if {$place ne ""} { lappend places $place }
    }
    if {[llength $places]} { lappend groups $loads }
  }

  # each share of loads gets its buffer by them
  if {[llength $groups] > 1} {
    foreach group $groups {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set place [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins [lmap iterm $group { sta_pin $iterm }] \
        -location [lmap value $place { microns $value }] -buffer_name slew_b0 -net_name slew_b0_net]
      set inst [sta::sta_to_db_inst $buffer]
      dict set buffered [$inst getName] $place
      dict set changed [$inst getName] added
      record split [$inst getName] "" $slew_buffer $name $before 0 $setup_before 0 [master_area $slew_buffer]
    }
    continue
  }
  if {![llength $places] || ![llength $groups]} continue
  set loads [lindex $groups 0]

  # the buffer nearest the loads first, then each one ahead of it
  set pins [lmap iterm $loads { sta_pin $iterm }]
  foreach place $places {
    set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location [lmap value $place { microns $value }] \
      -buffer_name slew_b0 -net_name slew_b0_net]
    set inst [sta::sta_to_db_inst $buffer]
    dict set buffered [$inst getName] $place
    dict set changed [$inst getName] added
    set pins [list [sta_pin [$inst findITerm A]]]
    record buffer [$inst getName] "" $slew_buffer $name $before 0 $setup_before 0 [master_area $slew_buffer]
  }
}
legalize $buffered
set strays 0
dict for {name place} $buffered {
  if {[distance_um [[$block findInst $name] getLocation] $place] > 5.0} { incr strays }
}
puts "b0: [dict size $buffered] slew buffers, $strays of them placed over 5 um from their point"

# New nets have no extracted wires, so they are timed on estimates from the placement. Buffers whose
# nets still break the limit grow in place where they fit.
dict for {name place} $buffered {
  set inst [$block findInst $name]
  set net [output_net $inst]
  set before [worst_slew $net]
  if {$before <= $slew_aim} continue
  set original [[$inst getMaster] getName]
  foreach candidate [larger_masters [$inst getMaster]] {
    replace_cell [sta::db_to_sta_inst $inst] $candidate
    if {[worst_slew $net] <= $slew_aim} break
  }
  record grow $name $original [[$inst getMaster] getName] [$net getName] $before [worst_slew $net] 0 0 \
    [expr {[master_area [[$inst getMaster] getName]] - [master_area $original]}]
}
legalize $buffered
hold_test_pins
flush $fixes
census slew

# Hold: a delay cell at the pin nearest the endpoint whose setup slack can pay for it, so that the
# long crossbar paths from the same registers keep theirs.
proc first_load_pin {path setup_cost} {
  global setup_floor
  set points [lreverse [get_property $path points]]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_clock]} continue
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
    if {[get_property $pin slack_max] - $setup_cost >= $setup_floor} { return $pin }
  }
  return ""
}

proc hold_slack {pin} {
  global corners
  set worst 1e9
  dict for {corner process} $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set ends [dict create]
dict for {corner process} $corners {
  foreach path [hold_ends $corner $hold_aim] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![dict exists $ends $endpoint] || [get_property $path slack] < [lindex [dict get $ends $endpoint] 0]} {
      dict set ends $endpoint [list [get_property $path slack] $corner]
    }
  }
}
puts "b0: [dict size $ends] hold endpoints under $hold_aim ps at some corner"

set held 0
set delay_cells [dict create]
set hold_open {}
foreach entry [lsort -real -index 1 [lmap {endpoint value} $ends { list $endpoint [lindex $value 0] [lindex $value 1] }]] {
  lassign $entry endpoint slack corner
  set end_pin [get_pins -quiet $endpoint]
  if {$end_pin eq ""} { set end_pin [get_ports $endpoint] }
  set slack [hold_slack $end_pin]
  if {$slack >= $hold_aim} continue
  set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $end_pin -group_path_count 1] 0]

  # setup at the slow corner pays the cell's delay; about 25 ps for the smallest
  set load [first_load_pin $path 25.0]
  if {$load eq ""} {
    lappend hold_open [format "%s %.1f ps: no pin on the path has %.0f ps of setup slack to spare" $endpoint $slack $setup_floor]
    continue
  }
  set setup_before [get_property $load slack_max]
  lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
  set cell [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $load \
    -location [list [microns $x] [microns $y]] -buffer_name hold_b0 -net_name hold_b0_net]
  set name [get_full_name $cell]
  set chosen [lindex $hold_cells 0]
  foreach master $hold_cells {
    if {$master ne $chosen} { replace_cell $name $master; set chosen $master }
    set after [hold_slack $end_pin]
    if {$after >= $hold_aim} break
  }
  set setup_after [get_property $load slack_max]
  if {$setup_after < $setup_floor} {
    remove_buffers $name
    lappend hold_open [format "%s %.1f ps: a delay cell at %s leaves %.1f ps of setup" $endpoint $slack \
      [get_full_name $load] $setup_after]
    continue
  }
  dict set changed $name added
  dict set delay_cells $name 1
  incr held
  record hold $name "" $chosen [get_full_name $load] $slack $after $setup_before $setup_after [master_area $chosen]
}
close $fixes
puts "b0: $held delay cells"
set file [open $reports/b0_open.txt w]
puts $file [join $hold_open "\n"]
close $file
legalize $delay_cells
census edits
check_placement -verbose

# the wires of every net whose pins changed or moved are routed again
set rerouted [dict create]
dict for {name kind} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "b0: [dict size $changed] cells changed, [dict size $rerouted] nets to route again"
global_route -end_incremental

# Detailed routing of the ECO. The router's result turns on small changes: with one driver buffered
# rather than resized, three calls left 588 markers where the nets crowd the tracks. The nets at the
# markers then lose their wires and are routed again, up to three times.
proc route_eco {} {
  global route_options reports block
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    for {set call 1} {$call <= 3} {incr call} {
      detailed_route {*}$route_options
      set file [open $reports/route_drc.rpt]
      set text [read $file]
      close $file
      set markers [llength [regexp -all -inline {violation type:} $text]]
      puts "b0: $markers router markers after attempt $attempt, call $call"
      if {$markers == 0} return
    }
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend names $name }
    }
    set names [lsort -unique $names]
    puts "b0: the wires of [llength $names] nets at the markers are taken out and routed again"
    global_route -start_incremental
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
  }
  error "$markers router markers left after three attempts of detailed routing"
}

# routing, antennas, fill and the written database as in A0's repair stage
# The detailed router weighs slew limits when it routes with timing, and under the 90 ps limit it
# led hundreds of untouched nets anew and left over 500 markers; the changed nets route without it.
set_route_options $reports
lappend route_options -no_timing
route_eco

# The router clears its markers by leading nearby nets anew, and an untouched net can come back
# several times longer (one went from 10 to 91 um and broke the slew limit). Such nets lose their
# wires and are routed again, up to three times: those that grew by half and 10 um, and those near
# the limit whose slew, scaled by their growth, would pass it. Each such pass disturbs the nets around
# them, so the rule is kept to nets that would break the limit.
set regrow_factor 1.5
set regrow_extra [dbu 10.0]
set file [open $reports/b0_regrown.txt w]
for {set pass 1} {$pass <= 3} {incr pass} {
  set lengths_after [routed_lengths]
  set grown {}
  dict for {name before} $lengths_before {
    if {[dict exists $rerouted $name] || ![dict exists $lengths_after $name]} continue
    set after [dict get $lengths_after $name]
    if {$after <= $before} continue
    set estimate [expr {[dict exists $watched $name] ? [dict get $watched $name] * $after / $before : 0.0}]
    if {($after > $regrow_factor * $before && $after - $before > $regrow_extra) || $estimate > $data_slew_limit} {
      lappend grown $name
      puts $file [format "pass %d %s %.1f um before, %.1f um after, slew estimate %.1f ps" $pass $name \
        [microns $before] [microns $after] $estimate]
    }
  }
  puts "b0: pass $pass: [llength $grown] untouched nets routed too long"
  if {![llength $grown]} break
  if {$pass == 3} {
    puts $file "[llength $grown] nets still longer after three passes"
    break
  }
  global_route -start_incremental
  foreach name $grown {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  route_eco
}
close $file
repair_routed_antennas
fill_and_connect
write_routed final

# the ECO's own extraction, with the flow's via resistance, for the counts after it and the power check
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_routed $results/final.spef
read_spef -corner typical $results/final.spef
census routed

# what is left over a limit after routing, for the run record
set file [open $reports/b0_open.txt a]
dict for {corner process} $corners {
  foreach entry [slew_violators $corner] {
    lassign $entry pin slew limit
    puts $file [format "%s slew %s %.1f ps, limit %.0f ps" $process $pin $slew $limit]
  }
  foreach path [hold_ends $corner 0.0] {
    puts $file [format "%s hold %s %.1f ps" $process [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $file
