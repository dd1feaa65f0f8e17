source handoff/common.tcl

read_corners SS
read_db $level_db

# The abstract closes the inside of every busy layer (M1 to M7) and keeps true shapes within 2 um of
# the edge, for access to the pins. The M8 and M9 mesh keeps its stripes, so chip wires can pass between them.
write_abstract_lef -edge_detail 2 $out/$design.lef

# netlists; the one without supplies leaves out taps and fill, which have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v
