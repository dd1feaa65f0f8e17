Whole sign-off runs
===================

Three whole runs of ``signoff run signoff/ffa_engine.toml`` were made, each on a routed GDS of the full-size design, with 4, 3 and 4 cores.

First routed design, 35% outline (commit 96626ce)
--------------------------------------------------

Verdict: ``SIGNOFF FAIL ffa_engine (not signed off): 26 passed; failed: slack, electrical, record``, in 59 minutes. Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults.

::

    slack       setup/func/SS  -0.048352 ns, u_score.width[3].box[4] to u_score.width[4].box[18];
                               3 of 28469 endpoints miss, by 0.06361 ns in all
    electrical  slew/func/SS   231 pins over; worst load_slew64771/A 0.5417 ns (at most 0.12)
    record      run            runs/signoff.csv has no row for ffa_engine

Every other check passed, among them lvs, drc (no marker beyond the 16 rules that stock blocks break), routing, ir (1.17% drop), power (134.6 mW, of which 95.9 mW are the macros' typical-only model, an estimate), clocks (skew 34 ps, clock slew 39 ps), hold in both modes at every corner (+11.7 ps at FF), crossings, equiv, rtl, gatesim, coverage (100% of lines, 99.1% of branches) and mutants.

The scorer's three setup misses were one adder deep, and the scorer rework removed them. The slew misses are on long nets into repair buffers.

Scorer rework, 47% outline (commits aab88f2 and d31769a)
---------------------------------------------------------

The run was made on a checkout whose tracked files equal commit d31769a, with the build that ``make signoff`` of that commit makes (47% starting utilization, route floor at -47 ps).

Verdict: ``SIGNOFF FAIL ffa_engine (not signed off): 24 passed; failed: drc, clocks, electrical, record``, in 55 minutes. Not applicable: lock (the checkout had no locked copy beside it; it passes in the repository), frozen, antenna, rebuilt, levels, faults.

::

    drc         rule/V0.M1.AUX.3  1 marker at (186.98, 97.61); stock blocks have none
    clocks      slew/func/TT      92.664 ps (at most 60), u_buf_a.u_sram_7.enable_q/CLK; 7 of 11067 pins over
    electrical  slew/func/SS      506 pins over; worst load_slew67550/A 0.3009 ns (at most 0.12)
    electrical  slew/func/FF      216 pins over; worst rebuffer58882/A 0.2723 ns (at most 0.12)
    record      run               runs/signoff.csv has no row for ffa_engine

==============================  ==========================  ==========================
Figure                          35% outline (96626ce)       47% outline (d31769a)
==============================  ==========================  ==========================
setup slack, func, SS           -48.4 ps (fail)             +17.8 ps
hold slack, func, FF            +11.7 ps                    +12.5 ps
clock skew / port skew          34 / 15 ps                  62 / 31 ps
clock pin slew, TT              39 ps                       92.7 ps (fail)
data pins over 120 ps, SS       231                         506
DRC markers judged              0                           1
static IR drop                  1.17%                       1.29%
power, workload busy window     134.6 mW                    131.9 mW
of which macros (estimate)      95.9 mW                     95.8 mW
placed cells                    105,352                     94,250
utilization after routing       45.2%                       59.0%
wire length                     1,663,721 um                1,286,924 um
router violations               0                           0
mutants caught (all / control)  93.3% / 95.0%               93.3% / 90.0%
coverage (lines / branches)     100% / 99.1%                100% / 99.1%
==============================  ==========================  ==========================

Setup and hold now pass in both modes at every corner. The clock slew miss is new: the tree gave one leaf net to the port registers of two macros that stand in different channels of buffer A. The data slew misses doubled with the denser outline, on the same kind of net. The DRC marker has not yet been traced to its net. Power figures rest on the macros' typical-only model and are estimates, and the deck ran on a sample of the die's windows (85 of 425).

Each failing item stands in ``signoff/pending`` with its cause and planned fix.

Closed A0, 47% outline (commit fe655cd)
---------------------------------------

``make signoff`` at commit fe655cd, in the working checkout, with signoff/pending emptied (committed with this record) and uncommitted files of the B0 stepping present, which A0's build does not read. The build folder was made by ``make gds finish`` from these commits (synthesis, floorplan, placement, tree, route, repair, finish and GDS), and its DEF equals byte for byte that of an earlier build of the same flow. The run used ``--record`` and wrote runs/signoff.csv.

Verdict: ``SIGNOFF PASS ffa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, in 85 minutes on 4 cores, most of it in the deck's 85 windows while other runs shared the machine.

==============================  ==========================  ==========================
Figure                          47% outline (d31769a)       closed A0 (fe655cd)
==============================  ==========================  ==========================
setup slack, func, SS           +17.8 ps                    +33.8 ps
hold slack, func, FF            +12.5 ps                    +7.0 ps
clock skew / port skew          62 / 31 ps                  30.0 / 9.4 ps
clock latency, SS               not recorded                304.3 ps
clock pin slew, TT              92.7 ps (fail)              35.7 ps
data pins over 120 ps, SS       506 (fail)                  0
DRC markers judged              1 (fail)                    0 (104,340 stock markers)
static IR drop                  1.29%                       1.23% (8.6 mV)
power, workload busy window     131.9 mW                    131.1 mW
of which macros (estimate)      95.8 mW                     96.1 mW
synthesized cells               50,210                      50,194
placed cells                    94,250                      91,085
utilization after routing       59.0%                       57.9%
wire length                     1,286,924 um                1,242,464 um
router violations               0                           0
mutants caught (all / control)  93.3% / 90.0%               93.3% / 90.0%
coverage (lines / branches)     100% / 99.1%                100% / 99.1%
block cycles, workload run      2,088                       2,088
==============================  ==========================  ==========================

Every check that the run makes passed: lock, design, size, structure, crossings, equiv, placement, grid, lvs, macros, electrical, parasitics, slack (36 items, both modes, every corner), corners, bench, rtl, power, coverage, exceptions, constrained, clocks, sdc, ir, gatesim, routing, drc, mutants and goals. Power and IR figures rest on the macros' typical-only model and are estimates, and the deck ran on 85 of the die's 425 windows.

The project's own checks ran on the same DEF (build identical byte for byte): ``make layout-checks layout-check-faults`` flushed all 16 scan chains (691 to 692 flops, 1,448 shift cycles at 10 ns) and gave an SLVT share of 13.98% of cells, a hold-buffer area of 0.89% of cell area and idle standard-cell power at 8.46% of full load; each fault run failed as it must. The floorplan check (``make check``) gave a starting utilization of 46.9%, a placed utilization of 55.5% and every pin on its side, and the four-state reset simulation passed in CI (9 of 9 steps in a fresh clone of commit 9300ccd, with an empty HOME).

B0 in three rounds (commit c920f7c)
-----------------------------------

``signoff run signoff/ffa_engine_b0.toml -D eco=b0 -j 6 --record`` on the B0 that ``make b0`` built at commit c920f7c from the signed-off A0 (three ECO rounds, each on sign-off's parasitics of its start, with the reroute of untouched nets that ran long). Its record rows were not committed, since the run failed.

Verdict: ``SIGNOFF FAIL ffa_engine_b0 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record``, in 54 minutes on 6 cores.

::

    electrical  slew/func/SS   4 pins over; worst load_slew54096/A 0.09002 ns (at most 0.09),
                               u_score.record_sum[10]$_DFFE_PP_/SI 0.09001 ns (at most 0.09)
    electrical  slew/shift/SS  the same 4 pins

The four pins lie between 90.003 and 90.024 ps, on nets that no round changed: rerouting a round's nets moves the coupling of their neighbours by a fraction of a picosecond. Every other check passed, among them frozen, placement, slack (36 items; setup +32.2 ps at SS, hold +2.0 ps with 10 ps of uncertainty), clocks, lvs, drc (85 of 425 windows), routing, ir, power (131.1 mW, macros' share an estimate), gatesim, bench, mutants and goals (the ECO's share 0.081%). The ECO now also takes every pin within 2 ps of the limit.

Release attempt at commit 961e2af
---------------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder. The A0 build took 31 minutes (synthesis 49 s, floorplan 3, placement 40, tree 98, route 1,202, repair 194, GDS 226, finish 58) and its DEF equals the signed-off A0's byte for byte (sha256 66c59cce...). The project's own checks passed on it (16 chains flushed, SLVT 13.98%, hold-buffer area 0.89%, idle power 8.46%). The sign-off command then refused the run, ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, because ``make signoff`` passes ``--record`` by default, and the make stopped after the ECO's first parasitics run (926 s). A release is ``make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release`` (commit c96460e), after a run that recorded both levels.

Closed B0 (commit 92a7de5)
--------------------------

``signoff run signoff/ffa_engine_b0.toml -D eco=b0g -j 8 --record`` on the B0 built in the working checkout into ``build/b0g`` from the signed-off A0 (``final.def`` sha256 66c59cce..., the start of every B0 here): three ECO rounds, each on sign-off's own parasitics of its start, taking pins over 88 ps, and the threshold step on sign-off's parasitics of the third round. The rounds were run by ``make b0`` with ``eco/b0.tcl`` as commit 92a7de5 has it but for the four lines that hand the last step to ``eco/swap.tcl``, which the rounds do not reach; the threshold step was run by that commit's ``eco/b0.tcl`` and ``eco/swap.tcl`` with the command line of ``tools/eco.mk``, and the third round's parasitics came from the B0 sign-off run of that round's DEF. The run wrote B0's rows of runs/signoff.csv.

Verdict: ``SIGNOFF PASS ffa_engine_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, in 39 minutes on 8 cores.

==============================  ==========================  ==========================
Figure                          B0 in three rounds          closed B0 (92a7de5)
                                (c920f7c)
==============================  ==========================  ==========================
setup slack, func, SS           +32.2 ps                    +32.1 ps
hold slack, FF, 10 ps unc.      +2.0 ps                     +2.7 ps
data pins over 90 ps, SS        4 (fail, at most 90.02 ps)  0
clock skew / latency, SS        passed (figure not kept)    30.1 / 304.4 ps
clock pin slew                  passed (figure not kept)    35.8 ps
DRC markers judged              0 (104,597 stock markers)   0 (106,312 stock markers)
static IR drop                  passed (figure not kept)    1.23% (8.6 mV)
power, workload busy window     131.1 mW                    131.1 mW
of which macros (estimate)      96.1 mW                     96.1 mW
placed cells                    91,099                      91,105
cells added / resized           14 / 60                     20 / 252
ECO share of A0's cells         0.081%                      0.299%
nets rerouted (frozen check)                                12,728
wire length                     1,240,550 um                1,236,696 um
mutants caught (all / control)  passed, same survivors      93.3% / 90.0%
==============================  ==========================  ==========================

The three-round run's report was replaced by the next run in the same folder; its figures above come from its log and its record rows. Every check of the closed B0 passed: lock, design, size, structure, crossings, equiv, rtl, placement, frozen (clock tree, logic, ports, pins, pin order, outline), grid, lvs, macros, electrical (13 items, both modes, every corner), parasitics, slack (36 items), corners, bench, coverage, power, gatesim, ir, exceptions, constrained, clocks, sdc, routing, drc, mutants and goals (the ECO's share among them). Power and IR figures rest on the macros' typical-only model and are estimates, and the deck ran on 85 of the die's 425 windows.

The project's own checks ran on the same build: ``scripts/eco_compare.py`` found 20 cells added and 252 resized (0.299% of A0's 91,085 against 3%), a largest move of 1.404 um against 2 um, and every register, clock gate, clock-tree cell and macro with its A0 master and place; the equivalence tool proved A0's netlist and B0's equal register by register (``scan_en`` held at 0, the 16 macros compared at their pins); ``make layout-checks`` on B0's DEF flushed all 16 scan chains and measured an SLVT share of 13.97% of cells, a hold-buffer area of 0.89% of cell area and idle standard-cell power at 8.46% of full load.

