source handoff/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

open_level $corner

# The model is written from the mode's constraints without their driving cells, because the timer
# would count the clock driver's delay into every arc and so hide hold at the chip.
set file [open $out/${design}_$mode.sdc]
set lines [lsearch -all -inline -not -glob [split [read $file] "\n"] {set_driving_cell *}]
close $file
if {[info exists ::env(MODEL_DERATES)] && $::env(MODEL_DERATES) eq "none"} {
  set lines [lsearch -all -inline -not -glob $lines {set_timing_derate *}]
}
set file [open $work/${mode}_undriven.sdc w]
puts $file [join $lines "\n"]
close $file
read_quietly [list read_sdc $work/${mode}_undriven.sdc]

set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -corner $corner -library_name $library -cell_name $design $::env(MODEL_FILE)
