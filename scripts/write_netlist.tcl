source [file join [file dirname [info script]] read_layout.tcl]

# taps, fill and decap have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_FILE)
