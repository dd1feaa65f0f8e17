Runs
====

One row for each run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty, unless a row says otherwise. Setup slack before the clock tree uses ideal clocks and placement-estimated parasitics. Areas are standard-cell areas in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - trial synthesis, LANES = 16 and 8
     - ec5b99d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 51,278 (16 lanes), 40,832 (8 lanes)
     - `trial_synthesis.rst <trial_synthesis.rst>`_
   * - first placement
     - ec5b99d
     - detailed placement
     - +25.0
     - 0
     - not timed
     - 
     - 
     - 88,154 placed cells, 11,922 um2
     - `placement.rst <placement.rst>`_
   * - route at 47%, first flow
     - 8902a20
     - global route (overflow 144,794)
     - 
     - 
     - 
     - 144,794
     - 
     - 88,154 placed cells
     - `routing.rst <routing.rst>`_
   * - route at 47%, layer adjustment 0.05
     - scratch copy of 8902a20
     - global route (overflow 18,867)
     - 
     - 
     - 
     - 18,867
     - 
     - 
     - `routing.rst <routing.rst>`_
   * - first routed design, 35% outline
     - 96626ce
     - GDS, whole sign-off
     - -48.4 (sign-off, SS)
     - 
     - +11.7 (FF)
     - 0
     - 0
     - 105,352 cells, 13,329 um2
     - `first_route.rst <first_route.rst>`_
   * - scorer rework, 47%
     - aab88f2, d31769a
     - GDS, whole sign-off
     - +17.8 (sign-off, SS)
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - standard cells 11,944 um2
     - `scorer_rework.rst <scorer_rework.rst>`_, `signoff.rst <signoff.rst>`_
   * - closure: scan-net repair, via resistance, leaf diameter, channel blockages, repair stage
     - fe655cd
     - whole sign-off, SIGNOFF PASS
     - +33.8
     - 0
     - +7.0
     - 0
     - 0
     - 91,085 placed cells, 11,492 um2
     - `signoff.rst <signoff.rst>`_, `data_transition.rst <data_transition.rst>`_, `clock_transition.rst <clock_transition.rst>`_, `drc.rst <drc.rst>`_, `repair_cells.rst <repair_cells.rst>`_
   * - hand-off of A0 and read-back
     - 6582248 (build of ea83ade)
     - hand-off views, read-back into a chip top
     - +17.7 (hand-off constraints, SS)
     - 0
     - +12.6 (FF)
     - 
     - 
     - 
     - `handoff.rst <handoff.rst>`_
   * - mutant check, survivor proofs
     - d9fd10d
     - function checks (design, bench, coverage, mutants)
     - 
     - 
     - 
     - 
     - 
     - 
     - `mutants.rst <mutants.rst>`_
   * - B0 hold and slew ECO on A0's routed database, two rounds
     - 953bd78, 224d34e (A0 of ea83ade)
     - ECO route and GDS, sign-off slack, electrical, clocks, frozen
     - +18.1 (sign-off, SS)
     - 0
     - +7.6 (FF, 10 ps uncertainty)
     - 
     - 0 router markers
     - 94,504 cells, 11,999 um2
     - `b0_eco.rst <b0_eco.rst>`_
   * - B0 ECO on A0's repaired database
     - 3617cb8, c6f3819 (A0 of 5b6855f)
     - first round, detailed routing
     - 
     - 
     - 
     - 
     - 677 router markers
     - 
     - `b0_eco.rst <b0_eco.rst>`_
   * - hand-off of the repaired A0, read-back and flat timing
     - ac5dc62 (build of 5b6855f)
     - hand-off views, read-back into a chip top, models against flat timing
     - +33.8 (hand-off constraints, SS)
     - 0
     - +7.7 (FF)
     - 
     - 
     - 
     - `handoff.rst <handoff.rst>`_
   * - B0 ECO on the signed-off A0, two rounds on sign-off's parasitics
     - 788dbad, ab619c1 (A0 of fe655cd)
     - ECO route and GDS, sign-off placement, frozen, slack, clocks, electrical
     - +32.5 (sign-off, SS)
     - 0
     - +2.6 (FF, 10 ps uncertainty)
     - 
     - 0 router markers
     - 91,100 cells, 11,495 um2
     - `b0_eco.rst <b0_eco.rst>`_
   * - B0 in three rounds, whole sign-off run
     - c920f7c (A0 of fe655cd)
     - whole sign-off of B0: 28 passed, electrical failed (4 pins at 90.003 to 90.024 ps, SS)
     - +32.2 (sign-off, SS)
     - 0
     - +2.0 (FF, 10 ps uncertainty)
     - 
     - 0 router markers; deck passed
     - 91,099 cells, 11,495 um2
     - `signoff.rst <signoff.rst>`_
   * - release attempt, ``SIGNOFF_FLAGS=--release``
     - 961e2af
     - A0 rebuilt byte for byte in 31 minutes; the sign-off command refused ``--release`` with ``--record``
     - 
     - 
     - 
     - 
     - 
     - 
     - `signoff.rst <signoff.rst>`_
   * - closed B0: three rounds and the threshold step, whole sign-off run
     - 92a7de5 (A0 of fe655cd)
     - SIGNOFF PASS ffa_engine_b0, 29 passed
     - +32.1 (sign-off, SS)
     - 0
     - +2.7 (FF, 10 ps uncertainty)
     - 
     - 0 router markers; deck passed
     - 91,105 cells, 11,499 um2
     - `signoff.rst <signoff.rst>`_
   * - hand-off of the signed-off B0, read-back and flat timing
     - 4e4ce74 (B0 of 92a7de5)
     - hand-off views, read-back into a chip top, models against flat timing
     - +32.1 (hand-off constraints, SS)
     - 0
     - +2.9 (FF, 10 ps uncertainty)
     - 
     - 
     - 
     - `handoff.rst <handoff.rst>`_
   * - release run of make signoff (A0 under --release, B0 recorded), and B0 under --release
     - c759e16 (clean clone); B0's release run on its byte-equal build at 4e4ce74 and later
     - A0: SIGNOFF PASS, 29 passed, release; B0: SIGNOFF PASS, 30 passed, release
     - +33.8 (A0), +32.1 (B0)
     - 0
     - +7.0 (A0), +2.7 (B0, 10 ps uncertainty)
     - 
     - 0 markers
     - 91,085 / 91,105 cells
     - `signoff.rst <signoff.rst>`_
   * - extraction against sign-off on the released A0
     - 5657f02 (A0 of c759e16)
     - finish stage's extraction, in the layout tool and in OpenROAD
     - +23.8 (flow's SPEF), +33.8 (sign-off's or OpenROAD's)
     - 
     - 
     - 
     - 
     - 948 against 158 data pins over 90 ps at SS
     - `extraction.rst <extraction.rst>`_
   * - hand-off of release 1.0.1, both levels, with the model check
     - 691a884 (A0 of c759e16, B0 of 92a7de5)
     - every view; model check fails on scan_in[3], scan_in[4] hold and rst_n in shift
     - +33.8 (A0), +32.1 (B0), hand-off constraints, SS
     - 0
     - +7.7 (A0), +2.9 (B0), FF
     - 
     - 
     - models within 0.9 ps of flat timing but 3 pins (up to 3.1 ps)
     - `handoff.rst <handoff.rst>`_
   * - release 1.0.1: both levels under --release on the released builds
     - d76a8ac to 691a884 (A0 of c759e16, B0 of 92a7de5)
     - A0: SIGNOFF PASS, 29 passed, release; B0: SIGNOFF PASS, 30 passed, release
     - +33.8 (A0), +32.1 (B0)
     - 0
     - +7.0 (A0), +2.7 (B0, 10 ps uncertainty)
     - 
     - 0 markers
     - 91,085 / 91,105 cells
     - `signoff.rst <signoff.rst>`_
   * - C0 attempt 2: chains column by column, port buffers, spares, sign-off's extraction
     - 841f1af
     - GDS; sign-off parasitics, slack, electrical, clocks and power pass
     - +26.1
     - 0
     - +7.2 (FF, 10 ps uncertainty)
     - 
     - 
     - 85,140 cells / 10,847.9; 123.48 mW
     - `c0_trials.rst <c0_trials.rst>`_
   * - C0 clock tree trials (tree stage)
     - bad07aa
     - clock tree
     - +27.8
     - 
     - +6.0 (FF)
     - 
     - 
     - insertion 235 ps mean, 249 ps max at SS
     - `c0_clock_tree.rst <c0_clock_tree.rst>`_
   * - C0 attempt 3 (C0 as judged) and its adder variant
     - bad07aa
     - GDS
     - +32.5 (variant +52.8, flow)
     - 0
     - +5.6 (FF)
     - 
     - 
     - 80,882 / 10,711.1 (variant 11,159.0)
     - `c0_trials.rst <c0_trials.rst>`_
   * - C0 whole sign-off run, --record
     - b835525 (build of bad07aa)
     - SIGNOFF PASS ffa_engine_c0, 29 passed
     - +32.5
     - 0
     - +5.6 (FF, 10 ps uncertainty)
     - 
     - 0 markers
     - 80,882 / 10,711; 124.08 mW
     - `signoff.rst <signoff.rst>`_
   * - C0 hand-off with the model check
     - d2fe10f (build of bad07aa)
     - every view; model check passes at every pin, both modes, SS and FF
     - 
     - 
     - 
     - 
     - 
     - models -0.7 to +0.6 ps against flat timing
     - `handoff.rst <handoff.rst>`_
   * - C1 patch: scratch route with every other wire held, splice into C0's DEF
     - b549c56 (``make c1``)
     - routed patch; splice PASS, 55 patch nets, no other net changed
     - +32.4 (flow)
     - 
     - +5.6 (FF, flow)
     - 
     - router's check: 68 dead ends (stubs) only
     - 80,882 / 10,711 (no cell changed); 11 spares used
     - `c1_eco.rst <c1_eco.rst>`_
   * - C1 whole sign-off run, --record, on the first splice
     - ca84ca2 (splice of be1b3ef)
     - SIGNOFF FAIL ffa_engine_c1, 28 passed; parasitics: 3 nets partial
     - +32.5
     - 0
     - +5.6 (FF, 10 ps uncertainty)
     - 
     - 0 markers
     - 80,882 / 10,711; 124.08 mW
     - `signoff.rst <signoff.rst>`_
   * - C1 whole sign-off run, --record
     - b549c56
     - SIGNOFF PASS ffa_engine_c1, 29 passed
     - +32.5
     - 0
     - +5.6 (FF, 10 ps uncertainty)
     - 
     - 0 markers
     - 80,882 / 10,711; 124.08 mW
     - `signoff.rst <signoff.rst>`_
   * - C1 hand-off with the model check
     - 9d45cb9 (build of b549c56)
     - every view; model check passes at every pin, both modes, SS and FF
     - +32.4
     - 
     - +5.6 (FF)
     - 
     - 
     - models -0.7 to +0.5 ps against flat timing
     - `handoff.rst <handoff.rst>`_
   * - C1 whole sign-off run, --release
     - 3b4dcdb (build of b549c56)
     - SIGNOFF PASS ffa_engine_c1, 30 passed; record 20 of 20
     - +32.5
     - 0
     - +5.6 (FF, 10 ps uncertainty)
     - 
     - 0 markers
     - 80,882 / 10,711; 124.08 mW
     - `signoff.rst <signoff.rst>`_
   * - D0 path count: C1's hand-off at 833 ps
     - 4226f51
     - OpenSTA on C1's routed netlist, sign-off's parasitics, D0's constraints
     - -77.5
     - 
     - 
     - 
     - 
     - 1,270 endpoints in 27 families
     - `d0_paths.rst <d0_paths.rst>`_
   * - D0 trial 0: C1's RTL at 833 ps
     - 3975633
     - routed and repaired
     - +24.0
     - 0
     - +4.8 (FF)
     - 
     - 0 markers
     - 52,513 synthesized / 10,899; 134.44 mW
     - `d0_trials.rst <d0_trials.rst>`_
   * - D0 trials 1 and 2: D0's units, the reset fix
     - 5a795ee, 40efef7
     - routed and repaired; trial 1 fails sign-off's crossings, trial 2 passes
     - +33.6, +28.5
     - 0
     - +5.6, +5.8 (FF)
     - 
     - 0 markers
     - 62,600 synthesized / 11,558; 136.49 mW (trial 2)
     - `d0_trials.rst <d0_trials.rst>`_
   * - D0 scorer trials (registers, prefix carries)
     - 5a795ee to 7d84d7c
     - routed and repaired, each variant alone
     - u_score +19.2 to +43.6
     - 
     - 
     - 
     - 
     - 10,893 to 11,276 standard cells
     - `d0_trials.rst <d0_trials.rst>`_
   * - D0 layout at its RTL freeze
     - 634ec59
     - GDS; repeats byte for byte at 4 threads (final.def 9d15577d...)
     - +42.7
     - 0
     - +5.4 (FF)
     - 5 tracks at global route, none short
     - 0 markers
     - 65,104 synthesized / 11,653
     - `d0_layout.rst <d0_layout.rst>`_
   * - D0 whole sign-off run, --record
     - 22175ee (RTL of 634ec59)
     - SIGNOFF PASS ffa_engine_d0, 29 passed
     - +42.7
     - 0
     - +5.4 (FF, 10 ps uncertainty)
     - 
     - 0 markers
     - 88,805 / 11,653; 136.51 mW
     - `signoff.rst <signoff.rst>`_
   * - D0 hand-off with the model check
     - 22175ee (RTL of 634ec59)
     - every view; model check passes at every pin, both modes, SS and FF
     - +42.7
     - 
     - +5.4 (FF)
     - 
     - 
     - models -0.7 to +0.8 ps against flat timing
     - `handoff.rst <handoff.rst>`_
   * - D0 whole sign-off run, --release
     - 99d1f58 (build of 22175ee, RTL of 634ec59)
     - SIGNOFF PASS ffa_engine_d0, 30 passed; record 21 of 21
     - +42.7
     - 0
     - +5.4 (FF, 10 ps uncertainty)
     - 
     - 0 markers
     - 88,805 / 11,653; 136.51 mW
     - `signoff.rst <signoff.rst>`_
   * - D0 register check without its waiver
     - 20b342f
     - sign-off rtl alone: 686 registers in seven normalizer words not proved
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci_levels.rst <ci_levels.rst>`_
   * - D0 whole sign-off run, --record, narrowed waiver
     - b44db00 (RTL of 20b342f)
     - SIGNOFF PASS ffa_engine_d0, 29 passed
     - +42.7
     - 0
     - +5.4 (FF, 10 ps uncertainty)
     - 
     - 0 markers
     - 88,805 / 11,653; 136.51 mW
     - `signoff.rst <signoff.rst>`_
   * - CI in a fresh clone, every level's early check
     - b44db00
     - 16 of 16 steps in 2,210 s (shared machine)
     - 
     - 
     - 
     - 
     - 
     - 
     - `ci_levels.rst <ci_levels.rst>`_
   * - rate at LANES = 8, interval by interval
     - c312306
     - workload of A0, C1 and D0 at 8 lanes
     - 
     - 
     - 
     - 
     - 
     - 4,129 (A0, C1), 4,135 (D0) cycles a block
     - `rate_lanes8.rst <rate_lanes8.rst>`_
   * - D0 whole sign-off run, --release, narrowed waiver
     - 08d0de7 (build of b44db00, RTL of 20b342f)
     - SIGNOFF PASS ffa_engine_d0, 30 passed; record 21 of 21
     - +42.7
     - 0
     - +5.4 (FF, 10 ps uncertainty)
     - 
     - 0 markers
     - 88,805 / 11,653; 136.51 mW
     - `signoff.rst <signoff.rst>`_
   * - make signoff over every level, fresh clone (A0 and B0 judged)
     - b44db00
     - builds of A0, B0, C0, C1, D0 byte for byte; A0 SIGNOFF PASS, 28 passed; B0 SIGNOFF PASS, 29 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - `signoff.rst <signoff.rst>`_

