# Jember-FFA engine

Jember-FFA is one fast-folding periodicity search engine of a pulsar survey processor. It takes blocks of 64 rows by 128 bins of dedispersed samples on a 128-bit AXI4-Stream port, folds each block into its 64 exact profiles with a six-stage butterfly transform held in two ping-pong buffers of eight 256x64 SRAM macros, scores every profile with wrapped boxcars of widths 1 to 32, and returns the 16 strongest candidates of each block on a 64-bit AXI4-Stream port. It is one flat block, `ffa_engine`, in ASAP7 at 1.06 GHz (943 ps).

![floorplan of the signed-off A0: die, macros with their orientation marks, placed cells, channel blockages](runs/ffa_engine_floorplan.png)

The 16 macros stand in two rows along the north (buffer A) and south (buffer B) edges, in pairs that face each other across an 18.4 um channel (bank 0 mirrored, MY; bank 1 unmirrored, R0). The logic fills the band between the rows. The sample port enters on the west edge, the candidate port leaves on the east edge, and clk, rst_n and the scan ports are on the south edge. The routing and the pins are pictured in [runs/ffa_engine_route.png](runs/ffa_engine_route.png).

## Status

**A0 is signed off**: `make signoff` at commit `fe655cd` gave `SIGNOFF PASS ffa_engine: 28 passed` ([runs/signoff.rst](runs/signoff.rst)), with its figures recorded in [runs/signoff.csv](runs/signoff.csv), and the project's own checks pass on the same routed design. signoff/pending is empty for A0.

