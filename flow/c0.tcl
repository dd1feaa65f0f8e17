# stepping C0, read over A0's settings

# Wire estimates before routing, per layer from sign-off's extraction of A0's routed layout (C per um of
# nets with 90% of their wire on one layer), and for placement scaled by the median ratio of extracted to
# estimated wire capacitance on a sample of A0's routed nets (1.083, runs/c0_trials.rst).
set layer_capacitance {M2 0.2099 M3 0.1483 M4 0.2022 M5 0.1809 M6 0.1947 M7 0.1917}
set placement_wire_scale 1.083

proc read_constraints {mode} {
  global platform layer_capacitance placement_wire_scale
  read_sdc $::env(SDC_DIR)/$mode.sdc
  source $platform/setRC.tcl
  dict for {layer capacitance} $layer_capacitance {
    set_layer_rc -layer $layer -capacitance $capacitance
  }
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.73323E-01 * $placement_wire_scale}]

  # the timer takes a gate's inputs one at a time, as sign-off's does
  source $::env(TIMER_SETUP)

  # A0 left 34 ps of setup slack unspent at sign-off; timing-driven placement and repair give slack
  # beyond their aim back as area and power
  set_opt_config -spend_slack 1
}

# scan chains column by column, in columns about two flops wide, which keeps each hop to a few um
set scan_order columns
set scan_stripe_width 4.0

# Repair may size the scan flops, whose weak QN otherwise takes a buffer pair; SDFHx3 drives about a
# third more load within the 90 ps data transition
set dont_use_cells [lsearch -all -inline -not $dont_use_cells SDF*_ASAP7_75t_*]
lappend dont_use_cells SDFL*_ASAP7_75t_*

# clock tree
# SLVT buffers of the fast kind above the leaves. The leaves are LVT BUFx16f, up to 64 sinks within the
# 45 ps slew aim: on C0's placement A0's list made BUFx6f leaves of about 21 sinks and a level more
# above them, and SLVT leaves doubled the tree's internal power.
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set leaf_buffer BUFx16f_ASAP7_75t_L
set leaf_sinks 64
# The instantiated ICGx1 (RVT) drove only a BUFx12 placed beside it, a stage spent on drive alone.
# ICGx5 drives the wire to the first buffer of its tree.
set clock_gate_master ICGx5_ASAP7_75t_SL
