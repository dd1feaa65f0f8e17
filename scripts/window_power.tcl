set failures {}
set summary {}
proc say {line} {
  global summary
  puts $line
  lappend summary $line
}
proc finish {verdict} {
  global summary
  say "IDLE POWER $verdict"
  set file [open $::env(REPORT_PREFIX).txt w]
  puts $file [join $summary "\n"]
  close $file
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# windows from the run's FIGURE lines
set log [open $::env(RUN_LOG)]
set lines [split [read $log] "\n"]
close $log
set figures [dict create]
set last_line ""
foreach line $lines {
  if {[regexp {^FIGURE (\w+) (-?[0-9.]+)\s*$} $line -> name value]} { dict set figures $name $value }
  if {[string trim $line] ne "" && ![string match "- *" $line]} { set last_line [string trim $line] }
}
set windows {}
foreach {window from to} {busy busy_start_ns busy_end_ns idle idle_start_ns idle_end_ns} {
  if {![dict exists $figures $from] || ![dict exists $figures $to]} {
    say "power: FAIL $::env(RUN_LOG) has no FIGURE $from and $to lines"
    finish FAIL
  }
  if {[dict get $figures $to] <= [dict get $figures $from]} {
    say "power: FAIL the $window window ends before it starts"
    finish FAIL
  }
  lappend windows $window [dict get $figures $from] [dict get $figures $to]
}
if {$last_line ne "BENCH PASS"} {
  lappend failures "the workload run ended with '$last_line', not BENCH PASS"
}

source [file join [file dirname [info script]] read_layout.tcl]
set scope [setting VCD_SCOPE ffa_engine_tb/dut]
set idle_limit [setting IDLE_LIMIT_PCT 15.0]
set spef [setting SPEF_FILE ""]

# views at the typical corner
set lib_dir $platform/lib/NLDM
foreach tag $vt_tags {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${tag}VT_TT_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# the dump counts in its own time step
set vcd [open $::env(VCD_FILE)]
set header ""
while {[gets $vcd line] >= 0 && ![string match {*$enddefinitions*} $line] && [string length $header] < 4096} {
  append header $line " "
}
close $vcd
if {![regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
  say "power: FAIL no time scale in the header of $::env(VCD_FILE)"
  finish FAIL
}
set steps_per_ns [expr {1.0 / ([dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit] * $step)}]

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# standard-cell power of each window: the total less the macros and pads
set cell_power [dict create]
say "power: typical corner, parasitics $parasitics, activity from $::env(VCD_FILE)"
set table [format "%-6s %9s %9s %12s %12s %11s %9s %10s" window from_ns to_ns internal_mw switching_mw leakage_mw cells_mw macros_mw]
foreach {window begin_ns end_ns} $windows {
  read_vcd -scope $scope -nets -begin_time [expr {round($begin_ns * $steps_per_ns)}] \
    -end_time [expr {round($end_ns * $steps_per_ns)}] $::env(VCD_FILE)
  set prefix $::env(REPORT_PREFIX)_$window
  report_activity_annotation > $prefix.activity.txt
  report_power -digits 6 > $prefix.power.txt

  # every pin needs its activity from the dump
  set counts [dict create]
  foreach {source count} [read_file $prefix.activity.txt] { dict set counts $source $count }
  set pins [tcl::mathop::+ {*}[dict values $counts]]
  set read [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
  say [format "power: %s window, %d of %d pins take their activity from the dump" $window $read $pins]
  if {$pins == 0 || $read < 0.95 * $pins} {
    lappend failures "only $read of $pins pins have activity from the dump in the $window window"
  }

  set groups [dict create]
  foreach line [split [read_file $prefix.power.txt] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group]} {
      say "power: FAIL $prefix.power.txt has no line for $group"
      finish FAIL
    }
  }
  set cells [lmap all [dict get $groups Total] macro [dict get $groups Macro] pad [dict get $groups Pad] {
    expr {1e3 * ($all - $macro - $pad)}
  }]
  lassign $cells internal switching leakage total
  dict set cell_power $window $total
  append table "\n" [format "%-6s %9.1f %9.1f %12.4f %12.4f %11.4f %9.4f %10.4f" $window $begin_ns $end_ns \
    $internal $switching $leakage $total [expr {1e3 * [lindex [dict get $groups Macro] 3]}]]
}
say $table

# the limit
set busy [dict get $cell_power busy]
if {$busy <= 0.0} {
  say "power: FAIL no standard-cell power in the busy window"
  finish FAIL
}
set ratio [expr {100.0 * [dict get $cell_power idle] / $busy}]
set pass [expr {$ratio <= $idle_limit}]
say [format "check %-24s %6.2f <= %6.2f  %s" idle_over_full_load_pct $ratio $idle_limit [expr {$pass ? "PASS" : "FAIL"}]]
if {!$pass} { lappend failures "idle power is [format %.1f $ratio]% of full load" }
foreach failure $failures {
  say "power: FAIL $failure"
}
finish [expr {[llength $failures] ? "FAIL" : "PASS"}]
