include = "signoff/ffa_engine_d0.limits.toml"
design = "design_d0.json"
name = "ffa_engine_d0"

# the routing and timing checks of about 100,000 cells take over half an hour
patience = 2

# the routed build of 'make STEPPING=D0', with C1's routed build beside it
[vars]
layout = "ffa_engine_d0"
start = "ffa_engine_c1"

[files]
synth = "build/$layout/synth/ffa_engine.v"
def = "build/$layout/final.def"
gds = "build/$layout/ffa_engine.gds"

# C0's constraints at D0's period, patched by make
[[mode]]
name = "func"
sdc = ["build/$layout/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/$layout/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first placement"

# Synthesis drops the constant bits of the normalizer's carry-save product and rounding words and renames the
# rest, which the register check cannot pair, and the registers loaded from the rounding words are then
# unpaired too. Every other register of the normalizer stays in the check.
[[retimed]]
registers = ["u_norm.product_sum", "u_norm.product_carry", "u_norm.rounded_low", "u_norm.rounded_high", "u_norm.ld_data", "u_norm.beat_words", "u_norm.clip_words"]
reason = "synthesis drops the constant bits of the normalizer's carry-save product words and rounding words and renames the rest, and the load data, beat words and clip words are loaded from the rounding words; make equiv-d0, which signoff-d0 and CI run, proves the synthesized netlist equal to D0's RTL, and sign-off's equiv holds the routed netlist to the synthesized one"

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
workload = "test=workload,period_ns=0.833"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# D0 drops into C1's place on the chip: its ports, pin shapes, pin order and outline are C1's routed design's.
[frozen]
start = "build/$start/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "D0 is laid out anew from its own RTL, so its netlist, placement, clock tree and layers differ from C1's by design; only the footprint that the chip sees is held"
