# placement's wire estimate of a routed design against the extracted wires of the same nets
source flow/settings.tcl
source flow/stage.tcl
read_corner_views
read_def $::env(DEF_FILE)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(WIRE_RC_FILE)]} { source $::env(WIRE_RC_FILE) }

# every 25th signal net of two or more pins, clock nets left out
set sample {}
set index 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[string match clknet* [$net getName]] || [$net getName] eq "clk"} continue
  if {[incr index] % 25 == 0} { lappend sample [$net getName] }
}

proc wire_caps {names} {
  set caps {}
  foreach name $names {
    with_output_to_variable text [list report_net -digits 5 $name]
    if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> cap]} {
      error "wire_estimate: no wire capacitance in the report of $name"
    }
    lappend caps $cap
  }
  return $caps
}

estimate_parasitics -placement
set estimated [wire_caps $sample]
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF_FILE) }
set extracted [wire_caps $sample]

set out [open $::env(REPORT_FILE) w]
puts $out "net estimated_ff extracted_ff"
foreach name $sample estimate $estimated extract $extracted {
  puts $out "$name $estimate $extract"
}
close $out
puts "wire_estimate: [llength $sample] nets written to $::env(REPORT_FILE)"
