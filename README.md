# Jember-FFA engine

Jember-FFA is one fast-folding periodicity search engine of a pulsar survey processor. It takes blocks of 64 rows by 128 bins of dedispersed samples on a 128-bit AXI4-Stream port, folds each block into its 64 exact profiles with a six-stage butterfly transform held in two ping-pong buffers of eight 256x64 SRAM macros, scores every profile with wrapped boxcars of widths 1 to 32, and returns the 16 strongest candidates of each block on a 64-bit AXI4-Stream port. It is one flat block, `ffa_engine`, in ASAP7 at 1.06 GHz (943 ps). Five levels stand in the repository: A0, signed off and released; B0, its hold and slew ECO; C0, the same engine laid out again on A0's footprint with less power and area; C1, a change of C0 in metal only that corrects the threshold rule; and D0, C1's 1.2 GHz speed grade (833 ps) in C1's outline.

![floorplan of the signed-off A0: die, macros with their orientation marks, placed cells, channel blockages](runs/ffa_engine_floorplan.png)

The 16 macros stand in two rows along the north (buffer A) and south (buffer B) edges, in pairs that face each other across an 18.4 um channel (bank 0 mirrored, MY; bank 1 unmirrored, R0). The logic fills the band between the rows. The sample port enters on the west edge, the candidate port leaves on the east edge, and clk, rst_n and the scan ports are on the south edge. The routing and the pins are pictured in [runs/ffa_engine_route.png](runs/ffa_engine_route.png).

## Status

**Release 1.4, D0 corrected and every level in CI**: design and flow at commit `b44db00`, D0's RTL at `20b342f`, records at the commit that marks the release. D0's output interface declared `out_valid` below its first use, which IEEE 1800 forbids and a strict reader refuses; the declaration moved, and D0's synthesized netlist and routed database are the frozen ones byte for byte (`c3e28d09...`, `9d15577d...`), so its layout, hand-off views and figures stand. D0's waiver of sign-off's register check now lists only the seven normalizer words that synthesis reshapes, not the whole normalizer, and `make equiv-d0`, which proves D0's synthesized netlist against its RTL, runs in CI and in `make signoff-d0` ([runs/ci_levels.rst](runs/ci_levels.rst)). CI now also reads every level's RTL strictly and runs the early check on every level (B0, C1 and D0 added), and `make signoff` builds and judges all five levels. With these, D0's whole run gave `SIGNOFF PASS ffa_engine_d0: 29 passed` with `--record` at `b44db00`, every figure equal to release 1.3's, and under `--release` at `08d0de7` `SIGNOFF PASS ffa_engine_d0: 30 passed`, record check 21 of 21 ([runs/signoff.rst](runs/signoff.rst), D0 with the strict-read fix). CI passed 16 of 16 in a fresh clone of `b44db00` with an empty HOME. In a fresh clone of `b44db00`, A0, C0, C1 and D0 rebuilt their `final.def` byte for byte (`66c59cce...`, `7c1d5f4b...`, `b319ceb5...`, `9d15577d...`). The interface manual, integration notes and specification were corrected in six places (replies held under an output stall, beats taken into the input buffer, status precedence, a long block's drop, replies dropped at a reset, and the rate at `LANES` = 8, which is 4,129 cycles for A0 to C1 and 4,135 for D0 from the second block on; [runs/rate_lanes8.rst](runs/rate_lanes8.rst)).