Release run at commit c759e16
-----------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_A0_ARGS=--release SIGNOFF_B0_ARGS=--record`` in a fresh clone with an empty build folder, started at 21:39 UTC. A0 is judged under the release bars against its committed record; B0, whose record was not yet committed at that commit, is recorded.

A0 built in 24 minutes (synthesis 39 s, floorplan 3, placement 26, tree 68, route 940, repair 136, GDS 176, finish 48), and its DEF equals the signed-off A0's byte for byte (sha256 66c59cce...). Its whole run under ``--release`` gave ``SIGNOFF PASS ffa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 51 minutes on 6 cores, with the record check passing 20 of 20 figures (setup +33.8 ps at SS, hold +7.0 ps at FF, skew 30.0 ps, IR 1.23%, power 131.1 mW, 91,085 placed cells, no DRC marker). The project's own checks passed on the rebuilt layout: 16 chains flushed, SLVT 13.98%, hold-buffer area 0.89%, idle power 8.46%.

The B0 ECO of that run rebuilt the same rounds as the closed B0's: the DEFs of its first and third rounds equal those of ``build/b0g`` byte for byte (sha256 50ecd760... and 325a6695...), with 4 threads as there.

The B0 ECO of the release run ended with a ``final.def`` equal byte for byte to the closed B0's (sha256 dc88b504...). Its B0 half then ran B0's equivalence with A0 (proved), the project's checks (0.299% changed, 1.404 um, 16 chains flushed, SLVT 13.97%, hold-buffer area 0.89%, idle power 8.46%) and B0's whole run with ``--record``: ``SIGNOFF PASS ffa_engine_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, whose 19 record rows equal the committed ones. The make ended with status 0 (``both levels judged in 7665 s``) after 9,111 s (2 h 32 min) from the empty folder.

B0 under the release bars
-------------------------

``signoff run signoff/ffa_engine_b0.toml -D eco=b0g -j 8 --release`` on the closed B0's build (equal byte for byte to the release run's B0), in the working checkout, whose tracked files equal the commits from 4e4ce74 on (B0's record committed; the commits during the run change documents only). Verdict: ``SIGNOFF PASS ffa_engine_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults``, in 41 minutes on 8 cores, with the record check passing 21 of 21 figures (setup +32.1 ps at SS, hold +2.7 ps at FF with 10 ps of uncertainty, the ECO's share 0.299%).

Both levels have now passed ``signoff run --release``: A0 in the release run's clean clone at c759e16, B0 on the same B0 that the release run rebuilt.
