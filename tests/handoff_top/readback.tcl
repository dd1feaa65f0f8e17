set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(HANDOFF_DIR)
set lef_file [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : "$views/ffa_engine.lef"}]
set prefix $::env(REPORT_PREFIX)
set failures {}

# the kit's cells of the chip flops, and the engine as integration takes it
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_file
foreach family {INVBUF SEQ} {
  read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_RVT_${corner}_nldm_*.lib*]] 0]
}
read_liberty $::env(MODEL_LIB)
read_verilog $::env(TOP_NETLIST)
link_design chip_top

set block [ord::get_db_block]
set engine [$block findInst u_engine]
set master [$engine getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "readback: %s is class %s, %.3f x %.3f um" [$master getName] [$master getType] $width $height]
if {[$master getType] ne "BLOCK"} { lappend failures "the abstract's class is [$master getType], not BLOCK" }

# the outline against the routed design's die
set def [open $views/ffa_engine.def]
set scale 0
while {[gets $def line] >= 0 && ![string match DIEAREA* $line]} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> scale
}
close $def
if {!$scale || ![regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
  lappend failures "no units or die area in $views/ffa_engine.def"
} else {
  set die [list [expr {($x1 - $x0) / double($scale)}] [expr {($y1 - $y0) / double($scale)}]]
  puts [format "readback: the routed die is %.3f x %.3f um" {*}$die]
  if {abs([lindex $die 0] - $width) > 0.001 || abs([lindex $die 1] - $height) > 0.001} {
    lappend failures [format "the abstract is %.3f x %.3f um, the routed die %.3f x %.3f um" $width $height {*}$die]
  }
}

# pins of the abstract against the timing model
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set model_pins [dict create]
foreach port [get_lib_pins $::env(MODEL_LIBRARY)/ffa_engine/*] {
  if {![$port is_bus]} { dict set model_pins [get_name $port] [get_property $port direction] }
}
foreach name [lsort [dict keys $lef_pins]] {
  if {![dict exists $model_pins $name]} {
    lappend failures "pin $name is in the abstract and not in the timing model"
  } elseif {[dict get $model_pins $name] ne [dict get $lef_pins $name]} {
    lappend failures "pin $name is [dict get $lef_pins $name] in the abstract and [dict get $model_pins $name] in the timing model"
  }
}
foreach name [lsort [dict keys $model_pins]] {
  if {![dict exists $lef_pins $name]} { lappend failures "pin $name is in the timing model and not in the abstract" }
}
puts "readback: [dict size $lef_pins] signal pins in the abstract, [dict size $model_pins] in the timing model"

# floorplan: the engine in the middle of a die with room for the chip flops on every side
set margin 40.0
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 5 5 [expr {$width + 2 * $margin - 5}] [expr {$height + 2 * $margin - 5}]]
source $platform/openRoad/make_tracks.tcl
$engine setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$engine setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.4 -skip_io
detailed_placement
check_placement

# pin sides and order, as the abstract gives them
set file [open $prefix.pins.txt w]
puts $file [format "%-20s %-6s %-5s %9s %9s  %s" pin dir layer x_um y_um edge]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {$width - $x}]] \
    [list south $y] [list north [expr {$height - $y}]]]] 0 0]
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  puts $file [format "%-20s %-6s %-5s %9.3f %9.3f  %s" [$mterm getName] [string tolower [$mterm getIoType]] \
    [$layer getName] $x $y $edge]
}
close $file

# chip timing around the engine, placed wires, ideal clock
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set engine_inputs [get_pins -filter "direction == input" u_engine/*]
set engine_outputs [get_pins -filter "direction == output" u_engine/*]
set file $prefix.timing.txt
file delete $file
foreach side {max min} {
  report_checks -path_delay $side -to $engine_inputs -format full_clock_expanded -fields {slew cap} >> $file
  report_checks -path_delay $side -through $engine_outputs -format full_clock_expanded -fields {slew cap} >> $file
}

# every engine pin and the chip's worst slack through it
source [file join [file dirname [info script]] pin_slack.tcl]
set untimed [dict create max {} min {}]
set worst [dict create max {none 1e9} min {none 1e9}]
dict for {name row} [write_pin_slack $prefix.slack.txt -to] {
  foreach side {max min} slack $row {
    if {$slack eq "untimed"} {
      dict lappend untimed $side $name
    } elseif {$slack < [lindex [dict get $worst $side] 1]} {
      dict set worst $side [list $name $slack]
    }
  }
}

# the stream pins must all be timed through the model; rst_n and the scan pins are listed as found
set summary [list [format "readback %s %s: worst setup %.1f ps (%s), worst hold %.1f ps (%s), on the chip's paths through the engine's pins" \
  $mode $corner [lindex [dict get $worst max] 1] [lindex [dict get $worst max] 0] [lindex [dict get $worst min] 1] [lindex [dict get $worst min] 0]]]
foreach {side check} {max setup min hold} {
  set names [dict get $untimed $side]
  lappend summary "readback $mode $corner: pins without a $check path: [expr {[llength $names] ? [join $names { }] : {none}}]"
  foreach name $names {
    if {[string match *_axis_* $name]} { lappend failures "no $mode $corner $check path through stream pin $name" }
  }
}
foreach failure $failures { lappend summary "readback $mode $corner: FAIL $failure" }
lappend summary "READBACK $mode $corner [expr {[llength $failures] ? "FAIL" : "PASS"}]"
set file [open $prefix.summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
