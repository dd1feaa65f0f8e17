# every plain flop but the reset synchronizer's becomes the scan flop of the same size and threshold
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size tag]} continue
  set skip 0
  foreach pattern $scan_unstitched { if {[string match $pattern $name]} { set skip 1 } }
  if {$skip} continue

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
    dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$tag] $name]
  dict for {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"