**Release 1.3, speed grade D0**: design and flow at commit `22175ee` (RTL frozen at `634ec59`), records at the commit that marks the release. D0 is C1's function, registers, interface, ID and threshold rule closed at 833 ps (1.2 GHz) at SS, in C1's outline with C1's pins, so that it drops into C1's place on the chip. Its RTL is C1's with eleven units of `rtl_d0/` in place of C1's ([runs/d0_source.diff](runs/d0_source.diff), made by `make d0-source`), frozen at commit `634ec59`; the released RTL, model and bench are unchanged, and D0 is judged by the locked bench and model under version 2's rule, every run at 833 ps. Before any RTL change, C1's paths that miss 833 ps were counted by family (1,270 endpoints in 27 families, worst -77.5 ps; [runs/d0_paths.rst](runs/d0_paths.rst)), and each family was fixed in the RTL: the butterfly's adders take a Brent-Kung carry with a register behind them and the stage grows from 6 to 7 cycles (drain 6 a stage, block 2,094 cycles against 2,088); the scorer's boxcar sums, end-of-row sums and compares take kept prefix carries in C1's register stages, since the plan's register after every addition timed worse after routing and took 558 um2 more on a trial; the normalizer works in carry-save form; every `m_axis` output and `s_axis_tready` comes from a register, and the sample skid buffer's enables no longer decode `s_axis_tvalid` ([runs/d0_trials.rst](runs/d0_trials.rst), [doc/spec.rst](doc/spec.rst), section Speed grade D0). D0 is laid out anew with C0's methods and no setting of its own ([runs/d0_layout.rst](runs/d0_layout.rst), [runs/ffa_engine_d0_route.png](runs/ffa_engine_d0_route.png)); the build repeats byte for byte at 4 threads. Its whole sign-off run gave `SIGNOFF PASS ffa_engine_d0: 29 passed` with `--record` at commit `22175ee` ([runs/signoff.rst](runs/signoff.rst), Speed grade D0), with every goal of D0's limits met (table below), its frozen check holding C1's ports, pins, pin order and outline, and the project's checks passing on its routed DEF. Its hand-off (`make handoff-level LEVEL=D0`) passes the model check at every pin of both modes at SS and FF (-0.7 to +0.8 ps), with nothing listed ([runs/handoff.rst](runs/handoff.rst), Speed grade D0). Under `--release` it gave `SIGNOFF PASS ffa_engine_d0: 30 passed`, record check 21 of 21, in the checkout at `99d1f58` (the commits after `22175ee` changed records, documents and the power-group and family scripts, which sign-off does not read). In a fresh clone of `7d84d7c`, A0, B0, C0 and C1 rebuilt their `final.def` byte for byte (`66c59cce...`, `dc88b504...`, `7c1d5f4b...`, `b319ceb5...`); no later commit changes a file that those builds read. CI passed 13 of 13 in a fresh clone of `22175ee` with an empty HOME.

### D0 against C1

D0 figures come from D0's whole sign-off run (RTL of `634ec59`, run at `22175ee`; the runs of release 1.4 at `b44db00` and `08d0de7`, on the same netlist and layout, gave the same figures), the project's checks on the same DEF, `make power-groups` and `make d0-families` on both builds ([runs/power_area.rst](runs/power_area.rst), [runs/d0_paths.rst](runs/d0_paths.rst)); C1's from release 1.2 as in the table further down.

| Figure | D0's limit or goal | C1 (943 ps) | D0 (833 ps) | Run |
|---|---|---|---|---|
| Setup at SS / hold at FF | at least 0, 28 / 10 ps uncertainty | +32.5 / +5.6 ps | +42.7 / +5.4 ps | sign-off slack |
| Families within 80 ps of the clock | | 642 endpoints in 21 (butterfly, scorer, normalizer) | 524 in 12, all but four in the scorer | `make d0-families` |
| Port paths, worst | 380 ps samples, 425 ps candidates outside | `s_axis_tvalid` -47.7 ps at 833 ps | `m_axis_tready` +69.8 ps | `make d0-paths`, `make d0-families` |
| Rate | at most 2,650 cycles, 1,800 ns a block | 2,088 cycles, 1,969 ns | 2,094 cycles, 1,744 ns | bench `+test=workload` in sign-off |
| Rate at LANES = 8 | listed miss if over 2,650 | 4,129 cycles | 4,135 cycles (listed miss, as A0's) | `make lanes8-intervals`, from the second block on |
| Power, workload | at most 145 mW | 124.08 mW | 136.51 mW (macros 101.61, estimate) | sign-off power |
| Standard cells by group, TT | | 28.53 mW | 34.83 mW: macros aside, clock pins 9.20, repair 8.58, logic 6.22, tree 5.88, registers 4.92 | `make power-groups` |
| Standard-cell area | at most 12,500 um2 | 10,711 um2 | 11,653 um2 | sign-off goals |
| Registers, synthesized cells | | 11,063, 50,056 | 11,764, 65,088 | synthesis, sign-off size |
| Starting utilization | recorded in C1's outline | 46.9% | 50.5% | `make check-routed` |
| Die, pins, pin order | C1's | | held | sign-off frozen |
| Insertion delay SS / FF, skew | | 215.6 / 138.6 ps, 24.1 ps | 212.8 / 135.5 ps, 27.7 ps | sign-off clocks |
| Macros' early clock at FF | 60 ps | A 13.0 ps, B 40 ps (C0's tree) | A 13.5 ps, B 40.7 ps; hold met by buffers | tree stage report |
| Data / clock transition | 90 / 60 ps | 0 over / 31.7 ps | 0 over / 31.4 ps | sign-off electrical, clocks |
| Static IR drop | at most 3% | 1.19% | 1.27% (estimate) | sign-off ir |
| DRC, LVS | | 0 markers; clean | 0 markers; clean | sign-off drc, lvs |
| SLVT share, hold-buffer area | 32%, 10% | 13.30%, 0.68% | 7.27%, 0.67% | `make cell-stats` |
| Idle standard-cell power | at most 15% | 10.40% | 10.67% | `make idle-power` with D0's bench at 833 ps |
| Scan | 16 balanced chains | 691 to 692, flushed | 735 to 736, flushed | `make scan-shift` |
| Timing models against flat timing | at most 2 ps optimistic, 20 pessimistic | -0.7 to +0.5 ps at every pin | -0.7 to +0.8 ps at every pin | hand-off model check |
| Coverage, mutants all / control | 90%; 26 of 30, 14 of 20 | 93.3% / 90.0% mutants | lines 100%, branches 99.4%; 86.7% / 85.0% | sign-off coverage, mutants |
| Layout repeat | byte for byte at a fixed thread count | | `final.def` 9d15577d... twice at 4 threads | `make finish STEPPING=D0` |


