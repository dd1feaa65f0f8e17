# a damaged copy of the placed design for the fault run of the placed checks
source flow/settings.tcl
read_views
read_db $::env(RESULTS_DIR)/place.odb
set block [ord::get_db_block]

# one macro off the grid and out of its fixed state
set macro [$block findInst u_buf_a.u_sram_0.u_macro]
lassign [$macro getOrigin] x y
$macro setPlacementStatus PLACED
$macro setOrigin [expr {$x + 1}] $y

# one cell's supply pin off its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
      puts "disconnected [$inst getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  break
}
write_db $::env(FAULT_DB)
