# laypnr on a routed database, set up as the finish stage: its own extraction again and with each
# switch, each SPEF counted at SS under the 90 ps data transition
source flow/settings.tcl
source flow/stage.tcl
set out $::env(OUT_DIR)
open_stage $::env(CHECK_DB) 1
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_max_transition 90 [current_design]

# Clock pins keep their 60 ps limit and are not counted. The scan case analysis is lifted, as in
# the finish stage's own count.
proc count_pins {label spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  without_scan_case {
    with_output_to_variable text { report_check_types -max_slew -violators -scenes slow }
  }
  set slews {}
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+} $line -> pin limit slew]} {
      error "count of $label: unread line: $line"
    }
    if {$limit >= 90.0} {
      lappend slews $slew
    }
  }
  puts [format "COUNT %-20s %4d data pins over 90 ps at SS, worst %.1f ps, setup %.1f ps" $label \
    [llength $slews] [tcl::mathfunc::max 0.0 {*}$slews] [worst_slack -max -corner slow]]
}

proc variant {label args} {
  global platform out
  set start [clock milliseconds]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$args
  write_spef $out/$label.spef
  puts [format "VARIANT %-20s %s, %.1f s" $label $args [expr {([clock milliseconds] - $start) / 1000.0}]]
  count_pins $label $out/$label.spef
}

foreach {label spef} $::env(SPEF_FILES) {
  count_pins $label $spef
}

# the finish stage's extraction, which must write its final.spef again
extract_routed $out/finish.spef
count_pins finish $out/finish.spef

variant threshold_0.1 -coupling_threshold 0.1
variant threshold_0.001 -coupling_threshold 0.001
foreach depth {1 2 3 4 5} {
  variant depth_$depth -context_depth $depth
}
variant cc_model_3 -cc_model 3
variant cc_model_20 -cc_model 20
variant exact -exact
foreach version {e6c046fa 164eeb49 79f63564 f48ff27f} {
  set_extraction_version $version
  variant version_$version
}
set_extraction_version main

# fill cells hold only rails
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "fill cells removed: $fill"
variant no_fill
