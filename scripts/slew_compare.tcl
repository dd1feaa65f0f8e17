# slews at the named pins under two sets of parasitics of the slow corner, with driver and fanout
source flow/settings.tcl
source flow/stage.tcl
open_stage $::env(CHECK_DB) 1
set pins {}
set file [open $::env(PINS_FILE)]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} { lappend pins [lindex $line 0] }
}
close $file
if {![llength $pins]} { error "slew compare: no pins in $::env(PINS_FILE)" }

set readings {}
foreach spef [split $::env(SPEF_FILES) ","] {
  read_spef -corner slow $spef
  set values {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "slew compare: no pin $name in the database" }
    lappend values [format %.1f [get_property $pin slew_max]]
  }
  lappend readings $values
}

set out [open $::env(OUT_FILE) w]
puts $out "pin,net,driver,driver_cell,fanout,[join [lmap spef [split $::env(SPEF_FILES) ,] { file tail $spef }] ,]"
foreach name $pins index [lsearch -all $pins *] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set driver_cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
  set fanout [expr {[llength [get_pins -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net]]}]
  set driver_name [expr {[llength $driver] ? [get_full_name $driver] : "port"}]
  puts $out [join [list $name [get_full_name $net] $driver_name $driver_cell $fanout {*}[lmap values $readings { lindex $values $index }]] ,]
}
close $out
