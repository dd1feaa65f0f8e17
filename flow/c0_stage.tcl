# stepping C0: stage procedures read over A0's

# The layout tool's own extraction reads about 12% more capacitance than sign-off's on the median
# net, so routed repair fixed transitions that sign-off does not see. OpenROAD's extraction with the
# same commands gives sign-off's parasitics, so C0's routed stages extract a DEF of the session there.
proc extract_routed {spef} {
  global vt_tags
  set def [file rootname $spef]_extract.def
  write_def $def
  exec env -u STEPPING_STAGE -u STEPPING_SETTINGS DEF_FILE=$def SPEF_FILE=$spef VT_TAGS=$vt_tags \
    openroad -threads 2 -no_splash -exit scripts/extract_def.tcl > [file rootname $spef]_extract.log 2>@1
  file delete $def
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# With sign-off's parasitics in the flow, routed repair aims 5% under the 90 ps data transition,
# which leaves room for the coupling that rerouting the changed nets moves (B0 saw pins reach
# 90.02 ps that way). A0 aimed 20% under 120 ps on parasitics 12% heavy.
set routed_slew_margin 5

# test and reset ports
# Each gets one buffer next to its pin, so that no port net is long; the port net is then left
# alone by repair, and the tree behind the buffer is repaired as any other net.
set port_buffer_master BUFx4_ASAP7_75t_R
set buffered_ports {scan_en scan_mode rst_n scan_in* scan_out*}

proc pin_location {bterm master} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  return [list $x $y]
}

proc buffer_test_ports {} {
  global port_buffer_master buffered_ports
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_buffer_master]
  set count 0
  foreach pattern $buffered_ports {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      set label [string map {[ _ ] {}} $name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }

      # scan chains already end in a buffer of their own, which is moved to the pin
      if {[$bterm getIoType] eq "OUTPUT" && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]
          && [llength [$net getITerms]] == 1} {
        set buffer $driver
      } else {
        set buffer [odb::dbInst_create $block $master port_buffer_$label]
        set inner [odb::dbNet_create $block port_net_$label]
        if {[$bterm getIoType] eq "INPUT"} {
          foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
          }
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $inner
        } else {
          $bterm disconnect
          $bterm connect $inner
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $inner
        }
      }
      $buffer setLocation {*}[pin_location $bterm [$buffer getMaster]]
      $buffer setPlacementStatus PLACED
      [$bterm getNet] setDoNotTouch 1
      incr count
    }
  }
  global_connect
  puts "ports: $count test and reset ports buffered at their pins"
}

# spare cells
# Clusters of combinational spares for later metal-only changes, spread over the band, their inputs
# tied low by a tie cell of the cluster and their outputs open, kept from repair by dont_touch.
set spare_columns 10
set spare_rows 6
set spare_cells {INVx2 4 BUFx2 4 NAND2x1 4 NOR2x1 4 AOI22x1 4}
set spare_tie TIELOx1

proc band_box {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set bottom [$core yMin]
  set top [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  set halo [dbu [expr {2 * $::macro_halo}]]
  return [list [$core xMin] [expr {$bottom + $halo}] [$core xMax] [expr {$top - $halo}]]
}

proc place_spare_cells {} {
  global spare_columns spare_rows spare_cells spare_tie
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [band_box] left bottom right top
  set pitch_x [expr {($right - $left) / $spare_columns}]
  set pitch_y [expr {($top - $bottom) / $spare_rows}]
  set cells 0
  set area 0.0
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      set x [expr {$left + ($column + 0.5) * $pitch_x}]
      set y [expr {$bottom + ($row + 0.5) * $pitch_y}]
      set cluster spare_${row}_$column
      set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_ASAP7_75t_R] ${cluster}_tie]
      set tied [odb::dbNet_create $block ${cluster}_low]
      [$tie findITerm L] connect $tied
      set members [list $tie]
      foreach {cell count} $spare_cells {
        for {set index 0} {$index < $count} {incr index} {
          set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${cluster}_[string tolower $cell]_$index]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tied }
          }
          lappend members $inst
        }
      }
      foreach inst $members {
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
      }
      $tied setDoNotTouch 1
    }
  }
  global_connect
  puts [format "spares: %d cells in %d clusters, %.1f um2" $cells [expr {$spare_columns * $spare_rows}] $area]
}

proc stepping_step {name} {
  if {$name eq "stitched"} {
    buffer_test_ports
    place_spare_cells
    detailed_placement
  }
}

# clock drivers are made larger within the tree's own kinds, an LVT leaf to the SLVT cell of its size first
set clock_driver_sizes {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
