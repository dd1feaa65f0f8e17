include = "signoff/ffa_engine.limits.toml"
design = "design.json"

# the routing and timing checks of about 100,000 cells take over half an hour
patience = 2

# the routed build of the Makefile's signoff target
[vars]
layout = "ffa_engine"

[files]
synth = "build/$layout/synth/ffa_engine.v"
def = "build/$layout/final.def"
gds = "build/$layout/ffa_engine.gds"

# the first mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# full load for power and drop: the busy window of the workload run
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
