# C1's patch routed in a scratch design read from C0's routed DEF, less the branches that led to pins that
# left their nets. Every net keeps its wires as special wiring, which the router neither moves nor routes
# again. Only new nets and the new branches of existing ones are routed: an existing net is cut off from its
# old pins for this, and leads each pin that joins it to a tap on its own wire; one with no wire left is
# routed whole.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [concat asap7_tech_1x_201209.lef [lmap tag $::env(VT_TAGS) { string cat asap7sc7p5t_28_ ${tag}_1x_220121a.lef }] \
               fakeram_256x64.lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(START_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# what the preparation lists: nets to route, taps, stubs and keep-outs
set routed {}
set whole {}
set taps {}
set stubs {}
set keepouts {}
set file [open $::env(HOLD_FILE)]
foreach line [split [read $file] "\n"] {
  switch -- [lindex $line 0] {
    route { dict set routed [lindex $line 1] 1 }
    whole { dict set whole [lindex $line 1] 1 }
    tap { lappend taps [lrange $line 1 end] }
    stub { lappend stubs [lrange $line 1 end] }
    keepout { lappend keepouts [lrange $line 1 end] }
  }
}
close $file

# the patch: one line a pin, as instance, pin, the net it leaves (- for none) and the net it joins
set joining {}
set file [open $::env(PATCH_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line instance_name pin_name old_name new_name
  set instance [$block findInst $instance_name]
  if {$instance == "NULL"} {
    error "patch: no instance $instance_name"
  }
  set iterm [$instance findITerm $pin_name]
  if {$iterm == "NULL"} {
    error "patch: $instance_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  set present [expr {$net == "NULL" ? "-" : [$net getName]}]
  if {$present != $old_name} {
    error "patch: $instance_name/$pin_name is on $present, not $old_name"
  }
  set new_net [$block findNet $new_name]
  if {$new_net == "NULL"} {
    set new_net [odb::dbNet_create $block $new_name]
  }
  if {$net != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $new_net
  dict set joining "$instance_name $pin_name" 1
}
close $file

# every wire becomes special wiring; nets that are not routed become special nets. Old pins of a routed
# net move to a special net of their own, which the router leaves alone like the wire on them.
set held 0
set cut_off 0
set old_pins [odb::dbNet_create $block c1_old_pins]
$old_pins setSpecial
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  if {![dict exists $routed [$net getName]]} {
    if {![$net isSpecial]} {
      $net setSpecial
      incr held
    }
    continue
  }
  if {[dict exists $whole [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $joining "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"]} {
      $iterm disconnect
      $iterm connect $old_pins
      incr cut_off
    }
  }
}
puts "patch: $held nets held, [dict size $routed] routed, $cut_off old pins cut off from them"

# taps, as pins of the nets on their own wire: one for each pin that joins, with a shape on each piece of
# the net's wire near it, so that the router may join it anywhere there
set count 0
set tap_pins {}
foreach item $taps {
  lassign $item net_name instance_name pin_name layer_name x1 y1 x2 y2
  set key "$net_name $instance_name $pin_name"
  if {![dict exists $tap_pins $key]} {
    set bterm [odb::dbBTerm_create [$block findNet $net_name] c1_tap_[incr count]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    dict set tap_pins $key $bpin
  }
  odb::dbBox_create [dict get $tap_pins $key] [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}

# the stubs as their nets' special wiring, and the held cuts around the patch as obstructions
foreach item $stubs {
  lassign $item net_name layer_name x1 y1 x2 y2
  odb::dbSBox_create [odb::dbSWire_create [$block findNet $net_name] ROUTED] [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
}
foreach item $keepouts {
  lassign $item layer_name x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
}
puts "patch: $count taps, [llength $stubs] stub shapes, [llength $keepouts] keep-out rectangles"

# new wire on M2 to M4, M1 only to reach pins
set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $::env(ROUTED_DEF)
