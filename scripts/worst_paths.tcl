# the five worst setup paths at SS and hold paths at FF of a level's hand-off, one corner a session,
# on sign-off's parasitics and the level's functional constraints
source flow/settings.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)

foreach tag $vt_tags {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${tag}VT_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/$macro_master.lib
read_verilog $handoff/ffa_engine.v
link_design ffa_engine
read_sdc $handoff/ffa_engine_func.sdc
read_spef $handoff/ffa_engine_$corner.spef

set delay [expr {$corner eq "SS" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -format end
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 2