**B0 is not signed off.** The hold and slew ECO (`make b0`, two rounds on sign-off's parasitics of A0 and of its first round) changes 0.086% of A0's cells, moves none over 1.08 um, keeps every register, macro and the clock tree, and is proved equal to A0. Sign-off's groups run on it (`make b0-signoff`: placement, frozen, slack, clocks, electrical) passed but for electrical: 9 data pins over the 90 ps transition at SS (worst 150.6 ps) and 2 at TT remain, listed in [signoff/pending](signoff/pending). Its whole sign-off run has not been made ([runs/b0_eco.rst](runs/b0_eco.rst)). The hand-off views (`make handoff`) are built for A0 only ([runs/handoff.rst](runs/handoff.rst)), and release 1.0 has not been marked, because B0 is not signed off.

Also open: two of the four surviving mutants (ffa_scorer `take_best[8]` stuck at 0, ffa_control `score_tail[1]` stuck at 0) are argued from the RTL to change no port behaviour, but their equivalence proofs ended undecided; the other two are proved equivalent ([runs/mutants.rst](runs/mutants.rst)). The rate at LANES = 8 was last measured before the scorer rework.

**RTL freeze** is at commit `aab88f2`: LANES = 16, 50,194 synthesized cells against the statement of work's estimate of about 50,000 and the specification's ceiling of 100,000, 11,063 registers, die 247.75 x 166.86 um (41,340 um2), which the specification now fixes as its outline goal.

Figures below come from the whole sign-off run of `make signoff` at commit `fe655cd` (A0) unless a row names another run. B0 figures come from `make b0` and `make b0-signoff` at commit `ab619c1` on that A0, where a B0 run measured the figure.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Sustained rate | at most 2,650 cycles a block | 2,088 cycles | same RTL | bench `+test=workload` in sign-off |
| Rate at LANES = 8 | listed miss if over 2,650 | 4,028 cycles (before the scorer rework) | | `make -f tools/sim.mk sim-lanes8` |
| Size | about 50,000 cells, at most 100,000 | 50,194 synthesized, 91,085 placed | 91,100 placed | sign-off size; `make b0-checks` |
| Outline | die at most 41,350 um2 | 247.75 x 166.86 um, 41,340 um2 | frozen | sign-off goals |
| Starting utilization | 47% | 46.9% (57.9% after routing) | | `make check`, sign-off |
| Setup at SS with OCV, 943 ps | slack at least 0 | +33.8 ps | +32.5 ps | sign-off slack; `make b0-signoff` |
| Hold at FF | slack at least 0 (5 ps A0, 10 ps B0 uncertainty) | +7.0 ps | +2.6 ps | sign-off slack; `make b0-signoff` |
| Data transition | 120 ps (A0), 90 ps (B0) | 0 pins over | **open**: 9 pins over at SS (worst 150.6 ps), 2 at TT | sign-off electrical; `make b0-signoff` |
| Clock transition | 60 ps | 35.7 ps at TT | 35.7 ps (tree frozen) | sign-off clocks; `make b0-signoff` |
| Clock skew | | 30.0 ps (latency 304 ps at SS) | tree frozen | sign-off clocks |
| Static IR drop | 3% per rail with 3 mW a macro | 1.23% (estimate: macros' typical-only model) | | sign-off ir |
| Power, workload | | 131.1 mW, of which macros 96.1 mW (estimate) | | sign-off power |
| DRC, LVS | no marker beyond a stock block's; clean | 0 markers (85 of 425 windows); LVS clean | not run | sign-off drc, lvs |
| Scan | 16 balanced chains | 16 chains of 691 to 692 flops, flushed | registers frozen | `make scan-shift` on the routed DEF |
| SLVT share | at most 32% of cells | 13.98% | 13.97% | `make cell-stats`, `make b0-checks` |
| Hold-buffer area | under 10% of cell area | 0.89% | 0.89% | `make cell-stats`, `make b0-checks` |
| Idle standard-cell power | at most 15% of full load | 8.46% | 8.46% | `make idle-power`, `make b0-checks` |
| ECO share and moves | at most 3% of instances, 2 um | | 0.086% (15 added, 63 resized), 1.08 um | `make b0-checks`, sign-off frozen |
| ECO equivalence | B0 equal to A0 | | proved, register by register | `make b0-equiv` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis, floorplan and placement, the placed-design checks (constraints that match nothing, unconstrained endpoints, macros, supplies) and their fault run, equivalence of the netlist with the RTL, the early sign-off on the placed design, the floorplan and scan check and its fault run, and the four-state reset simulation. It ends with a count of passed and failed steps.

`make signoff` rebuilds the design from a clean checkout through clock tree, routing, the repair stage, extraction and GDS, and runs the whole sign-off with `--record`; it runs outside CI and takes about 40 minutes to build and 60 to 90 to judge on 4 cores. Single stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `finish`, `gds`, `picture`, `equiv`, `early`, `check`. The B0 stepping is built by `make b0` (from A0's build, `B0_START`), checked by `make b0-checks`, `b0-checks-faults`, `b0-equiv` and `b0-equiv-fault`, and judged by `make b0-signoff` with `signoff/ffa_engine_b0.toml`. `make handoff` builds the hand-off views of each level into `build/handoff/LEVEL/` (routed database, GDS, LEF abstract, Liberty models at SS and FF, netlists, SPEF of each corner, SDC of each mode written after the tree, timing and power reports and the sign-off report) and needs the level's whole sign-off run; `make handoff-level LEVEL=A0` builds one level, `make handoff-faults` shows its checks refusing bad inputs, and A0 takes about 35 minutes on 3 threads. The project's own target checks are `make scan-shift`, `cell-stats` and `idle-power` (with `CHECK_DEF` and `CHECK_SPEF` for the routed design), each with a `-fault` target that must fail. `THREADS` sets the thread count (4 by default). `build/` holds every result and is never committed; a stage runs again only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is the sign-off of every check it makes, and the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the memory map, stage pipeline, schedule, clocking, floorplan and its derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, beat layouts, commands, registers and the outcome of every conflict.
- [doc/integration.rst](doc/integration.rst): the integration reference: pins, port budgets, clock insertion delay, reset, scan, IR drop share, model caveats and the differences between A0 and B0.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something, among them the hand-off and its read-back ([runs/handoff.rst](runs/handoff.rst)).
- [signoff/pending](signoff/pending): every open item of A0 with its figure (none).
