source flow/settings.tcl
source flow/stage.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

open_stage $results/route.odb 1
set_route_options $reports

# Sign-off's own parasitics when a sign-off run of this database gives them, else the flow's
# extraction, which uses the same rules and via resistance.
set signoff_spef [expr {[info exists ::env(SIGNOFF_SPEF)] ? $::env(SIGNOFF_SPEF) : ""}]
if {$signoff_spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $signoff_spef
  }
} else {
  extract_routed $results/repair.spef
}
report_stage repair_start
set over [slew_violations]
puts "repair: $over pins over their transition limit on the routed database"

# the last repair rounds, on the routed database with its fill taken out
if {$over > 0} {
  remove_fillers
  set over [repair_extracted $results/repair.spef 4]
  for {set round 1} {$over > 0 && $round <= 2} {incr round} {
    global_route -start_incremental
    if {![strengthen_slew_drivers]} { global_route -end_incremental; break }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_in_detail
    extract_routed $results/repair.spef
    set over [slew_violations]
    puts "repair: $over pins over their transition limit after sizing their drivers"
  }
  repair_routed_antennas
  fill_and_connect
}
report_stage repair
puts "repair: $over pins left over their transition limit"
write_routed final
