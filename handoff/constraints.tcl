source handoff/common.tcl
set mode $::env(MODE)

# The port budgets count from the mean clock arrival, which only the built tree gives, so the project's
# constraints are read with every corner and its parasitics loaded, and written back as the timer holds them.
open_level {SS TT FF}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
write_sdc -digits 4 $work/${mode}_written.sdc

# The written driving cells name the slow library, which no other corner has; the cell name alone finds
# the cell in whichever corner is loaded.
set file [open $work/${mode}_written.sdc]
set lines [split [read $file] "\n"]
close $file
set file [open $out/${design}_$mode.sdc w]
puts $file "# $mode mode of $design, written by the timer from $::env(SDC_DIR)/$mode.sdc after the clock tree"
puts $file "# times in ps, loads in fF; the reasons of the exceptions stand in $::env(SDC_DIR)/$mode.sdc"
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $file $line
}
close $file
