source flow/settings.tcl

set design ffa_engine
set level_db $::env(LEVEL_DB)
set out $::env(HANDOFF_DIR)
set work $out/work
set reports $out/reports
file mkdir $work $reports

# Views at the named corners only, with the macros' typical view at each. A session that writes or
# reports a corner's figures loads that corner alone, since several loaded corners mix their clock arrivals.
proc read_corners {corners} {
  global platform lib_dir vt_tags macro_master
  define_corners {*}$corners
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/$macro_master.lef
  foreach corner $corners {
    foreach tag $vt_tags {
      foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${tag}VT_${corner}_nldm_*.lib*]] 0]
      }
    }
    read_liberty -corner $corner $lib_dir/$macro_master.lib
  }
}

# the level's routed database with the hand-off parasitics of each corner
proc open_level {corners} {
  global level_db out design
  read_corners $corners
  read_db $level_db
  foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
  }
  if {[info exists ::env(TIMER_SETUP)]} {
    source $::env(TIMER_SETUP)
  }
}

# messages of the timer while a file is read, for a session that must stop on any of them
proc read_quietly {command} {
  with_output_to_variable text $command
  set findings [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
  if {[llength $findings]} {
    error "[join $findings "\n"]\n[lindex $command end] did not read cleanly"
  }
}
