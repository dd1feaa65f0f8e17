set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(HANDOFF_DIR)
set view $::env(ENGINE_VIEW)
set prefix $::env(REPORT_PREFIX)

# The chip top is timed twice without wires of its own: once with the engine's timing model and once
# flat, with the engine's netlist and parasitics, so the two differ only inside the engine.
foreach family {INVBUF SIMPLE AO OA SEQ} {
  foreach tag {R L SL} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${tag}VT_${corner}_nldm_*.lib*]] 0]
  }
}
if {$view eq "model"} {
  read_liberty $::env(MODEL_LIB)
} else {
  read_liberty $lib_dir/fakeram_256x64.lib
  read_verilog $views/ffa_engine.v
}
read_verilog $::env(TOP_NETLIST)
link_design chip_top

# The engine's port nets are nets of the top once linked, so their wires are read again as the top's.
if {$view ne "model"} {
  read_spef -path u_engine $views/ffa_engine_$corner.spef
  read_spef $::env(TOP_SPEF)
}

# Both runs propagate the clock, so each counts the engine's insertion delay, and the top has no wires,
# so the chip flops take the clock at the port. The flat run gives the engine's cells and wires the
# derates of the level's constraints, and both runs give their cell derate to the chip flops.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The timer passes no clock edge through a clock gate whose enable is held at 1, as scan_en holds
# every gate's test enable in shift, so the flat run holds scan_en at the scan flops alone and takes
# the static pin itself out of timing, as the model does.
if {$view ne "model" && $mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells u_engine/* -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  set_false_path -from [get_ports scan_en]
}

set derates {}
set file [open $views/ffa_engine_$mode.sdc]
foreach line [split [read $file] "\n"] {
  if {[string match "set_timing_derate *" $line]} { lappend derates $line }
}
close $file
set global [lsearch -all -inline -regexp $derates {^set_timing_derate -(early|late) [0-9.]+$}]
if {[llength $global] != 2} {
  error "flat: no early and late derate for the whole engine in $views/ffa_engine_$mode.sdc"
}
if {[info exists ::env(FLAT_DERATES)] && $::env(FLAT_DERATES) eq "none"} {
  set derates [lmap line $derates { regsub {(-early|-late) [0-9.]+} $line {\1 1.0} }]
  set global [lmap line $global { regsub {(-early|-late) [0-9.]+} $line {\1 1.0} }]
}
if {$view eq "model"} {
  foreach line $global { {*}$line -cell_delay [get_lib_cells asap7sc7p5t_*/*] }
} else {
  foreach line $derates { eval $line }
}

source [file join [file dirname [info script]] pin_slack.tcl]
write_pin_slack $prefix.slack.txt [expr {$view eq "model" ? "-to" : "-through"}]
