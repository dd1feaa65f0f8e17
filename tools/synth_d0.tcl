# stepping D0: C0's synthesis settings, and D0's constraints (C0's at D0's period) read over A0's
source tools/synth_c0.tcl

proc stepping_constraints {} {
  read_sdc -read_dir /opt/signoff $::env(D0_SDC)
}
