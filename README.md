# Jember-FFA engine

Jember-FFA is one fast-folding periodicity search engine of a pulsar survey processor. It takes blocks of 64 rows by 128 bins of dedispersed samples on a 128-bit AXI4-Stream port, folds each block into its 64 exact profiles with a six-stage butterfly transform held in two ping-pong buffers of eight 256x64 SRAM macros, scores every profile with wrapped boxcars of widths 1 to 32, and returns the 16 strongest candidates of each block on a 64-bit AXI4-Stream port. It is one flat block, `ffa_engine`, in ASAP7 at 1.06 GHz (943 ps).

![floorplan of the signed-off A0: die, macros with their orientation marks, placed cells, channel blockages](runs/ffa_engine_floorplan.png)

The 16 macros stand in two rows along the north (buffer A) and south (buffer B) edges, in pairs that face each other across an 18.4 um channel (bank 0 mirrored, MY; bank 1 unmirrored, R0). The logic fills the band between the rows. The sample port enters on the west edge, the candidate port leaves on the east edge, and clk, rst_n and the scan ports are on the south edge. The routing and the pins are pictured in [runs/ffa_engine_route.png](runs/ffa_engine_route.png).

## Status

**A0 is signed off**: `make signoff` at commit `fe655cd` gave `SIGNOFF PASS ffa_engine: 28 passed` ([runs/signoff.rst](runs/signoff.rst)), with its figures recorded in [runs/signoff.csv](runs/signoff.csv), and the project's own checks pass on the same routed design. A clean checkout rebuilds that A0 byte for byte (the same DEF at commits `961e2af` and `c759e16`).

