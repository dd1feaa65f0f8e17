# openroad -exit flow/picture.tcl, with DEF_FILE and IMAGE_FILE set, and PICTURE_KIND floorplan or routing
source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_def $::env(DEF_FILE)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
set kind [expr {[info exists ::env(PICTURE_KIND)] ? $::env(PICTURE_KIND) : "floorplan"}]
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Misc/Instances/Names true
  {Misc/Scale bar} true {Instances/Physical/Fill cell} false} {
  lappend options -display_option [list $control $value]
}

# The floorplan shows the die, the macros with their names and orientation marks, the placed cells
# and the channels' blockages, with no metal drawn. The routing picture draws M3 to M7 and the pins.
if {$kind eq "floorplan"} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
} elseif {$kind eq "patch"} {
  lappend options -display_option {Layers/M1 false}
} else {
  lappend options -display_option {Layers/M1 false} -display_option {Layers/M2 false}
}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image -width $width {*}$options $::env(IMAGE_FILE)
