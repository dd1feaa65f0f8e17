include = "signoff/ffa_engine.limits.toml"
design = "design.json"
name = "ffa_engine_b0"

# the routing and timing checks of about 100,000 cells take over half an hour
patience = 2

# the ECO's build folder of the Makefile's b0 target, which also holds its copy of A0
[vars]
eco = "b0"

[files]
synth = "build/$eco/start/synth/ffa_engine.v"
def = "build/$eco/final.def"
gds = "build/$eco/ffa_engine.gds"

# A0's constraints with the reliability review's hold uncertainty and data transition, patched by make
[[mode]]
name = "func"
sdc = ["build/$eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/$eco/constraints/shift.sdc"]

# The review's 90 ps data transition has no limit of its own here, so the patched constraints carry it.
# hold uncertainty of the reliability review
[[timing.clock]]
name = ["clk"]
uncertainty_ns = [0.010, 0.028]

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

# The ECO starts from A0's routed design, as the DEF that the route stage wrote beside its database.
[frozen]
start = "build/$eco/start/final.def"
keep = ["clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
reason = "netlist is left out because the ECO adds delay cells and slew buffers and resizes drivers; placement because new and resized cells are legalized, each within 2 um (the project's comparison of the two DEFs holds that bound); base_layers because those cells change the cells and the first metal layers under them"

# added and resized cells at most 3% of A0's placed cells, without fill and taps
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0
