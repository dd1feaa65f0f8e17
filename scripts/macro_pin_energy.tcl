# Internal power that the timer charges to each input pin of one fakeram_256x64 at one transition a
# nanosecond, against the Liberty's energy for that pin. WORK_DIR is a folder for the
# one-macro netlist, and the table goes to REPORT_FILE.

foreach name {WORK_DIR REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "macro pin energy: FAIL $name is not set"
    exit 1
  }
}
set liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
if {![file readable $liberty]} {
  puts "macro pin energy: FAIL $liberty cannot be read"
  exit 1
}

# one macro with every pin on a port
file mkdir $::env(WORK_DIR)
set netlist [file join $::env(WORK_DIR) macro_top.v]
set file [open $netlist w]
puts $file {module macro_top (clk, ce, we, addr, wd, rd);
  input clk, ce, we;
  input [7:0] addr;
  input [63:0] wd;
  output [63:0] rd;
  fakeram_256x64 u_macro (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wd), .rd_out(rd));
endmodule}
close $file

read_liberty $liberty
read_verilog $netlist
link_design macro_top
create_clock -name clk -period 1.0 [get_ports clk]
set_input_transition 0.02 [all_inputs]
set data_ports [delete_from_list [all_inputs] [get_ports clk]]
set macro [get_cells u_macro]

# the Liberty's energy a transition, from its tables at the first slew
proc liberty_energy {liberty pin} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "($pin)" $text]
  if {$start < 0} { return "" }
  if {![regexp -start $start {rise_power[^\{]*\{[^\}]*values\s*\(\s*"([0-9.]+)} $text -> energy]} { return "" }
  return $energy
}

set_power_activity -input_ports $data_ports -activity 0 -duty 0.5
set base [lindex [sta::instance_power $macro [sta::cmd_scene]] 0]
set lines [list [format "%-8s %5s %12s %12s %12s" port bits liberty_pj expected_mw charged_mw]]
foreach {port pin} {ce ce_in we we_in addr addr_in wd wd_in} {
  set bits [llength [get_ports $port*]]
  set energy [liberty_energy $liberty $pin]
  if {$energy eq ""} {
    puts "macro pin energy: FAIL no rise_power table for $pin in $liberty"
    exit 1
  }
  set_power_activity -input_ports $data_ports -activity 0 -duty 0.5
  set_power_activity -input_ports [get_ports $port*] -activity 1.0 -duty 0.5
  set internal [lindex [sta::instance_power $macro [sta::cmd_scene]] 0]
  lappend lines [format "%-8s %5d %12.4f %12.4f %12.4f" $port $bits $energy [expr {$bits * $energy}] \
    [expr {1e3 * ($internal - $base)}]]
}
lappend lines [format "clock and leakage alone: internal %.4f mW" [expr {1e3 * $base}]]
set file [open $::env(REPORT_FILE) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
