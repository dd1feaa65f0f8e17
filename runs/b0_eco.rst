B0 hold and slew ECO
====================

B0 is a hold and slew ECO on a copy of A0's layout, held to the reliability review's limits: 10 ps of hold uncertainty and a 90 ps data transition, with A0's 60 ps clock transition and 28 ps setup uncertainty. The clock tree, the macros and every register are frozen. ``make b0`` copies A0's build into ``build/b0/start``, patches copies of both mode constraints with ``eco/func.sdc.patch`` and ``eco/shift.sdc.patch``, runs ``eco/b0.tcl`` in the router in three rounds and streams the GDS. Each round reads sign-off's own parasitics of its start for each corner (``signoff run --only parasitics``): A0's for the first, the first round's for the second, and the second's for the third.

How the ECO works
-----------------

Each round finds the nets with a pin over 88 ps at any corner, 2 ps under the 90 ps limit, with the test pins free of their case analysis, because sign-off judges slew that way and the scan enable's buffer tree counts too. The 2 ps take in pins that a later round's routing would push over the limit by moving their neighbours' coupling. It takes each net's routed path before any edit, then:

1. Sizes the driver up, in its own function and threshold, to the smallest size that brings every pin of the net under 86 ps, unless the nets feeding it would lose setup slack below the lesser of 30 ps and what they had. Registers, clock gates, clock-tree cells and macros are never sized.
2. Legalizes the resized cells with every other cell locked. A resized cell that cannot stay within 2 um of its place takes its old size and place back, and its net goes to the buffers.
3. Buffers the rest with ``BUFx6f_ASAP7_75t_R``. Most of these nets run two to five times their pins' distance round the macro rows (``net62675`` had 204 um of wire for 40 um between its pins), so the buffers are spaced along the routed path, outside the macros and their halo. A driver that cannot carry its own load gets a buffer beside it, or, with eight loads or more, a buffer for each share of its loads.
4. Repairs hold at the pin nearest each endpoint whose setup slack can pay for a delay cell and keep 30 ps, so the long crossbar paths from the same registers keep theirs. It grows one ``HB*xp67`` cell before adding another.
5. Destroys the wires of every net whose pins changed or moved and routes them again, without the router's timing. Where the router leaves markers, the nets that they name lose their wires and are routed again, up to three times.
6. Compares every untouched net's routed length with its length before the round. A net that grew by half and 10 um, or one that was over 70 ps before and whose slew, scaled by its growth, would pass 90 ps, loses its wires and is routed again, up to three passes. The router clears its markers by leading nearby nets anew, and in the second round of the earlier build one untouched net came back from 10 to 91 um (``net55405``, 150.6 ps at SS).
7. Fills, writes the DEF, the netlist without fill and taps, and a SPEF.

A round that finds nothing over its threshold on its start's parasitics writes its start unchanged.

After the third round, a last step (``eco/swap.tcl``) reads sign-off's parasitics of the third round and gives the driver of each net still over 88 ps a faster threshold of the same cell (RVT to LVT, then SLVT), the first that brings the net under 86 ps without taking the feeding nets' setup slack under the lesser of 30 ps and what they had. A cell's thresholds differ only in their implant layers, so the step moves no wire and changes no other net's parasitics, and sign-off's parasitics of its start still hold for its result.

Trial on A0's routed database
-----------------------------

The first trial started from an A0 routed database of commit ea83ade, built while the clock-tree stage had changes not yet committed, so it is named by its sums (``route.odb`` sha256 a033667e..., ``route.def`` d8cdc1a5...). A0 had no repair stage then. The ECO ran in two rounds, with the stage of commit 953bd78 and the command lines of 224d34e, which routed on M1 to M7 as the route stage then did. Its build is kept in ``build/b0/trial_routed``. Sign-off's parasitics of A0 came from ``signoff run signoff/ffa_engine.toml --only slack,electrical`` on that DEF (19 minutes), whose figures equal the whole run in the Whole sign-off runs record: setup +17.8 ps at SS, hold +12.5 ps at FF, and 506 data pins over 120 ps at SS.

Counts from the ECO's own log, SS corner, on sign-off's parasitics of A0 at the start and on the ECO's extraction after each route:

=======================  ==========  ==========  ===============  ==========
Moment                   setup (ps)  hold (ps)   data pins > 90   worst (ps)
=======================  ==========  ==========  ===============  ==========
A0                       +17.7       +23.8       1,208            300.8
after round 1            +12.4       +23.5       275              147.0
after round 2            +12.1       +23.5       31               142.2
=======================  ==========  ==========  ===============  ==========