**B0 is signed off**: the hold and slew ECO (`make b0`: three rounds on sign-off's own parasitics, then a threshold step) changes 0.299% of A0's cells (20 added, 252 resized), moves none over 1.404 um, keeps every register, macro and the clock tree, and is proved equal to A0 by the equivalence tool. Its whole sign-off run on the build of commit `92a7de5` gave `SIGNOFF PASS ffa_engine_b0: 29 passed` with `--record` ([runs/signoff.rst](runs/signoff.rst), [runs/b0_eco.rst](runs/b0_eco.rst)). signoff/pending held no item then. `make handoff` builds every view of both levels and reads them back; B0's LEF view equals A0's ([runs/handoff.rst](runs/handoff.rst)).

**Release 1.0**: design and flow at commit `c759e16`, records at the commit that adds this paragraph. Both levels passed `signoff run --release`: A0 in the release run of `make signoff` from a clean checkout at `c759e16` (`SIGNOFF PASS ffa_engine: 29 passed`, rebuilt byte for byte, record check 20 of 20), and B0 on the closed B0's build (`SIGNOFF PASS ffa_engine_b0: 30 passed`, record check 21 of 21), which the release run's ECO rebuilt byte for byte. The release run itself ended with status 0 after 2 h 32 min: its B0 half rebuilt the ECO, proved B0 equal to A0, passed the project's checks and gave `SIGNOFF PASS ffa_engine_b0: 29 passed`, recording the same figures as committed ([runs/signoff.rst](runs/signoff.rst), Release run). A first release attempt at `961e2af` was refused by the sign-off command, which does not take `--release` with `--record`.

**Release 1.0.1**: design and flow as released in 1.0 (commit `c759e16`), hand-off scripts and records at the commit that adds this paragraph; its figures come from the runs named below, at commits `d76a8ac` to `691a884`. It corrects the hand-off views and closes small items of 1.0. It changes no layout: A0's and B0's `final.def` are the released ones before and after (sha256 `66c59cce...` and `dc88b504...`), and nothing under rtl/, constraints/, flow/ or eco/ changed. What changed against 1.0:
- Timing models. The model writer leaves the constraints' derates out of the clock-to-output, combinational and clock-tree arcs, which made release 1.0's models up to 33 ps optimistic at the outputs. `handoff/model_derates.py` now puts them in, every hand-off session times joint gate inputs as sign-off does, the models' area is the outline, and shift-mode models are written too. A model check holds each model to flat timing of the netlist on sign-off's parasitics, and fails the model as written ([runs/handoff.rst](runs/handoff.rst), Release 1.0.1; [doc/integration.rst](doc/integration.rst), Port timing).
- Records: the five worst setup and hold paths of each level ([runs/signoff.rst](runs/signoff.rst)), the routing gate's floor, now the route stage's own -30 ps in every build ([runs/routing.rst](runs/routing.rst)), the south pins as placed in the specification and the floorplan check, the rate at LANES = 8 on the frozen RTL, a valid-qualified proof of the control survivor ([runs/mutants.rst](runs/mutants.rst)), and the cause of the flow's extraction excess ([runs/extraction.rst](runs/extraction.rst)).
- Both levels passed `signoff run --release` again on the released builds, in the working checkout from commit `d76a8ac` on: `SIGNOFF PASS ffa_engine: 29 passed` (record check 20 of 20) and `SIGNOFF PASS ffa_engine_b0: 30 passed` (21 of 21), with the same figures as 1.0 ([runs/signoff.rst](runs/signoff.rst), Release 1.0.1 runs). CI (`make ci`) passed 9 of 9 in a fresh clone of `691a884` with an empty HOME, and A0 rebuilt there with the new routing floor gave the released `final.def` byte for byte.

**Stepping C0 (release 1.1), in progress**: the specification's C0 limits are in the lock (commit `e7f082d`). A0's workload power and cell area are broken down by group, and its repair cells counted on its placed and routed designs ([runs/power_area.rst](runs/power_area.rst): standard cells 35.35 mW, of which repair cells 14.27 mW and the clock network 12.0 mW; repair cells 32,811 placed and 45,198 routed, 3,694 um2). The breakdown's macro figure (48.1 mW) is half of sign-off's (96.1 mW), an estimate on both sides whose cause is not traced. `make place STEPPING=C0` builds C0's placement with its own settings and the review's constraints; the first trial, with wire estimates calibrated to sign-off's extraction, added repair cells rather than removing them ([runs/c0_trials.rst](runs/c0_trials.rst)). C0's clock tree, routing, sign-off configuration, hand-off and the `rst_n` shift-arc correction are not built. `flow/settings.tcl` gained a hook that reads nothing unless `STEPPING=C0` is given, and A0's rebuild byte for byte after it has not been run.

**Not closed**:
- Hand-off model check: every pin agrees with flat timing within 0.9 ps at both modes and corners of both levels except hold at `scan_in[4]` (3.1 ps optimistic at SS, 2.6 at FF) and `scan_in[3]` (2.1 ps at SS), whose long port nets Liberty can give only as a lumped load, and setup at `rst_n` in shift at SS (3.0 ps), where the engine constrains the static reset by a maximum delay that ignores clock latency and the model writer folds it into a clock-relative arc. The check fails on them, so `make handoff` ends in an error after building every view; the integration notes give them as the chip's margin. They stand in [signoff/pending](signoff/pending) as the project's row `handoff_models`, added after the release runs (whether the sign-off command's release bars take a project row as open was not tried).
- Two of the four surviving mutants (ffa_scorer `take_best[8]` stuck at 0, ffa_control `score_tail[1]` stuck at 0) are argued from the RTL to change no port behaviour, but their equivalence proofs ended undecided, the latter also with data compared only while valid; the other two are proved equivalent ([runs/mutants.rst](runs/mutants.rst)). The mutant bars pass (93.3% / 90.0%). The valid-qualified claim did not find the list's stuck pop either (exit 2), a listed miss.
- The flow's own extraction reads 12% more capacitance than sign-off's on the median net (948 against 158 pins over 90 ps at SS on A0; 787 in 1.0's README was the ECO's first round). The cause is the layout tool's extraction engine, not a setting; extracting with OpenROAD is proposed for the next layout, so the ECO still reads sign-off's parasitics.

**RTL freeze** is at commit `aab88f2`: LANES = 16, 50,194 synthesized cells against the statement of work's estimate of about 50,000 and the specification's ceiling of 100,000, 11,063 registers, die 247.75 x 166.86 um (41,340 um2), which the specification now fixes as its outline goal.

A0 figures come from the whole sign-off run of `make signoff` at commit `fe655cd`, and B0 figures from the whole sign-off run of B0 built at commit `92a7de5` on that A0, unless a row names another run. The release runs of 1.0 and 1.0.1 gave the same figures.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Sustained rate | at most 2,650 cycles a block | 2,088 cycles | 2,088 cycles (same RTL) | bench `+test=workload` in sign-off |
| Rate at LANES = 8 | listed miss if over 2,650 | 4,028 cycles, a listed miss (frozen RTL at `d76a8ac`) | | `make sim-lanes8` |
| Size | about 50,000 cells, at most 100,000 | 50,194 synthesized, 91,085 placed | 91,105 placed | sign-off size and placement |
| Outline | die at most 41,350 um2 | 247.75 x 166.86 um, 41,340 um2 | frozen | sign-off goals, frozen |
| Starting utilization | 47% | 46.9% (57.9% after routing) | 57.9% after the ECO | `make check`, sign-off |
| Setup at SS with OCV, 943 ps | slack at least 0 | +33.8 ps | +32.1 ps | sign-off slack |
| Hold at FF | slack at least 0 (5 ps A0, 10 ps B0 uncertainty) | +7.0 ps | +2.7 ps | sign-off slack |
| Data transition | 120 ps (A0), 90 ps (B0) | 0 pins over | 0 pins over | sign-off electrical |
| Clock transition | 60 ps | 35.7 ps at TT | 35.8 ps (tree frozen) | sign-off clocks |
| Clock skew | | 30.0 ps (latency 304 ps at SS) | 30.1 ps (latency 304 ps at SS) | sign-off clocks |
| Static IR drop | 3% per rail with 3 mW a macro | 1.23% (estimate: macros' typical-only model) | 1.23% (estimate) | sign-off ir |
| Power, workload | | 131.1 mW, of which macros 96.1 mW (estimate) | 131.1 mW, macros 96.1 mW (estimate) | sign-off power |
| DRC, LVS | no marker beyond a stock block's; clean | 0 markers (85 of 425 windows); LVS clean | 0 markers (85 of 425 windows); LVS clean | sign-off drc, lvs |
| Scan | 16 balanced chains | 16 chains of 691 to 692 flops, flushed | 16 chains flushed (registers frozen) | `make scan-shift` on the routed DEF |
| SLVT share | at most 32% of cells | 13.98% | 13.97% | `make cell-stats` on the routed DEF |
| Hold-buffer area | under 10% of cell area | 0.89% | 0.89% | `make cell-stats` on the routed DEF |
| Idle standard-cell power | at most 15% of full load | 8.46% | 8.46% | `make idle-power` on the routed DEF |
| ECO share and moves | at most 3% of instances, 2 um | | 0.299% (20 added, 252 resized), 1.404 um | `scripts/eco_compare.py`, sign-off frozen and goals |
| ECO equivalence | B0 equal to A0 | | proved, register by register | the equivalence tool, sign-off frozen |
| Timing models against flat timing | at most 2 ps optimistic, 20 ps pessimistic (hand-off check) | within 0.9 ps but `scan_in[3,4]` hold (3.1 ps) and `rst_n` in shift (3.0 ps) | within 0.9 ps but `scan_in[3,4]` hold (3.0 ps) and `rst_n` in shift (3.0 ps) | `make handoff` at `691a884` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis, floorplan and placement, the placed-design checks (constraints that match nothing, unconstrained endpoints, macros, supplies) and their fault run, equivalence of the netlist with the RTL, the early sign-off on the placed design, the floorplan and scan check and its fault run, and the four-state reset simulation. It ends with a count of passed and failed steps.

`make signoff` rebuilds both levels from a clean checkout and judges them: A0 through clock tree, routing, the repair stage, extraction and GDS, then the B0 ECO on a copy of A0's routed design (`make b0`). It runs the whole sign-off of each level with `--record` (`signoff/ffa_engine.toml`, then `signoff/ffa_engine_b0.toml`; the two whole runs take turns, and the ECO builds while A0 is judged), the project's own checks on each routed layout, and B0's equivalence with A0. It runs outside CI; on 4 threads A0 builds in about 25 to 30 minutes, the ECO in about 80, and each whole run takes 40 to 90 minutes. A release judges against the committed record: `make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release`, or `SIGNOFF_A0_ARGS` and `SIGNOFF_B0_ARGS` for each level. Single stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `finish`, `gds`, `picture`, `equiv`, `early`, `check`. B0 alone: `make b0` (from A0's build, `B0_START`), `b0-checks`, `b0-checks-faults`, `b0-equiv`, `b0-equiv-fault`, and `b0-signoff` for sign-off's timing and frozen groups. `make handoff` builds the hand-off views of each level into `build/handoff/LEVEL/` (routed database, GDS, LEF abstract, Liberty models of the func and shift modes at SS and FF, netlists, SPEF of each corner, SDC of each mode written after the tree, timing and power reports and the sign-off report), reads them back into a small chip top, and ends with the model check against flat timing (`make handoff-flat`); it needs the level's whole sign-off run. `make handoff-level LEVEL=A0` builds one level, `make handoff-faults` shows its checks refusing bad inputs, `make handoff-model-cause` measures model and flat timing without derates, and a level takes about 35 to 50 minutes on 3 threads. The project's own target checks are `make scan-shift`, `cell-stats` and `idle-power` (with `CHECK_DEF` and `CHECK_SPEF` for the routed design), each with a `-fault` target that must fail. `THREADS` sets the thread count (4 by default, which the recorded runs used). `build/` holds every result and is never committed; a stage runs again only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is the sign-off of every check it makes, and the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the memory map, stage pipeline, schedule, clocking, floorplan and its derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, beat layouts, commands, registers and the outcome of every conflict.
- [doc/integration.rst](doc/integration.rst): the integration reference: pins, port budgets, clock insertion delay, reset, scan, IR drop share, model caveats and the differences between A0 and B0.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something, among them the hand-off and its read-back ([runs/handoff.rst](runs/handoff.rst)).
- [signoff/pending](signoff/pending): every open item of either level with its figure (the hand-off model check).
