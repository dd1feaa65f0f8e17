# Jember-FFA engine

Jember-FFA is one fast-folding periodicity search engine of a pulsar survey processor. It takes blocks of 64 rows by 128 bins of dedispersed samples on a 128-bit AXI4-Stream port, folds each block into its 64 exact profiles with a six-stage butterfly transform held in two ping-pong buffers of eight 256x64 SRAM macros, scores every profile with wrapped boxcars of widths 1 to 32, and returns the 16 strongest candidates of each block on a 64-bit AXI4-Stream port. It is one flat block, `ffa_engine`, in ASAP7 at 1.06 GHz (943 ps).

![placed layout](runs/ffa_engine_place.png)

## Status

The RTL, testbench, constraints and the flow through placement are complete at full size (16 lanes, 16 macros). The design is **not signed off**: the clock tree, routing and a whole sign-off run are still open, and so is the B0 hold and slew ECO. Figures below come from commit `e595646` unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 2,650 cycles a block | 2,088 cycles | bench `+test=workload` (sign-off bench check) |
| Rate at LANES = 8 | listed miss if over 2,650 | 4,028 cycles | `make -f tools/sim.mk sim-lanes8` |
| Size | about 50,000 cells | 51,278 cells, 13,638 registers | `make synth` |
| Core clock, setup at SS with OCV | 943 ps, slack at least 0 | +25.0 ps after placement, ideal clocks | `make place` |
| Starting utilization | 47% | 46.9% (cells and macros over the core) | `make floorplan` |
| Outline | about 1.5 : 1 | core 247.32 x 165.24 um, die 251.64 x 169.56 um | `make floorplan` |
| Scan | 16 balanced chains | 16 chains of 852 to 853 flops, 4 lockup latches | `make check`, `make scan-shift` |
| SLVT share | at most 32% of cells | 8.0% after placement | `make cell-stats` |
| Idle standard-cell power | at most 15% of full load | 5.4% after placement, no clock tree, estimated parasitics | `make idle-power` |
| Hold at FF, transition, IR drop, DRC, LVS | see the specification | open: needs the routed design | |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis, floorplan and placement, the placed-design checks (constraints that match nothing, unconstrained endpoints, macros, supplies) and their fault run, equivalence of the netlist with the RTL, the early sign-off on the placed design, the floorplan and scan check and its fault run, and the four-state reset simulation. It ends with a count of passed and failed steps.

Single stages: `make synth`, `make floorplan`, `make place`, `make picture`, `make equiv`, `make early`, `make check`. `LANES=8` builds the 8-lane variant in its own folder. `THREADS` sets the thread count (4 by default). `build/` holds every result and is never committed; a stage runs again only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is the sign-off of every check it makes, and the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the memory map, stage pipeline, schedule, clocking, floorplan and its derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, beat layouts, commands, registers and the outcome of every conflict.
- [doc/integration.rst](doc/integration.rst): integration notes.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [runs/](runs/): the table of runs and a record of each run that decided something.
- [signoff/pending](signoff/pending): every open item with its figure.