The ECO's extraction then left out the via resistances that sign-off sets, so it read setup about 6 ps worse and more slew misses than sign-off does. Round 1 kept 272 larger drivers and gave 16 back, added 228 buffers and no delay cell (346 s). Round 2 kept 194 larger drivers, gave 10 back and added 26 buffers (261 s). The GDS took 239 s. A third round on the same start, run apart in ``build/b0/trial_routed_three``, took the ECO's count from 31 to 8 pins (worst 131.3 ps) with 23 more cells; sign-off did not judge it.

B0 was judged by ``signoff run signoff/ffa_engine_b0.toml --only slack,electrical,clocks,frozen,placement,goals -j 4`` (30 minutes), with the configuration of commit 27e467c. The A0 column under B0's limits comes from the ECO's first census on sign-off's parasitics, since no sign-off run was made on A0 with the patched constraints.

=====================================  ===================  ====================  ====================
Figure                                 A0, A0 limits        A0, B0 limits         B0, B0 limits
                                       (sign-off)           (ECO census)          (sign-off)
=====================================  ===================  ====================  ====================
setup WNS, func, SS                    +17.8 ps             +17.7 ps              +18.1 ps
setup ends under 30 ps, func, SS       6                                          6
hold WNS, FF                           +12.5 ps (5 ps)      +7.6 ps (10 ps)       +7.6 ps (10 ps)
hold ends under 0, every corner        0                    0                     0
data pins over the limit, SS           506 over 120 ps      1,208 over 90 ps      19 over 90 ps
data pins over the limit, TT           364                  551                   7
data pins over the limit, FF           216                  438                   5
worst data transition, SS              300.9 ps             300.8 ps              137.1 ps
clock pins over 60 ps, TT              not run              7                     7 (91.9 ps)
standard cells                         94,250                                     94,504
standard-cell area                     11,944.3 um2                               11,999.0 um2
=====================================  ===================  ====================  ====================

Slack passed in both modes at every corner (36 of 36 items). Frozen passed all six items it was given (clock tree, logic, ports, pins, pin order, outline), and counted 254 cells added, none removed, 456 resized, 167 moved and 7,810 nets rerouted. Placement passed. The goal on the ECO's share passed at 0.753%. The goals check failed only because ``bench_block_cycles`` needs the bench, which ``--only`` left out. The router left no marker in either round.

The project's own checks on this build agree. ``make b0-checks`` (11 minutes) found 254 added and 456 resized cells, 0.753% of A0's 94,250 against 3%, a largest move of 1.998 um against 2 um, and every register, clock gate, clock-tree cell and macro with its master and place. It measured an SLVT share of 16.07% of cells, a hold-buffer area of 0.73% of cell area, and idle standard-cell power at 8.15% of full load (3.04 of 37.33 mW, typical corner, B0's extraction, zero-delay simulation; the macros' power, from their typical-only model and so an estimate, is left out of the ratio). ``make b0-checks-faults`` (13 minutes) saw each spoiled copy fail: a lockup latch, a macro and a clock buffer moved by one site, a cell moved 2.16 um, every buffer and inverter one size up (54.9%), every RVT buffer made SLVT (57.5%), repair buffers named as hold buffers (16.2% of area), and clock gates held open (48.2% idle power). ``make b0-equiv`` (16 s) proved A0's netlist and B0's equal register by register with ``scan_en`` held at 0 and the 16 macros compared at their pins, and ``make b0-equiv-fault`` (17 s) found a copy with a register's data pin tied low not equivalent.

Cost of the fixes
-----------------

====================  ======  ==============  ====================================================
Fix                   Cells   Area (um2)      Setup
====================  ======  ==============  ====================================================
larger driver         456     +17.1           no feeding net fell under the lesser of 30 ps and its own slack; the largest loss was 27.7 ps, on a net with 286.7 ps
buffer                254     +37.6           the worst slack rose from +17.8 to +18.1 ps, and the ends under 50 ps fell from 41 to 35
delay cell            0       0               none needed: the worst hold slack is +7.6 ps with 10 ps of uncertainty
====================  ======  ==============  ====================================================

The added buffers are RVT, and 391 of the 456 resized cells are RVT.

Trial on A0's repaired database
-------------------------------