Release 1.2, stepping C1: design and flow at commit `b549c56`, records at the commit that adds this paragraph. C1 is a functional change of C0 in the metal and via layers M1 to M4 and V1 to V3 only, on C0's spare cells: it offers a row to the candidate list only when its S/N is greater than the threshold, and its ID register reads 0x46464102 (engine interface manual, sections Scoring and Registers). Its whole sign-off run gave `SIGNOFF PASS ffa_engine_c1: 29 passed` with `--record` at `b549c56` ([runs/signoff.rst](runs/signoff.rst), Stepping C1), on C0's limits and goals, with C0's cells, places, clock tree, footprint and layers from V4 up held by its frozen check (no cell added, removed, resized or moved; 55 nets rerouted, the patch's 55). Under `--release` it gave `SIGNOFF PASS ffa_engine_c1: 30 passed`, record check 20 of 20, in the checkout from commit `3b4dcdb` on (the commits made during the run changed documents and the hand-off's make include, which sign-off does not read). The patch ([eco/c1_patch.txt](eco/c1_patch.txt), [runs/c1_eco.rst](runs/c1_eco.rst)) exchanges the offer compare's operands bit by bit and inverts its result under the offer enable, and changes reply bits 0 and 1 on an ID read, with 11 spares, each the nearest free one of its type. It is routed in a scratch design where every other wire is held, only new wire on M2 to M4, and spliced into a copy of C0's DEF; where a pin left a net whose wire reached it over M5 or M6, that part stays as an open stub. C1 differs from C0 at exactly nine registers and is proved equal at every other with scan held off (`make c1-equiv-c0`, whose fault run fails as it must). The RTL, model and bench changes are patches in `eco/` applied to a copy (`make c1-source`); the model and bench patches check both rules and tell them apart ([runs/c1_bench.rst](runs/c1_bench.rst)). Its hand-off (`make handoff-level LEVEL=C1`) passes the model check at every pin of both modes at SS and FF (-0.7 to +0.5 ps), with nothing listed ([runs/handoff.rst](runs/handoff.rst), Stepping C1). In a fresh clone of `b549c56`, A0, B0 and C0 rebuilt their `final.def` byte for byte (sha256 `66c59cce...`, `dc88b504...`, `7c1d5f4b...`), and C1 rebuilt its own (`b319ceb5...`); the clone ran the builds, not whole sign-off runs.

**Threshold rule of A0, B0 and C0.** The statement of work asks for each block's 16 strongest candidates above threshold. A0, B0 and C0 (ID 0x46464101, version 1) also offer a row whose S/N equals the threshold, as released; this is their difference from the statement of work, and C1 (version 2) corrects it.

Release 1.1, stepping C0: design and flow at commit `bad07aa` (C0's layout) and `b835525` (its checks), records at the commit that adds this paragraph. C0 lays the same engine out again on A0's footprint, on the reliability review's limits (90 ps data transition, 10 ps hold uncertainty), with less power and area. Its whole sign-off run gave `SIGNOFF PASS ffa_engine_c0: 29 passed` with `--record` (build of commit `bad07aa`, run in the checkout at `b835525`; [runs/signoff.rst](runs/signoff.rst), Stepping C0), with both goals of the specification met: 124.08 mW against 128.5 mW and 10,711 um2 of standard cells against 10,900 um2. Under `--release` it gave `SIGNOFF PASS ffa_engine_c0: 30 passed`, record check 20 of 20, in the checkout at `eb6b021`. Its hand-off passes the model check at every pin of both modes at SS and FF ([runs/handoff.rst](runs/handoff.rst), Stepping C0), its netlist is proved equal to A0's register by register with scan held off (`make c0-equiv`, and its fault run fails as it must), and the project's checks pass on its routed layout. What C0 changed against A0 and B0, each judged at placement or on the routed design ([runs/c0_trials.rst](runs/c0_trials.rst), [runs/c0_clock_tree.rst](runs/c0_clock_tree.rst), [tools/c0_synthesis.rst](tools/c0_synthesis.rst)):
- Scan chains stitched column by column in 4 um columns. A0's chains take a clock branch's flops by height first, so each hop crossed the branch (37 um on average, 411 mm of A0's wire); C0's hops average 2.7 um. This removed most slew repair behind the scan flops and halved the wire length (616,600 um against B0's 1,236,700 um). A0 and B0 keep their chains as released; the order is listed here as their weakness.
- The routed stages extract in OpenROAD, whose parasitics equal sign-off's (C0's `final.spef` is sign-off's SS SPEF line for line but the date), and routed repair aims 5% under 90 ps. Routing added 3,600 repair cells to C0's placement against A0's 12,387.
- Repair may size the scan flops; slack beyond the aim is given back as area and power at placement.
- A clock tree of SLVT buffers above LVT BUFx16f leaves, its clock gates resized to ICGx5: 215.6 ps of insertion at SS against A0's 304 ps.
- A buffer next to each `scan_in`, `scan_en`, `scan_mode`, `rst_n` and `scan_out` pin, and 60 clusters of spare cells (1,260 cells, 111.1 um2, counted in the area), described in the integration notes.
- Synthesis as A0's: adders without the full adder cell cut the repair cells by a quarter but grew the area over the goal.

C0's RTL is A0's, and no stage of A0 or B0 reads C0's settings. A0's `final.def` rebuilt byte for byte (sha256 `66c59cce...`) after each flow change of this release, and in a fresh clone of commit `bd7c9db` A0 and the B0 ECO built from it gave the released `final.def` of both levels byte for byte (`66c59cce...` and `dc88b504...`). That clone ran the builds of `make signoff`, not its whole sign-off runs.

**A0 and B0** are signed off and released (release 1.0 at `c759e16`, 1.0.1 with corrected hand-off views): A0 by `make signoff` at `fe655cd` (`SIGNOFF PASS ffa_engine: 28 passed`, 29 under `--release`), B0, the hold and slew ECO of A0 (`make b0`: 0.299% of A0's cells changed, proved equal to A0), on the build of `92a7de5` (`SIGNOFF PASS ffa_engine_b0: 29 passed`, 30 under `--release`). Their records are in [runs/signoff.rst](runs/signoff.rst) and [runs/b0_eco.rst](runs/b0_eco.rst). This release changes their hand-off only: the shift models take the `rst_n` arcs from a second writing with `scan_mode` cut, since the model writer gave a gate no transition from its held input; on A0 `rst_n` now reads 0.2 to 0.3 ps pessimistic ([runs/handoff.rst](runs/handoff.rst), Reset pin of the shift models).

Sign-off's 96.1 mW for A0's macros is their Liberty power (48.1 mW) plus the specification's 3.0 mW a macro (48.0 mW). Of the Liberty power, 5.6 mW (estimate) is clock edges at macros that neither read nor write, because each buffer's clock gate opens all eight macros while the fill and the scorer use one bank; a gate for each bank is proposed and not made ([runs/power_area.rst](runs/power_area.rst)).

**Not closed**:
- `make signoff` now builds and judges every level in one run, but no such run has finished: one started in a fresh clone of `b44db00` rebuilt A0, B0, C0, C1 and D0 byte for byte (B0 `dc88b504...`) and gave `SIGNOFF PASS ffa_engine: 28 passed` for A0 and `SIGNOFF PASS ffa_engine_b0: 29 passed` for B0 under this version of the sign-off command, with the project's checks passing on both; C0, C1 and D0 were still to be judged in that run when the session's work landed. Each level's figures come from its own whole runs, named in the tables.
- Weaknesses of D0, listed: four drawn mutants of all logic survive D0's bench (a prefix node of the peak tree, caught by runs the twelve-run limit leaves out; the candidate list's pop with `head_valid` stuck at 1; the path branch's clock-gate enable stuck at 1, power only, its proof undecided; the input interface's hold after a configuration beat, which no run reaches) and three of control logic (`u_score.tag_last[3]`, `u_out.output_free`, `u_ctrl.score_tail[1]`); the bench is locked, so they can take no better test of their own. The normalizer's one-cycle gap after a block and that hold are guards that no bench run exercises. The stall run fails at seed 17 on C1's RTL and D0's alike (it never reaches a status read), a weakness of the locked bench. `m_axis_tvalid` and `s_axis_tready` keep one gate behind their registers, where the plan had them take the next cycle's reset at their inputs: that reset is known only from the synchronizer's first stage, which sign-off's crossing check requires to feed nothing but the second ([runs/d0_trials.rst](runs/d0_trials.rst), trial 1). The macros' clock leads the registers at FF by 13.5 ps (buffer A) and 40.7 ps (buffer B), not the 60 ps of the macros' hold and uncertainty; hold there is met by buffers, as in C0. The scorer takes prefix carries in place of the plan's register after every addition, which timed worse on a trial. The chip top of the hand-off's model check is clocked at 943 ps for every level.
- Weaknesses of C1, listed: twelve patch nets keep open stubs on M4 to M6 where a pin left them, which the router's own check counts as 68 dead ends and sign-off passes; none of the 50 mutants drawn falls in the changed compare or ID constant, so those are tested by the directed threshold run and by the released RTL failing C1's bench; that run is judged at seed 1 in sign-off, and `make c1-threshold-seeds` runs it at seeds 1 to 40 outside sign-off (40 of 40 passed on C1's RTL under version 2, [runs/c1_bench.rst](runs/c1_bench.rst)). The floorplan check now reads a routed DEF too, with fill and taps out of the utilization and the clock tree's leaves told from its branches: 84 of 84 on C0's and C1's routed designs, and sign-off's C1 run reads it on C1's routed DEF ([runs/floorplan_check.rst](runs/floorplan_check.rst)).
- C0's repair cells of the slew and setup classes are 73.6% of A0's routed 43,176 (31,759), over the two thirds aimed at, after three attempts. Most are inverter pairs that timing-driven placement puts behind scan flops and full adders; the adder variant reaches 53.6% but its standard-cell area (11,159 um2) breaks the specification's goal. Listed in [signoff/pending](signoff/pending) as `c0_repair_cells`.
- Hand-off models of A0 and B0: hold at `scan_in[4]` (3.1 ps optimistic at SS, 2.6 at FF) and `scan_in[3]` (2.1 ps at SS), long port nets that Liberty gives only as a lumped load; listed as `handoff_models`. With the `rst_n` correction, `make handoff-level LEVEL=A0` rebuilt A0's views (on a whole sign-off run of this release, `SIGNOFF PASS ffa_engine: 29 passed`), and B0's models and model check were made on B0 rebuilt in the fresh clone; in both only these two pins fail ([runs/handoff.rst](runs/handoff.rst), A0 and B0 with the reset-pin correction). `make handoff-level LEVEL=B0` then built every view of B0 on its whole sign-off run of this release (`SIGNOFF PASS ffa_engine_b0: 30 passed`).
- Two of the four surviving mutants (ffa_scorer `take_best[8]` stuck at 0, ffa_control `score_tail[1]` stuck at 0) are argued from the RTL to change no port behaviour, but their equivalence proofs ended undecided ([runs/mutants.rst](runs/mutants.rst)). The mutant bars pass (93.3% / 90.0%).

**RTL freeze** is at commit `aab88f2`: LANES = 16, 50,194 synthesized cells against the statement of work's estimate of about 50,000 and the specification's ceiling of 100,000, 11,063 registers, die 247.75 x 166.86 um (41,340 um2), which the specification now fixes as its outline goal.

A0 figures come from the whole sign-off run of `make signoff` at commit `fe655cd`, and B0 figures from the whole sign-off run of B0 built at commit `92a7de5` on that A0, unless a row names another run. The release runs of 1.0 and 1.0.1 gave the same figures.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Sustained rate | at most 2,650 cycles a block | 2,088 cycles | 2,088 cycles (same RTL) | bench `+test=workload` in sign-off |
| Rate at LANES = 8 | listed miss if over 2,650 | 4,129 cycles, a listed miss | | `make lanes8-intervals`, from the second block on |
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
| Timing models against flat timing | at most 2 ps optimistic, 20 ps pessimistic (hand-off check) | within 0.9 ps but `scan_in[3,4]` hold (3.1 ps); `rst_n` in shift corrected from 3.0 ps to -0.3 ps in release 1.1 | within 0.9 ps but `scan_in[3,4]` hold (3.0 ps); `rst_n` in shift corrected to -0.3 ps in release 1.1 | `make handoff` at `691a884`; release 1.1's hand-off of A0 and B0 |

### C0 against A0

C0 figures come from C0's whole sign-off run (build of commit `bad07aa`, `SIGNOFF PASS ffa_engine_c0`), the project's checks on the same DEF, `make power-groups` on both builds (power by group at TT on extracted wires, at the commit that records it in [runs/power_area.rst](runs/power_area.rst)), `scripts/repair_cells.py` on both placed and routed DEFs and C0's hand-off at `d2fe10f`; A0's as in the table above unless named.

| Figure | Limit or goal | A0 | C0 | Run |
|---|---|---|---|---|
| Power, workload | C0 at most 128.5 mW | 131.11 mW | 124.08 mW | sign-off power (macros' model: estimate) |
| of which macros | | 96.09 mW | 95.76 mW | sign-off power (estimate) |
| Standard cells by group | | 35.35 mW: repair 14.27, register clock pins 7.37, synthesized logic 5.73, clock tree 4.61, registers 3.36 | 28.53 mW: repair 7.90, register clock pins 7.57, clock tree 4.73, synthesized logic 4.50, registers 3.80 | `make power-groups`, TT |
| Standard-cell area | C0 at most 10,900 um2 | 11,492 um2 | 10,711 um2 (spares 111 um2 included) | sign-off size and goals |
| Placed cells (without taps and fill) | | 91,085 | 80,882 | routed DEF |
| Repair cells, placement | | 32,811 (2,641 um2) | 29,625 (2,236 um2) | `scripts/repair_cells.py` |
| Repair cells, routed, slew and setup | two thirds of A0's, 28,784 | 43,176 | 31,759 (73.6%, listed) | `scripts/repair_cells.py` |
| Repair cells, routed, hold, port, clock tree | | 1,276, 220, 517 | 910, 217, 363 | `scripts/repair_cells.py` |
| Setup at SS / hold at FF | at least 0 | +33.8 / +7.0 ps (5 ps hold uncertainty) | +32.5 / +5.6 ps (10 ps) | sign-off slack |
| Data transition | 120 ps (A0), 90 ps (C0) | 0 pins over | 0 pins over | sign-off electrical |
| Clock transition | under 60 ps | 35.7 ps | 31.7 ps | sign-off clocks |
| Insertion delay, SS / FF | C0 at most 250 ps at SS | 304 / 176 ps | 215.6 / 138.6 ps | sign-off clocks |
| Clock skew | at most 30 ps | 30.0 ps | 24.1 ps | sign-off clocks |
| Idle standard-cell power | at most 15% of full load | 8.46% | 10.39% | `make idle-power` |
| SLVT share | at most 32% of cells | 13.98% | 13.30% | `make cell-stats` |
| Hold-buffer area | under 10% of cell area | 0.89% | 0.68% | `make cell-stats` |
| Scan | 16 balanced chains | 691 to 692 flops, flushed | 691 to 692 flops, flushed | `make scan-shift` |
| Starting utilization | 47% | 46.9% | 46.9% | `make check` |
| Static IR drop | at most 3% | 1.23% | 1.19% | sign-off ir (estimate) |
| Timing models against flat timing | at most 2 ps optimistic, 20 pessimistic | within 0.9 ps but `scan_in[3,4]` hold (3.1 ps) | -0.7 to +0.6 ps at every pin | model check, A0 at the hand-off fix, C0 at `d2fe10f` |
| Equivalence with A0 | | | proved, register by register, scan held off | `make c0-equiv` |

### C1 against C0

C1 figures come from C1's whole sign-off run at `b549c56` (`SIGNOFF PASS ffa_engine_c1`), the project's checks on the same DEF, `make c1` and `make c1-equiv-c0` at that commit, and C1's hand-off; C0's as in the table above.

| Figure | Limit or goal | C0 | C1 | Run |
|---|---|---|---|---|
| Threshold rule, ID | the statement of work: above threshold | S/N at least the threshold, 0x46464101 | S/N greater than the threshold, 0x46464102 | bench `+test=threshold` under each version's rule |
| Power, workload | at most 128.5 mW | 124.08 mW | 124.08 mW | sign-off power (estimate) |
| Standard-cell area | at most 10,900 um2 | 10,711 um2 | 10,711 um2 | sign-off size and goals |
| Cells added, removed, resized, moved | none (metal only) | | 0, 0, 0, 0 | sign-off frozen |
| Nets rerouted | the patch's | | 55 of 55 patch nets | sign-off frozen |
| Masks changed | M1 to M4, V1 to V3 at most | | M1 to M4, V1 to V3; M5 to M9 and V4 to V8 held | `make c1` splice, sign-off frozen |
| Spares used | nearest free of each type | | 11 of 1,260 (8 INVx2, 2 NAND2x1, 1 NOR2x1) | `make c1` |
| Setup at SS / hold at FF | at least 0 (10 ps hold uncertainty) | +32.5 / +5.6 ps | +32.5 / +5.6 ps | sign-off slack |
| Through the patch, setup at SS / hold at FF | at least 0 | | +123.4 / +84.0 ps | `make c1` (OpenROAD extraction, equal to sign-off's) |
| Data transition | 90 ps | 0 pins over | 0 pins over; 61.3 ps at most on the patch | sign-off electrical, `make c1` |
| Insertion delay, SS / FF | | 215.6 / 138.6 ps | 215.6 / 138.6 ps | sign-off clocks |
| Clock skew / transition | 30 ps / 60 ps | 24.1 / 31.7 ps | 24.1 / 31.7 ps | sign-off clocks |
| Wire length | | 616,600 um | 616,930 um | sign-off routing |
| Static IR drop | at most 3% | 1.19% | 1.19% | sign-off ir (estimate) |
| DRC, LVS | no marker beyond a stock block's; clean | 0 markers; clean | 0 markers; clean | sign-off drc, lvs |
| Idle standard-cell power | at most 15% | 10.39% | 10.40% | `make idle-power` with C1's bench |
| SLVT share, hold-buffer area | 32%, 10% | 13.30%, 0.68% | 13.30%, 0.68% | `make cell-stats` |
| Scan | 16 balanced chains | flushed | flushed (C0's chains) | `make scan-shift` |
| Mutants, all / control | 26 of 30, 14 of 20 | 93.3% / 90.0% | 93.3% / 90.0% (C1's RTL and bench) | sign-off mutants |
| Equivalence with C0 | exactly the nine changed registers differ | | nine differ, the rest proved equal | `make c1-equiv-c0` |
| Timing models against flat timing | at most 2 ps optimistic, 20 pessimistic | -0.7 to +0.6 ps at every pin | -0.7 to +0.5 ps at every pin | C1's hand-off |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the lock, design and bench checks of stepping C1's patched copy and of stepping D0's source copy, a read of every level's RTL by a reader that enforces declaration before use (`make strict-read`), synthesis, floorplan and placement, the placed-design checks (constraints that match nothing, unconstrained endpoints, macros, supplies) and their fault run, the proofs of A0's and D0's synthesized netlists against their RTL (`make equiv`, `make equiv-d0`), the early sign-off of every level (`make early` on A0's placed design, `early-c0` on C0's, and `early-levels`: B0's constraints on A0's placed design, C1's and D0's synthesized netlists), the floorplan and scan check and its fault run, and the four-state reset simulation of A0's RTL and of D0's. It ends with a count of passed and failed steps. `make early-faults` and `make equiv-d0-fault` show the early checks of B0, C1 and D0 and D0's proof failing on bad inputs.

`make signoff` rebuilds every level from a clean checkout and judges it: A0, C0 and D0 through clock tree, routing, the repair stage, extraction and GDS, side by side, then C1's metal change on C0's routed design (`make c1`) and the B0 ECO on a copy of A0's routed design (`make b0`). It runs the whole sign-off of each level with `--record` (A0 while the ECO builds, then B0, C0, C1 and D0 in turn) and the project's own checks on each routed layout, as `make signoff-c0`, `signoff-c1` and `signoff-d0` do for one level. It runs outside CI; on 4 threads A0 builds in about 25 to 30 minutes, the ECO in about 80, and each whole run takes 40 to 90 minutes. A release judges against the committed record: `make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release`, or `SIGNOFF_A0_ARGS` and `SIGNOFF_B0_ARGS` for each level. Single stages: `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `finish`, `gds`, `picture`, `equiv`, `early`, `check`. B0 alone: `make b0` (from A0's build, `B0_START`), `b0-checks`, `b0-checks-faults`, `b0-equiv`, `b0-equiv-fault`, and `b0-signoff` for sign-off's timing and frozen groups. `make handoff` builds the hand-off views of each level into `build/handoff/LEVEL/` (routed database, GDS, LEF abstract, Liberty models of the func and shift modes at SS and FF, netlists, SPEF of each corner, SDC of each mode written after the tree, timing and power reports and the sign-off report), reads them back into a small chip top, and ends with the model check against flat timing (`make handoff-flat`); it needs the level's whole sign-off run. `make handoff-level LEVEL=A0` builds one level, `make handoff-faults` shows its checks refusing bad inputs, `make handoff-model-cause` measures model and flat timing without derates, and a level takes about 35 to 50 minutes on 3 threads. Stepping C0 builds with `STEPPING=C0` into `build/ffa_engine_c0` (for example `make gds finish STEPPING=C0`, about 6 minutes on 4 threads), and `make signoff-c0` builds it and judges it: its whole sign-off run (`signoff/ffa_engine_c0.toml`), the project's checks on its routed layout, the floorplan check and `make c0-equiv`, which proves C0's routed netlist equal to A0's register by register with scan held off (`c0-equiv-fault` must fail). Stepping C1 builds with `make c1` from C0's routed build into `build/ffa_engine_c1` (C1's synthesis with `STEPPING=C1`, the patch's route and splice, about 5 minutes), and `make signoff-c1` builds and judges it: its whole sign-off run (`signoff/ffa_engine_c1.toml`), the project's checks on its routed layout with C1's bench, and `make c1-equiv-c0` with its fault run `c1-equiv-c0-fault`; `make c1-diff-synth` lists the registers that C1's RTL changes against C0, and `make c1-bench-rules` runs C1's patched bench on the released and C1's RTL under both rules (about 30 minutes). Stepping D0 builds with `STEPPING=D0` into `build/ffa_engine_d0` from its source copy (`make d0-source STEPPING=D0`, C1's patched copy with the units of `rtl_d0/` in place, printing each unit's difference from C1's), for example `make gds finish STEPPING=D0` (about 12 minutes on 4 threads), and `make signoff-d0` builds it and judges it: its whole sign-off run (`signoff/ffa_engine_d0.toml`, about 45 minutes), the project's checks on its routed layout with D0's bench at 833 ps, the floorplan check on its routed DEF in C1's kept outline (`make check-routed`), and `make equiv-d0`. `make d0-bench` and `make d0-reset-x` run the locked bench and the four-state reset check on D0's copy (`D0_SOURCE` and `D0_UNITS` choose a trial copy), `make d0-pins` compares the pin table that D0's floorplan reads with C1's routed DEF, `make d0-paths` counts C1's paths that miss 833 ps by family, and `make d0-families` lists D0's and C1's paths nearest their clocks by family. `make power-groups POWER_BUILD=build/ffa_engine_c0` gives a routed build's power and area by group. The project's own target checks are `make scan-shift`, `cell-stats` and `idle-power` (with `CHECK_DEF` and `CHECK_SPEF` for the routed design), each with a `-fault` target that must fail. `THREADS` sets the thread count (4 by default, which the recorded runs used). `build/` holds every result and is never committed; a stage runs again only when the content of its inputs changes.

## Tools

The project needs the `signoff` command, which is the sign-off of every check it makes, and the synthesis, layout, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the memory map, stage pipeline, schedule, clocking, floorplan and its derived sizes.
- [doc/interface.rst](doc/interface.rst): ports, beat layouts, commands, registers and the outcome of every conflict.
- [doc/integration.rst](doc/integration.rst): the integration reference: pins, port budgets, clock insertion delay, reset, scan, IR drop share, model caveats and the differences between A0, B0, C0 and C1.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [runs/](runs/README.rst): the table of runs and a record of each run that decided something, among them the hand-off and its read-back ([runs/handoff.rst](runs/handoff.rst)).
- [runs/c0_trials.rst](runs/c0_trials.rst), [runs/c0_clock_tree.rst](runs/c0_clock_tree.rst) and [runs/power_area.rst](runs/power_area.rst): C0's attempts, its clock tree and the power and area of A0 and C0 by group. C0's layout: [runs/ffa_engine_c0_floorplan.png](runs/ffa_engine_c0_floorplan.png), [runs/ffa_engine_c0_route.png](runs/ffa_engine_c0_route.png).
- [runs/c1_eco.rst](runs/c1_eco.rst) and [runs/c1_bench.rst](runs/c1_bench.rst): C1's patch, route, timing and equivalence, and its model and bench under both rules. The patch's wires: [runs/ffa_engine_c1_patch.png](runs/ffa_engine_c1_patch.png).
- [runs/ci_levels.rst](runs/ci_levels.rst) and [runs/rate_lanes8.rst](runs/rate_lanes8.rst): the strict read, every level's early check, D0's waiver and proof, and the rate at `LANES` = 8 interval by interval.
- [signoff/pending](signoff/pending): every open item of any level with its figure (the hand-off model check of A0 and B0, C0's repair-cell aim).
