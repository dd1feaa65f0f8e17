# Jember-FFA engine

Jember-FFA is one fast-folding periodicity search engine of a pulsar survey processor. It takes blocks of 64 rows by 128 bins of dedispersed samples on a 128-bit AXI4-Stream port, folds each block into its 64 exact profiles with a six-stage butterfly transform held in two ping-pong buffers of eight 256x64 SRAM macros, scores every profile with wrapped boxcars of widths 1 to 32, and returns the 16 strongest candidates of each block on a 64-bit AXI4-Stream port. It is one flat block, `ffa_engine`, in ASAP7 at 1.06 GHz (943 ps).

![routed layout, signal layers M3 to M7](runs/ffa_engine_route.png)

## Status

The design is **not signed off**. It is complete at full size (16 lanes, 16 macros) and routed at the specification's 47% starting utilization with no router marker. The whole sign-off run on that routed design (`SIGNOFF FAIL`, 24 checks passed; drc, clocks, electrical and record failed) is recorded in [runs/signoff.rst](runs/signoff.rst), and every check it failed stands in [signoff/pending](signoff/pending). Setup and hold pass in both modes at every corner. Four mutants survive the bars, two of them new in the reworked scorer and not yet answered ([runs/mutants.rst](runs/mutants.rst)). The B0 hold and slew ECO has not been started.

**RTL freeze** is declared at commit `aab88f2`: LANES = 16, 50,210 synthesized cells (11,063 registers), die 247.75 x 166.86 um (41,340 um2, 1.48 : 1) from 47% starting utilization. Later RTL changes need a reason from a report, a review or a failing test.

Figures come from commit `aab88f2` (RTL) with the flow of commit `d31769a`, unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 2,650 cycles a block | 2,088 cycles | bench `+test=workload` in the sign-off bench check |
| Rate at LANES = 8 | listed miss if over 2,650 | 4,028 cycles (before the scorer rework) | `make -f tools/sim.mk sim-lanes8` |
| Size | about 50,000 cells | 50,210 cells | `make synth` |
| Starting utilization | 47% | 47% (58.6% after routing, with repair and hold buffers) | `make floorplan`, `make cell-stats` |
| Outline | about 1.5 : 1 | die 247.75 x 166.86 um | `make floorplan` |
| Setup at SS with OCV, 943 ps | slack at least 0 | +17.8 ps | `make signoff` |
| Hold at FF, 5 ps uncertainty | slack at least 0 | +12.5 ps | `make signoff` |
| Router markers, antennas | none | 0 and 0 | route stage |
| Scan | 16 balanced chains | 16 chains of 691 to 692 flops, flushed with no wrong bit | `make scan-shift` on the routed DEF |
| SLVT share | at most 32% of cells | 16.1% | `make cell-stats` on the routed DEF |
| Hold-buffer area | under 10% of cell area | 0.74% | `make cell-stats` on the routed DEF |
| Idle standard-cell power | at most 15% of full load | 8.2% (3.04 of 37.30 mW, typical corner, extracted parasitics) | `make idle-power` on the routed DEF and SPEF |
| Data transition | 120 ps | **open**: 506 pins over at SS, worst 301 ps | `make signoff` |
| Clock transition | 60 ps | **open**: 7 clock pins over at TT, worst 92.7 ps | `make signoff` |
| Static IR drop | 3% per rail with 3 mW a macro | 1.29% (workload power; the macros' figure is an estimate) | `make signoff` |
| DRC, LVS | no marker beyond a stock block's; clean | DRC **open**: 1 marker (V0.M1.AUX.3); LVS clean | `make signoff` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), synthesis, floorplan and placement, the placed-design checks (constraints that match nothing, unconstrained endpoints, macros, supplies) and their fault run, equivalence of the netlist with the RTL, the early sign-off on the placed design, the floorplan and scan check and its fault run, and the four-state reset simulation. It ends with a count of passed and failed steps.

`make signoff` rebuilds the design from a clean checkout through clock tree, routing, extraction and GDS and runs the whole sign-off; it runs outside CI and takes about an hour on 4 cores. Single stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds`, `picture`, `equiv`, `early`, `check`. The project's own target checks are `make scan-shift`, `cell-stats` and `idle-power` (with `CHECK_DEF` and `CHECK_SPEF` for the routed design), each with a `-fault` target that must fail. `THREADS` sets the thread count (4 by default). `build/` holds every result and is never committed; a stage runs again only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is the sign-off of every check it makes, and the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the memory map, stage pipeline, schedule, clocking, floorplan and its derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, beat layouts, commands, registers and the outcome of every conflict.
- [doc/integration.rst](doc/integration.rst): integration notes.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something.
- [signoff/pending](signoff/pending): every open item with its figure.