A0's layout now ends with a repair stage (commit 5b6855f), and its ``final.odb`` is the database that A0 delivers. The second trial started from the one built at 14:50 (``final.odb`` sha256 31968648..., ``final.def`` 66c59cce...), with sign-off's parasitics taken from the whole sign-off run of that same DEF. On sign-off's parasitics under B0's limits it reads setup +33.8 ps at SS, hold +5.3 ps at FF with 10 ps of uncertainty (no endpoint under 0), 158 data pins over 90 ps at SS (worst 106.5 ps), 1 at TT and 1 at FF, and no clock pin over 60 ps (the ECO's first census).

The first round resized 54 drivers and added 14 buffers, and its census on estimated wires left 6 pins over at SS. Routing then failed. With M1 to M7 the router left 7,568 markers. With the route stage's own options (M2 to M7, M1 only to reach pins) it left 1,055, 741 and 677 markers after three calls, mostly end-of-line keep-out, shorts and cut spacing between x = 100 and 200 um, so the stage stopped (commit 3617cb8). ``detailed_route -check_only`` on A0's own ``final.odb`` found no marker. No B0 was built from this database, and nothing of it was judged.

B0 on the signed-off A0
-----------------------

The detailed router weighs slew limits when it routes with timing, and under the 90 ps limit it led untouched nets anew: the first round on A0's repaired database left 747 and then 542 markers even with no wire taken out. With ``-no_timing`` for the ECO's detailed routing (commit 788dbad) the changed nets routed with no marker. A second round on the ECO's own extraction, which reads 787 pins over 90 ps at SS where sign-off's parasitics read 158, resized 541 drivers and left 1,785 markers, so every round now reads sign-off's own parasitics of its start (``tools/eco.mk``): A0's for the first, the first round's for the second.

The start is A0 as signed off at fe655cd (``build/ffa_engine/final.def``). The second round's parasitics were those of the ``make b0-signoff`` run on the first round's DEF, copied into ``build/b0/round1/signoff/parasitics``, where the make rule would have extracted them the same way; the rule itself (``signoff run --only parasitics``) was not run. Each round took under 3 minutes, and each GDS about 4.

==========================================  ===================  ====================  ====================
Figure (sign-off, B0's limits)              A0, census on        B0 after round 1      B0 after round 2
                                            sign-off's SPEF      (``b0-signoff``)      (``b0-signoff``)
==========================================  ===================  ====================  ====================
setup WNS, func, SS                         +33.8 ps             passed                +32.5 ps
hold WNS, FF, 10 ps uncertainty             +5.3 ps              passed                +2.6 ps
data pins over 90 ps, SS / TT / FF          158 / 1 / 1          15 / 2 / 1            9 / 2 / 0
worst data transition, SS                   106.5 ps             126.9 ps              150.6 ps
clock pins over 60 ps, TT                   0                    not judged            0 (35.7 ps)
cells added / resized                                            14 / 54               15 / 63
share of A0's 91,085 cells                                       0.075%                0.086%
largest move                                                     1.08 um               1.08 um
==========================================  ===================  ====================  ====================

In both runs frozen (clock tree, logic, ports, pins, pin order, outline), placement and slack (36 items) passed, and goals failed only because ``bench_block_cycles`` needs the bench, which ``--only`` leaves out. ``make b0-checks`` on round 2 found every register, clock gate, clock-tree cell and macro with its A0 master and place, an SLVT share of 13.97%, a hold-buffer area of 0.89% and idle power at 8.46% of full load; ``make b0-equiv`` proved A0's netlist and B0's equal register by register, and ``make b0-equiv-fault`` found the spoiled copy not equivalent. No delay cell was needed: hold passes with 10 ps of uncertainty at every corner.

Each round fixes the nets it is given but leaves a few new ones over: the second round's nine pins at SS include load_slew59180/A (150.6 ps) and load_slew59125/Y, which were under the limit before it. These are nets whose reroute again ran long, as A0's were before the channel blockages (``runs/data_transition.rst``). The whole sign-off run on B0 was not made, so drc, lvs, ir, power, gatesim and the rest have not judged B0.

Three rounds, then thresholds (commits c920f7c and 92a7de5)
-----------------------------------------------------------

The second round of the earlier build had left ``net55405`` at 91 um, rerouted by the router to clear markers near the round's changes; it was 10 um in A0. The ECO now keeps every net's routed length and routes again the untouched nets that ran long (item 6 above), and runs a third round (commit c920f7c). On the signed-off A0 that build changed 0.081% of A0's cells (14 added, 60 resized), and its whole sign-off run failed electrical alone: four untouched pins at 90.003 to 90.024 ps at SS (Whole sign-off runs record, B0 in three rounds). The selection then took pins within 2 ps of the limit, and a last step swaps thresholds (commit 92a7de5).

Counts from the ECO's census, SS corner, on sign-off's parasitics of each step's start (build ``build/b0g``, made by the command lines of ``tools/eco.mk`` with 4 threads; the third round's parasitics were taken from the B0 sign-off run of that round's DEF, and its result moved to ``round3``, where the make rule puts it):

=================  ==================  ============  =====================================  ==========
Step               pins > 90 at start  nets > 88     fixes                                  reroutes
=================  ==================  ============  =====================================  ==========
round 1 (on A0)    158 (worst 106.5)   195           176 larger drivers, 19 buffers         14, 4, 3
round 2            20 (worst 100.8)    49            48 larger drivers, 1 buffer            8, 5, 4
round 3            7 (worst 103.6)     22            22 larger drivers                      3, 3, 0
thresholds         2 (worst 91.7)      13            13 faster thresholds (12 LVT, 1 SLVT)  none
=================  ==================  ============  =====================================  ==========

The reroutes column counts the untouched nets routed again in each of the three passes; a net left over after the third pass, such as ``net63311`` (35.8 um in A0, 44.6 um after), is caught by the next round. No round left a router marker. The setup slack at SS on sign-off's parasitics went from +33.8 ps (A0) to +33.1, +31.9 and +32.1 ps at the starts of rounds 2, 3 and the threshold step. A larger driver took at most 8.4 ps of setup slack from a feeding net, none under the lesser of 30 ps and its own slack; the threshold swaps added slack on every feeding net but one (0.2 ps lost).

What is left open
-----------------

- Nothing of B0's limits: its whole sign-off run on the build of commit 92a7de5 passed (Whole sign-off runs record, Closed B0), and the project's own checks pass on it.
- The ECO's own extraction still reads slew higher than sign-off's (539 to 787 pins over 90 ps at SS after a round, against 0 to 20 on sign-off's parasitics), so every round needs a sign-off parasitics run of its start (about 15 minutes each); the cause was not traced.
- The hold repair found nothing to do on the signed-off A0, whose hold slack is +5.3 ps at FF with 10 ps of uncertainty; it is untried on routed data.

Earlier trials
--------------


- The ECO does not yet route clean on A0's repaired database. Two trials outside the committed stage narrowed it down. With every edit left out (limits raised out of reach), the same session routed with no marker, so the markers come from the 68 changed cells and their 136 nets. With the 54 larger drivers alone and no buffer, the three calls still left 929, 707 and 521 markers, so resizing in place is enough to cause them. Taking the wires off every signal net that a marker named and routing again made it worse (1,055, 4,384, 586 and 3,093 markers over four calls). Whether the markers lie where the new and larger cells' pins meet A0's M2 wires, which the route stage now draws over the cells, was not traced; that is the next step.
- On the routed-database trial, sign-off still found 19 pins over 90 ps at SS, 7 at TT and 5 at FF, the same in both modes. Two of them are the clock pins of ``u_buf_a.u_sram_7.enable_q`` and ``write_q`` (104 ps at SS), which electrical holds to the design's 90 ps. They hang on the frozen clock tree, whose leaf serving two channels also left 7 clock pins over 60 ps at TT (worst 91.9 ps). A0's new tree has none over 60 ps by the ECO's census. The other 17 are data pins at 90.4 to 137.1 ps, worst ``u_score.width[3].u_peak.best[2]$_DFFE_PP_/SI``, driven by registers or on nets that rerouted long again.
- That trial routed on M1, which the route stage has since left because wires beside a cell's own pin broke the deck's V0.M1.AUX.3. Its DRC was not run.
- The hold repair found nothing to do on either database. It ran only in a trial on a placed copy of an earlier A0 with the hold uncertainty raised to 22 ps, where it placed 569 delay cells and cleared every endpoint on estimated wires, so it is untried on routed data.
- Not run on B0: the whole sign-off, the bench, and the sign-off of the three-round build.
- The A0 parasitics step of ``make b0`` (``signoff run --only parasitics``) was started once and stopped; both trials took sign-off's parasitics from another sign-off run of the same DEF.
