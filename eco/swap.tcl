# The last step of the B0 ECO, sourced by eco/b0.tcl after its setup on sign-off's parasitics of the
# last round. Each round's routing moves the wires and the coupling of nets that it did not change, so
# that a few pins come back over the limit after every round (158, 20, 7 and then 2 over 90 ps at SS).
# Here the driver of each net over the selection threshold takes a faster threshold of the same cell.
# A cell's thresholds differ in their implant layers alone, so no wire moves, no other net's parasitics
# change, and sign-off's parasitics of the start still hold for the result.

set thresholds {R L SL}

# the same cell in each faster threshold, slowest first
proc faster_masters {master} {
  global thresholds dont_use_cells
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base tag]} { return {} }
  set found {}
  foreach other [lrange $thresholds [expr {[lsearch $thresholds $tag] + 1}] end] {
    set name ${base}_ASAP7_75t_$other
    set barred 0
    foreach pattern $dont_use_cells { if {[string match $pattern $name]} { set barred 1 } }
    if {!$barred && [[ord::get_db] findMaster $name] ne "NULL"} { lappend found $name }
  }
  return $found
}

free_test_pins
set driven [dict create]
dict for {corner process} $corners {
  foreach entry [selected_violators $corner] {
    set net [report_net [lindex $entry 0]]
    if {$net ne "NULL"} { dict set driven [$net getName] $net }
  }
}
puts "b0: [dict size $driven] nets over $slew_select ps at some corner"

set swaps 0
set open_nets {}
dict for {name net} $driven {
  set before [worst_slew $net]
  if {$before <= $slew_select} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || [$net getSigType] eq "CLOCK" || [frozen $driver]} {
    lappend open_nets [format "%s %.1f ps: its driver is frozen or absent" $name $before]
    continue
  }
  set original [[$driver getMaster] getName]
  set setup_before [feeding_slack $driver]
  set chosen ""
  foreach candidate [faster_masters [$driver getMaster]] {
    replace_cell [sta::db_to_sta_inst $driver] $candidate
    set after [worst_slew $net]
    if {$after <= $slew_aim && [feeding_slack $driver] >= min($setup_before, $setup_floor)} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [sta::db_to_sta_inst $driver] $original
    lappend open_nets [format "%s %.1f ps: no faster threshold of %s brings it under %.0f ps" $name $before \
      $original $slew_aim]
    continue
  }
  incr swaps
  record swap [$driver getName] $original $chosen $name $before $after $setup_before [feeding_slack $driver] 0.0
}
hold_test_pins
close $fixes
set file [open $reports/b0_open.txt w]
puts $file [join $open_nets "\n"]
close $file
close [open $reports/b0_regrown.txt w]
puts "b0: $swaps drivers take a faster threshold, [llength $open_nets] nets left"
census swap
write_in_place
