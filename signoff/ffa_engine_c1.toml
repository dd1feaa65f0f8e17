include = "signoff/ffa_engine_c1.limits.toml"
design = "design_c1.json"
name = "ffa_engine_c1"

# the routing and timing checks of about 100,000 cells take over half an hour
patience = 2

# the metal-only change of 'make c1', on a copy of C0's routed design
[vars]
layout = "ffa_engine_c1"
start = "ffa_engine_c0"

[files]
synth = "build/$layout/synth/ffa_engine.v"
def = "build/$layout/final.def"
gds = "build/$layout/ffa_engine.gds"

# C0's constraints
[[mode]]
name = "func"
sdc = ["build/$start/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/$start/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-gate branch to another"

# shift mode first: there the internal reset follows rst_n directly
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizer is bypassed and rst_n drives the internal reset while the shift clock is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, asynchronous to clk, sampled by the two-flop reset synchronizer"

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# C1 changes C0's metal and vias up to M4 only. M5 to M9 and the vias from V4 up are held whole.
[frozen]
start = "build/$start/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change: cells, places, clock tree and footprint are C0's; logic and netlist are left out because the patch rewires cones and joins spare cells"
