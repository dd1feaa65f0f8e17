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

# The writer gives a gate no output transition from an input held by case analysis, where flat timing
# counts the transition that still reaches it. In shift the reset passes gates whose other input is the
# held scan_mode, so the model is written again with scan_mode cut by a false path, and rst_n alone is
# taken from that one. Its other pins would take the synchronizer's paths there too.
if {[info exists ::env(RESET_MODEL_FILE)] && $::env(RESET_MODEL_FILE) ne ""} {
  unset_case_analysis [get_ports scan_mode]
  set_false_path -from [get_ports scan_mode]
  write_timing_model -corner $corner -library_name $library -cell_name $design $::env(RESET_MODEL_FILE)
}
