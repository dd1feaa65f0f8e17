set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set views $::env(HANDOFF_DIR)
set view $::env(ENGINE_VIEW)
set prefix $::env(REPORT_PREFIX)

# The chip top is timed twice without wires of its own: once with the engine's timing model and once
# flat, with the engine's netlist and parasitics, so the two differ only inside the engine.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach family {INVBUF SIMPLE AO OA SEQ} {
  foreach tag {R L SL} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${tag}VT_${corner}_nldm_*.lib*]] 0]
  }
}
if {$view eq "model"} {
  read_lef $views/ffa_engine.lef
  read_liberty $views/ffa_engine_$corner.lib
} else {
  read_lef $platform/lef/fakeram_256x64.lef
  read_liberty $lib_dir/fakeram_256x64.lib
  read_verilog $views/ffa_engine.v
}
read_verilog $::env(TOP_NETLIST)
link_design -hier chip_top
if {$view ne "model"} {
  read_spef -path u_engine $views/ffa_engine_$corner.spef
}

# Both runs propagate the clock, so each counts the engine's insertion delay, and the top has no wires,
# so the chip flops take the clock at the port. The engine's derates are inside its model, so the flat
# run gives them to the engine's own cells and wires, and both runs give the kit's derate to the chip flops.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay [get_lib_cells asap7sc7p5t_*/*]
set_timing_derate -late 1.05 -cell_delay [get_lib_cells asap7sc7p5t_*/*]
if {$view ne "model"} {
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

source [file join [file dirname [info script]] pin_slack.tcl]
write_pin_slack $prefix.slack.txt [expr {$view eq "model" ? "-to" : "-through"}]
