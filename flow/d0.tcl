# stepping D0, read over A0's settings: C0's methods, then D0's own
source flow/c0.tcl

# Every port at the layer, place and size of C1's routed DEF (flow/d0_pins.tsv), and no pin placer: the
# placer orders pins from the netlist, and D0's netlist differs from the one that C1's pins were placed for.
proc stepping_pins {} {
  set table [open flow/d0_pins.tsv]
  set placed 0
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} continue
    lassign [split $line "\t"] name layer x y width height status
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    if {$status eq "PLACED"} {
      foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] { $bpin setPlacementStatus PLACED }
    }
    incr placed
  }
  close $table
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
  }
  if {$placed != $ports} {
    error "floorplan: $ports signal ports, $placed in flow/d0_pins.tsv"
  }
}
