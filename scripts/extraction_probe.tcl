# a 10 um wire on each of M2 to M7, crossed below and above on every 1st, 2nd or 4th track or on none
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
set tech [ord::get_db_tech]

# wires along a layer's own direction, given as along, across and length in DEF units
proc wire {layer along across length} {
  global tech
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    return [list $layer $along $across [expr {$along + $length}] $across]
  }
  return [list $layer $across $along $across [expr {$along + $length}]]
}

set pitch {M1 36 M2 36 M3 36 M4 48 M5 48 M6 64 M7 64 M8 80}
set length 10000
set half 1500
set nets {}
foreach layer {M2 M3 M4 M5 M6 M7} row {0 1 2 3 4 5} {
  set number [string index $layer 1]
  set column 0
  foreach below {0 1 2 4} {
    foreach above {0 1 2 4} {
      set along [expr {3000 + $column * 15000}]
      set across [expr {3000 + $row * 14000}]
      incr column
      if {[[$tech findLayer $layer] getDirection] ne "HORIZONTAL"} {
        lassign [list $along $across] across along
      }
      set name p_${layer}_b${below}_a${above}
      lappend nets $name [wire $layer $along [expr {$across + $half}] $length]
      foreach other [list M[expr {$number - 1}] M[expr {$number + 1}]] every [list $below $above] {
        if {!$every} continue
        for {set k 0} {$k < $length} {incr k [expr {[dict get $pitch $other] * $every}]} {
          lappend nets ${name}_${other}_$k [wire $other $across [expr {$along + $k}] [expr {2 * $half}]]
        }
      }
    }
  }
}

set file [open $out/probe.def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS 1000 ;"
puts $file "DIEAREA ( 0 0 ) ( 250000 90000 ) ;\nPINS [expr {[llength $nets] / 2}] ;"
foreach {name shape} $nets {
  lassign $shape layer x0 y0
  puts $file "  - $name + NET $name + DIRECTION INPUT + USE SIGNAL + LAYER $layer ( -9 -9 ) ( 9 9 ) + PLACED ( $x0 $y0 ) N ;"
}
puts $file "END PINS\nNETS [expr {[llength $nets] / 2}] ;"
foreach {name shape} $nets {
  lassign $shape layer x0 y0 x1 y1
  puts $file "  - $name ( PIN $name ) + USE SIGNAL + ROUTED $layer ( $x0 $y0 ) ( $x1 $y1 ) ;"
}
puts $file "END NETS\nEND DESIGN"
close $file

read_def $out/probe.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/probe.spef

# total C of each probe wire, from the SPEF's name map and net headers
set file [open $out/probe.spef]
set names {}
set scale 1.0
foreach line [split [read $file] "\n"] {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set scale [expr {$value * ([string toupper $unit] eq "PF" ? 1000.0 : 1.0)}]
  } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} {
    dict set names $key $name
  } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key value]} {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
    if {[regexp {^p_M\d_b\d_a\d$} $name]} { puts [format "PROBE %s %.3f" $name [expr {$value * $scale}]] }
  }
}
close $file
