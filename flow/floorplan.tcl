source flow/settings.tcl
set results $::env(RESULTS_DIR)

read_views
read_verilog $::env(NETLIST)
link_design ffa_engine
read_constraints func

set db [ord::get_db]
set block [ord::get_db_block]
proc snap {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }

# areas from the synthesized netlist
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_master_db [$db findMaster $macro_master]
set macro_width [microns [$macro_master_db getWidth]]
set macro_height [microns [$macro_master_db getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# core inside the specification's die, on the site and row grid
set site_width 0.054
set row_height 0.27
set core_width [snap [expr {$die_width - 2 * $core_margin}] [expr {4 * $site_width}]]
set core_height [snap [expr {$die_height - 2 * $core_margin}] [expr {2 * $row_height}]]
set pair_width [expr {2 * $macro_width + $channel_width}]
set row_width [expr {4 * $pair_width}]
if {$core_width < $row_width + 2 * $macro_halo || $core_height < 2 * ($macro_height + $macro_halo) + $min_band_height} {
  error "floorplan: the macro rows and the band do not fit the die"
}
set starting [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.1f%% (goal %.0f%%)" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $starting}] [expr {100 * $starting_utilization_goal}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macro rows: buffer A along the north edge, buffer B along the south edge
# bank 0 macro m faces east (MY) and bank 1 macro m faces west (R0) across the pair's channel
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set row_left [snap [expr {$core_left + ($core_width - $row_width) / 2}] $site_width]
set m4_pitch 0.048
set row_y [dict create \
  u_buf_a [snap [expr {$core_top - $macro_height}] $m4_pitch] \
  u_buf_b [snap_up $core_bottom $m4_pitch]]
foreach inst $macros {
  if {![regexp {^(u_buf_[ab])\.u_sram_([0-7])\.} [$inst getName] -> buffer index]} {
    error "floorplan: macro [$inst getName] belongs to no buffer"
  }
  set bank [expr {$index / 4}]
  set pair [expr {$index % 4}]
  set x [expr {$row_left + $pair * $pair_width + $bank * ($macro_width + $channel_width)}]
  set orientation [expr {$bank == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x [dict get $row_y $buffer]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# blockage over any sliver left between pairs that should abut
foreach buffer {u_buf_a u_buf_b} {
  for {set pair 0} {$pair < 3} {incr pair} {
    set left [[$block findInst $buffer.u_sram_[expr {4 + $pair}].u_macro] getBBox]
    set right [[$block findInst $buffer.u_sram_[expr {$pair + 1}].u_macro] getBBox]
    if {[$right xMin] > [$left xMax]} {
      create_blockage -region [list [microns [$left xMax]] [microns [expr {[$left yMin] - [dbu $macro_halo]}]] \
        [microns [$right xMin]] [microns [expr {[$left yMax] + [dbu $macro_halo]}]]]
    }
  }
}

# Logic that fills the channels between facing macros talks to logic in the next channel over the
# macros, and the router detoured those wires round the macro rows (five times their span), which
# broke the transition limit after routing. Soft blockages keep global placement out of the
# channels, and legalization can still put the macros' port registers and hold buffers there.
foreach buffer {u_buf_a u_buf_b} {
  for {set pair 0} {$pair < 4} {incr pair} {
    set left [[$block findInst $buffer.u_sram_$pair.u_macro] getBBox]
    set right [[$block findInst $buffer.u_sram_[expr {4 + $pair}].u_macro] getBBox]
    create_blockage -region [list [microns [$left xMax]] [microns [$left yMin]] [microns [$right xMin]] [microns [$left yMax]]] \
      -soft
  }
}

# taps, with the rows cut around the macros' halos
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by side; the clock enters at the middle of the south edge, beside the root clock gates
set die_middle [expr {$die_width / 2}]
if {[llength [info procs stepping_pins]]} {
  stepping_pins
} else {
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list $die_middle 0] -force_to_die_boundary
  place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$die_middle + 2.0}] 0] -force_to_die_boundary

  # the stream pins are spread over the height of the band, where their logic sits
  set band_bottom [expr {[dict get $row_y u_buf_b] + $macro_height + $macro_halo}]
  set band_top [expr {[dict get $row_y u_buf_a] - $macro_halo}]
  foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {$name ni {clk rst_n}} { lappend names $name }
      }
    }
    set span [expr {$side eq "bottom" ? "*" : "$band_bottom-$band_top"}]
    set_io_pin_constraint -pin_names $names -region $side:$span
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing
}

# power grid
source flow/power_grid.tcl

# scan flops
source flow/scan_swap.tcl

# root clock gates beside the clock pin, just above buffer B's halo
set gate_y [snap_up [expr {[dict get $row_y u_buf_b] + $macro_height + $macro_halo + 2 * $row_height}] $row_height]
set gate_x [snap [expr {$die_middle - 3.0}] $site_width]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == [dbu $gate_y]} { $inst setOrient [$row getOrient] }
  }
  $inst setLocation [dbu $gate_x] [dbu $gate_y]
  $inst setPlacementStatus FIRM
  set gate_y [expr {$gate_y + $row_height}]
}

write_db $results/floorplan.odb
write_def $results/floorplan.def
