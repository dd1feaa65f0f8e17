# slow and fast views, with the macros' typical view in both
proc read_corner_views {} {
  global platform lib_dir vt_tags macro_master
  define_corners slow fast
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/$macro_master.lef
  foreach {corner process} {slow SS fast FF} {
    foreach tag $vt_tags {
      foreach family {INVBUF SIMPLE AO OA SEQ} {
        # the oldest release of each view, as the platform lists them
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${tag}VT_${process}_nldm_*.lib*]] 0]
      }
    }
    read_liberty -corner $corner $lib_dir/$macro_master.lib
  }
}

# a stage starts from the last one's database, at both corners, under the functional constraints
proc open_stage {database tree_built} {
  global signal_layers clock_layers dont_use_cells
  read_corner_views
  read_db $database
  set ::clock_tree_built $tree_built
  read_constraints func
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

# timing at both corners, to a file of its own for each stage
proc report_stage {stage} {
  global reports
  set setup_file $reports/${stage}_setup.txt
  set hold_file $reports/${stage}_hold.txt
  file delete $setup_file $hold_file
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end >> $setup_file
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end >> $hold_file
  }
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} >> $setup_file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $hold_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
  foreach corner {slow fast} {
    puts [format "%s %s: setup %.1f ps, hold %.1f ps" $stage $corner [worst_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# The technology LEF gives the cut layers no resistance, so extraction alone would leave the vias
# out. The kit's RC settings give them, and sign-off extracts with the same values.
proc extract_routed {spef} {
  global platform
  set file [open $platform/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $file
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Scan enable and test mode are held by case analysis in the functional constraints, so the timer
# gives their nets no transition and repair would leave them weak. They switch in test, so limits
# are repaired, and counted, with the case analysis lifted.
set scan_held_ports {scan_en scan_mode}
proc without_scan_case {script} {
  global scan_held_ports
  unset_case_analysis [get_ports $scan_held_ports]
  set status [catch {uplevel 1 $script} result options]
  foreach port $scan_held_ports {
    set_case_analysis 0 [get_ports $port]
  }
  return -options $options $result
}
proc repair_limits {args} {
  without_scan_case [list repair_design {*}$args]
}
proc slew_violations {} {
  without_scan_case {
    with_output_to_variable text { report_check_types -max_slew -violators }
  }
  return [llength [regexp -all -inline {VIOLATED} $text]]
}
