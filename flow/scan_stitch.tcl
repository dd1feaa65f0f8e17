# scan chains by location: flops ordered branch by branch, then cut into equal chains
set stripe_width [dbu $scan_stripe_width]

proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return [$net getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_cell {master name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# flops by clock branch
set branches {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  set column [expr {$x / $stripe_width}]
  set along [expr {$column % 2 ? -$y : $y}]
  dict lappend branches [clock_branch $inst] [list $column $along $inst]
}
set order {}
foreach branch [lsort [dict keys $branches]] {
  set entries [dict get $branches $branch]
  if {$scan_order eq "columns"} {
    set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
  } else {
    set entries [lsort -integer -index 1 [lsort -integer -index 0 $entries]]
  }
  foreach entry $entries {
    lappend order [list $branch [lindex $entry 2]]
  }
}

# chains of equal length, within one flop
set flops [llength $order]
set base [expr {$flops / $scan_chains}]
set longer [expr {$flops % $scan_chains}]
set buffer_master BUFx2_ASAP7_75t_R
set lockups 0
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  set previous_branch ""
  set previous_flop ""
  foreach member $members {
    lassign $member branch flop
    # a lockup latch on the launching branch's clock holds the data through that clock's high phase
    if {$previous_flop ne "" && $branch ne $previous_branch} {
      set latch [add_cell $lockup_master "scan_lockup_${chain}_$lockups" [$previous_flop getLocation]]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous_net [output_net $latch Q]
      incr lockups
    }
    [$flop findITerm SI] connect $previous_net
    set previous_net [output_net $flop QN]
    set previous_branch $branch
    set previous_flop $flop
  }

  # the chain's last flop drives scan_out through a port buffer, in place of the tie cell of the RTL
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  }
  set buffer [add_cell $buffer_master "scan_out_buffer_$chain" [$previous_flop getLocation]]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  puts "scan: chain $chain has $length flops"
}
global_connect
puts "scan: $flops flops in $scan_chains chains, $lockups lockup latches"
