source flow/settings.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/place.odb"}]
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]

read_views
read_db $database
set block [ord::get_db_block]
set faults {}

# constraints of one mode a session; a warning while reading means a name that matches nothing
foreach mode [split $::env(CHECK_MODE)] {
  utl::teeStringBegin
  read_sdc $sdc_dir/$mode.sdc
  source $platform/setRC.tcl
  set messages [utl::teeStringEnd]
  foreach line [split $messages \n] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
      lappend faults "$mode constraints: $line"
    }
  }

  # unconstrained endpoints, except those that a set_max_delay bounds
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning*" $pin]} {
      continue
    }
    set bounded 0
    set endpoint [get_ports -quiet $pin]
    if {[llength $endpoint] == 0} {
      set endpoint [get_pins -quiet $pin]
    }
    if {[llength $endpoint] == 0 || [catch {find_timing_paths -to $endpoint -path_delay max} paths]} {
      set paths {}
    }
    foreach path $paths {
      if {[get_property $path slack] < 1e6} {
        set bounded 1
      }
    }
    if {!$bounded} {
      lappend faults "$mode: unconstrained endpoint $pin"
    }
  }
}

# macros inside the core, fixed, on the placement grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 16} {
  lappend faults "[llength $macros] macros placed, 16 expected"
}

# every supply pin on its net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# legal placement of the cells
utl::teeStringBegin
check_placement
set messages [utl::teeStringEnd]
if {[string match -nocase "*violation*" $messages] || [string match -nocase "*error*" $messages]} {
  lappend faults "check_placement: $messages"
}

set summary [open $reports/check_placed_$::env(CHECK_MODE).txt w]
foreach fault $faults {
  puts $summary "FAIL $fault"
}
puts $summary "[llength $macros] macros, $supply_pins supply pins, [llength $faults] faults"
close $summary
puts "placed checks: [llength $macros] macros, $supply_pins supply pins, [llength $faults] faults"
foreach fault [lrange $faults 0 20] {
  puts "FAIL $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
