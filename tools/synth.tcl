# gatesyn tools/synth.tcl LANES OUT_DIR THREADS {VT..} RTL..
lassign $argv lanes out_dir threads vts
set files [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# slow corner cells, then the macro view, whose units then don't set the run's
foreach vt $vts {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# cells kept out of the netlist
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which the layout swaps for SDFH.
# Scan flops, clock gates and latches are placed by the layout and the RTL only. The fractional sizes
# are left out as the platform does, because their pins crowd the tracks.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# registers pair by name with the RTL for the equivalence and register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a counting build keeps the units apart, so that each cell's name begins with its unit, and writes only that
set counting [info exists env(UNIT_COUNTS)]
if {$counting} {
  set_keep_hierarchy -all -across
}

# a later stepping's synthesis settings, read over these
if {[info exists env(SYNTH_SETTINGS)]} {
  source $env(SYNTH_SETTINGS)
}

# design
read_rtl -top ffa_engine -parameter LANES=$lanes {*}$files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# a later stepping's constraints, read over these
if {[llength [info procs stepping_constraints]]} {
  stepping_constraints
}

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
if {$counting} {
  write_netlist -flat -paths $out_dir/units.v
  exit 0
}
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/ffa_engine.v
