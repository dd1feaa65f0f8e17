source [file join [file dirname [info script]] read_layout.tcl]
set slvt_limit [setting SLVT_LIMIT_PCT 32.0]
set hold_limit [setting HOLD_LIMIT_PCT 10.0]
set hold_pattern [setting HOLD_PATTERN hold*]

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

# each instance by role, kind, threshold and origin
set kinds {
  flop      {SDF* DFF*}
  latch     {DLL* DHL*}
  clockgate {ICG*}
  buffer    {BUF* HB*}
  inverter  {INV*}
  adder     {FA* HA* MAJ*}
  tie       {TIE*}
}
set count [dict create]
set area [dict create]
proc add {key value} {
  global count area
  dict incr count $key
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $value}]
}
proc total {figures key} { return [expr {[dict exists $figures $key] ? [dict get $figures $key] : 0}] }

set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    add role:macro $size
    continue
  }
  switch -- [$master getType] {
    CORE_WELLTAP { add role:tap $size; continue }
    CORE_SPACER { add role:fill $size; continue }
    CORE - CORE_TIEHIGH - CORE_TIELOW { add role:cell $size }
    default { lappend faults "$name has class [$master getType], which is not counted"; continue }
  }

  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
    lappend faults "$name has no threshold suffix"
    set tag none
  }
  add vt:$tag $size
  set kind logic
  dict for {candidate patterns} $kinds {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set kind $candidate }
    }
  }
  add kind:$kind $size
  if {[string match $hold_pattern [$inst getName]]} {
    add origin:hold $size
  } elseif {[$inst getSourceType] eq "TIMING"} {
    add origin:repair $size
  }
}

# figures
set cells [total $count role:cell]
set cell_area [total $area role:cell]
set macro_area [total $area role:macro]
if {$cells == 0} {
  puts "stats: FAIL no standard cells in $::env(DEF_FILE)"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $macro_area + [total $area role:tap]) / $core_area}]
set slvt_share [expr {100.0 * [total $count vt:SL] / $cells}]
set hold_share [expr {100.0 * [total $area origin:hold] / $cell_area}]

set report {}
lappend report "stats: [$block getName] from $::env(DEF_FILE)"
lappend report [format "stats: core %.1f um2, standard cells %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
lappend report [format "stats: utilization %.2f%% (standard cells and macros over the core), %.2f%% with the taps" \
  $utilization $with_taps]
lappend report [format "stats: not counted as cells: %d taps (%.1f um2), %d fill and decap cells (%.1f um2)" \
  [total $count role:tap] [total $area role:tap] [total $count role:fill] [total $area role:fill]]
lappend report "stats: hold buffers are the instances named $hold_pattern, repair cells the others that repair added"
lappend report [format "%-10s %-10s %8s %7s %10s %7s" group name cells share area_um2 share]
set rows [concat [lmap kind [concat [dict keys $kinds] logic] {list kind $kind}] \
  {{vt R} {vt L} {vt SL} {origin repair} {origin hold}}]
foreach row $rows {
  set key [join $row :]
  lappend report [format "%-10s %-10s %8d %6.2f%% %10.1f %6.2f%%" {*}$row [total $count $key] \
    [expr {100.0 * [total $count $key] / $cells}] [total $area $key] [expr {100.0 * [total $area $key] / $cell_area}]]
}
lappend report [format "%-10s %-10s %8d %7s %10.1f" role macro [total $count role:macro] "" $macro_area]
lappend report [format "%-10s %-10s %8d %7s %10.1f" role cells $cells "" $cell_area]

# limits
set failed 0
foreach {figure value relation limit} [list \
    slvt_share_of_cells_pct $slvt_share <= $slvt_limit \
    hold_buffer_area_pct $hold_share < $hold_limit] {
  set pass [expr "$value $relation $limit"]
  lappend report [format "check %-24s %6.2f %-2s %6.2f  %s" $figure $value $relation $limit [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} { incr failed }
}
foreach fault $faults {
  lappend report "stats: FAIL $fault"
  incr failed
}
lappend report "CELL STATS [expr {$failed ? "FAIL" : "PASS"}]"

set file [open $::env(REPORT_FILE) w]
puts $file [join $report "\n"]
close $file
puts [join $report "\n"]
exit [expr {$failed ? 1 : 0}]
