# The chip's worst setup and hold slack through each pin of the engine but its clock. An input pin of
# the model ends its paths, so it is named with -to; a pin of the flat netlist is passed -through.
proc write_pin_slack {path input_option} {
  set file [open $path w]
  puts $file [format "%-20s %10s %10s" pin setup_ps hold_ps]
  set found [dict create]
  foreach pin [get_pins u_engine/*] {
    set name [string range [get_full_name $pin] [string length u_engine/] end]
    if {$name eq "clk"} continue
    set option [expr {[get_property $pin direction] eq "input" ? $input_option : "-through"}]
    set row {}
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side $option $pin]
      lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    puts $file [format "%-20s %10s %10s" $name {*}$row]
    dict set found $name $row
  }
  close $file
  return $found
}
