set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_tags $::env(VT_TAGS)
set macro_master fakeram_256x64
set site asap7sc7p5t

# views at the slow corner
proc read_views {} {
  global platform lib_dir vt_tags macro_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/$macro_master.lef
  foreach tag $vt_tags {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${tag}VT_SS_nldm_*.lib*]
    }
  }
  read_liberty $lib_dir/$macro_master.lib
}

proc dbu {microns} { return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}] }
proc microns {value} { return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

proc read_constraints {mode} {
  global platform
  read_sdc constraints/$mode.sdc
  source $platform/setRC.tcl
}

# routing stays within M1 to M7; M1 holds the cells' pins and rails
set signal_layers M2-M7
set clock_layers M4-M7

# cells that repair may not use, as in synthesis
set dont_use_cells {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# floorplan
# the outline is the specification's goal, fixed at RTL freeze (die 247.75 x 166.86 um, at most
# 41,350 um2): the die is given here, not derived from each netlist's area; the floorplan reports
# the starting utilization that results, against the specification's 47%
set die_width 247.752
set die_height 166.86
set starting_utilization_goal 0.47
set core_margin 2.16
set macro_halo 2.0
set channel_width 18.36
set min_band_height 60.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing 0.48
set pin_sides {
  left   {s_axis_*}
  right  {m_axis_*}
  bottom {clk rst_n scan_*}
}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30.0

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 pitch 2.592 offset 1.296}
set strap_m6 {width 0.288 pitch 4.32 offset 2.16}
set bridge_m7 {width 0.544 pitch 21.6 offset 5.4}
set mesh_m8 {width 1.6 pitch 21.6 offset 5.4}
set mesh_m9 {width 1.6 pitch 21.6 offset 5.4}

# placement
set placement_density uniform
set placement_setup_options {}

# clock tree
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# A leaf must stay inside one macro channel: the channels stand 52 um apart, and a leaf that spanned
# two of them ran over a macro and broke the 60 ps clock transition at its far registers.
set leaf_diameter 30
# Left empty, the leaf drivers and their sinks are the tree builder's choice, and the clock gates
# keep the cell that the RTL instantiates.
set leaf_buffer {}
set leaf_sinks {}
set clock_gate_master {}

# scan
set scan_chains 16
set scan_unstitched {u_rst_sync.sync_stage*}

# A0's chains take a branch's flops by height first, the 10 um column breaking ties only, so that a hop
# crosses the branch (39 um on average on C0's first placement); 'columns' takes them column by column,
# up one and down the next
set scan_order rows
set scan_stripe_width 10.0
set lockup_master DLLx1_ASAP7_75t_R

# a later stepping's settings, read over these
if {[info exists ::env(STEPPING_SETTINGS)]} {
  source $::env(STEPPING_SETTINGS)
}
