source handoff/common.tcl
set corner $::env(CORNER)

open_level $corner

# The model is written from the functional constraints without their driving cells, because the timer
# would count the clock driver's delay into every arc and so hide hold at the chip.
set file [open $out/${design}_func.sdc]
set text [read $file]
close $file
set file [open $work/func_undriven.sdc w]
puts $file [join [lsearch -all -inline -not -glob [split $text "\n"] {set_driving_cell *}] "\n"]
close $file
read_quietly [list read_sdc $work/func_undriven.sdc]

write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
