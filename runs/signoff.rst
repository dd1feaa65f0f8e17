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

Worst paths of the released levels
----------------------------------

The released A0 and B0 are the closed A0 (``final.def`` sha256 66c59cce...) and the closed B0 (dc88b504...), which the release run rebuilt byte for byte. Their whole sign-off runs are ``build/signoff/ffa_engine`` and ``build/signoff/ffa_engine_b0`` (the two records above); B0's run under the release bars (``build/signoff/ffa_engine_b0_release``) judged the same DEF and gives the same worst slacks. The paths are those of the func mode: setup at SS, hold at FF.

Sources. The slacks in the tables are the sign-off runs': the slack group's ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``, which hold the slack and startpoint of every endpoint, and its ``setup.rpt`` and ``hold.rpt``, which give the five worst paths in full. The hand-off reports (``reports/timing/func_SS.setup.txt`` and ``func_FF.hold.txt`` of release 1.0's hand-off of each level) also give five full paths each, after the 50 worst endpoints. Neither source prints the input pins, so the delay on each cell's line holds the wire into that cell too, and neither gives a wire's delay. The depth, launch, cell and wire columns therefore come from a read-only OpenROAD 26Q2 session for each level and corner (2 threads, about 2.5 minutes each): the hand-off netlist ``ffa_engine.v`` of the level with ``ffa_engine_SS.spef`` or ``ffa_engine_FF.spef`` and ``ffa_engine_func.sdc``, that corner's libraries alone, read as ``handoff/common.tcl`` reads them, and ``report_checks -path_delay max`` (or ``min``) ``-group_path_count 60 -format full_clock_expanded -fields {input_pin slew cap fanout}``. The hand-off SPEF equals sign-off's but for its date line. The session's slack equals sign-off's within 0.01 ps on each of the 50 worst setup endpoints of both levels, and on each of the 50 worst hold endpoints but the port path (below).

Columns. Slack: sign-off's, in ps. Depth: the cells on the data path between the start pin and the end pin, the launching register left out and a full adder whose carry feeds its own sum counted once; in brackets, the buffers and inverters among them. Launch: the start register's clock-to-output delay and its cell (for the port, the delay of the driving cell that the constraints give it). Largest cell: the largest delay of one cell from its input pin to its output pin, the launch left out. Largest wire: the largest delay from a driver's output pin to a load's input pin, with the two cells (start and end are the path's registers). Delays are in ps with the constraints' derates (1.05 late at SS, 0.95 early at FF). Cell names drop ``ASAP7_75t``, and register names the synthesis suffix (``$_DFF_P_``, ``$_DFFE_PP_``).

A0, setup at SS (slack: ``build/signoff/ffa_engine``; other columns: the session):

===  =========================  =========================  ======  =======  =============  ============  ====================================
No.  Startpoint                 Endpoint                   Slack   Depth    Launch         Largest cell  Largest wire
===  =========================  =========================  ======  =======  =============  ============  ====================================
1    u_score.window[385]        u_score.width[2].box[395]  +33.77  27 (10)  78.0 SDFHx1_L  47.0 FAx1_SL  25.3 rebuffer14121 to load_slew67126
2    u_score.window[385]        u_score.width[2].box[394]  +33.97  26 (9)   78.0 SDFHx1_L  47.0 FAx1_SL  25.3 rebuffer14121 to load_slew67126
3    u_score.window[385]        u_score.width[2].box[393]  +34.58  25 (9)   78.0 SDFHx1_L  47.0 FAx1_SL  25.3 rebuffer14121 to load_slew67126
4    u_score.width[2].box[54]   u_score.width[4].box[78]   +36.98  27 (7)   74.2 SDFHx1_L  44.5 FAx1_SL  0.8 _073155_ to _079318_
5    u_score.width[2].box[469]  u_score.width[4].box[457]  +38.08  23 (6)   76.0 SDFHx1_L  64.0 FAx1_L   2.6 rebuffer14282 to _093693_
===  =========================  =========================  ======  =======  =============  ============  ====================================

B0, setup at SS (slack: ``build/signoff/ffa_engine_b0``; other columns: the session):

===  =========================  =========================  ======  =======  =============  ============  ====================================
No.  Startpoint                 Endpoint                   Slack   Depth    Launch         Largest cell  Largest wire
===  =========================  =========================  ======  =======  =============  ============  ====================================
1    u_score.window[385]        u_score.width[2].box[395]  +32.05  27 (10)  78.0 SDFHx1_L  47.7 FAx1_SL  25.5 rebuffer14121 to load_slew67126
2    u_score.window[385]        u_score.width[2].box[394]  +32.25  26 (9)   78.0 SDFHx1_L  47.7 FAx1_SL  25.5 rebuffer14121 to load_slew67126
3    u_score.window[385]        u_score.width[2].box[393]  +32.86  25 (9)   78.0 SDFHx1_L  47.7 FAx1_SL  25.5 rebuffer14121 to load_slew67126
4    u_score.width[2].box[54]   u_score.width[4].box[78]   +36.09  27 (7)   74.4 SDFHx1_L  44.0 FAx1_SL  1.0 _073155_ to _079318_
5    u_score.width[2].box[469]  u_score.width[4].box[457]  +38.52  23 (6)   76.0 SDFHx1_L  64.0 FAx1_L   2.6 rebuffer14282 to _093693_
===  =========================  =========================  ======  =======  =============  ============  ====================================

The five worst setup paths of each level are two families of the scorer's boxcar chain: the window into the width-2 sums (the three worst, all from the one register ``window[385]``) and the width-2 sums into the width-4 sums. B0's five are A0's: the three of the window family 1.7 ps tighter, the other two 0.9 ps tighter and 0.4 ps looser. The worst path of each other family among the 50 worst, a family being the start bus and the end bus:

A0 (slack: sign-off; other columns: the session):

====  ==========================================  ==========================================  ======  =======  =============  ===============  ===============================
Rank  Startpoint                                  Endpoint                                    Slack   Depth    Launch         Largest cell     Largest wire
====  ==========================================  ==========================================  ======  =======  =============  ===============  ===============================
7     u_rot.bottom_odd[64]                        u_perm.wr_data[334]                         +41.60  26 (9)   93.5 SDFHx1_R  66.6 AO332x1_R   0.8 rebuffer13076 to _090804_
9     u_score.width[0].u_peak.level[2].value[17]  u_score.width[0].u_peak.level[4].value[0]   +43.16  21 (6)   94.4 SDFHx1_R  53.2 AO32x1_L    2.6 load_slew62730 to end
12    u_score.width[4].box[402]                   u_score.width[5].u_peak.level[1].value[55]  +44.24  28 (6)   82.8 SDFHx1_L  40.8 FAx1_SL     13.2 _064226_ to load_slew52154
13    u_score.width[2].box[19]                    u_score.width[3].u_peak.level[1].value[5]   +44.44  26 (6)   73.7 SDFHx1_L  53.2 FAx1_SL     2.2 rebuffer16296 to _079889_
14    u_rot.bottom_even[97]                       u_perm.wr_data[367]                         +44.80  25 (8)   86.5 SDFHx1_R  39.1 XNOR2x2_SL  0.9 rebuffer13361 to _083859_
21    u_rot.top[112]                              u_perm.wr_data[382]                         +45.46  29 (12)  63.3 SDFHx1_L  48.7 AO332x1_L   0.8 rebuffer13300 to _081137_
24    u_score.width[2].box[92]                    u_score.width[2].u_peak.level[2].value[19]  +45.57  25 (6)   82.8 SDFHx1_L  45.0 AO32x1_L    11.0 remap66098 to end
====  ==========================================  ==========================================  ======  =======  =============  ===============  ===============================

B0 (slack: sign-off; other columns: the session):

====  ==========================================  ==========================================  ======  =======  =============  ===============  ===============================
Rank  Startpoint                                  Endpoint                                    Slack   Depth    Launch         Largest cell     Largest wire
====  ==========================================  ==========================================  ======  =======  =============  ===============  ===============================
8     u_rot.bottom_odd[64]                        u_perm.wr_data[334]                         +41.47  26 (9)   93.5 SDFHx1_R  66.6 AO332x1_R   0.8 rebuffer13076 to _090804_
10    u_score.width[0].u_peak.level[2].value[17]  u_score.width[0].u_peak.level[4].value[0]   +42.68  21 (6)   94.4 SDFHx1_R  53.2 AO32x1_L    2.6 load_slew62730 to end
11    u_score.width[4].box[402]                   u_score.width[5].u_peak.level[1].value[55]  +44.01  28 (6)   82.8 SDFHx1_L  40.8 FAx1_SL     13.0 _064226_ to load_slew52154
12    u_score.width[2].box[19]                    u_score.width[3].u_peak.level[1].value[5]   +44.09  26 (6)   73.6 SDFHx1_L  53.1 FAx1_SL     2.3 rebuffer16296 to _079889_
16    u_rot.bottom_even[97]                       u_perm.wr_data[367]                         +44.79  25 (8)   86.5 SDFHx1_R  39.1 XNOR2x2_SL  0.9 rebuffer13361 to _083859_
18    u_rot.top[112]                              u_perm.wr_data[382]                         +44.98  29 (12)  63.3 SDFHx1_L  48.7 AO332x1_L   0.8 rebuffer13300 to _081137_
34    u_score.width[2].box[92]                    u_score.width[2].u_peak.level[2].value[19]  +46.64  25 (6)   82.8 SDFHx1_L  45.0 AO32x1_L    10.9 remap66098 to end
====  ==========================================  ==========================================  ======  =======  =============  ===============  ===============================

A0, hold at FF, 5 ps of uncertainty (slack: ``build/signoff/ffa_engine``; other columns: the session):

===  =========================  =========================  ======  =====  ==============  ============  ===============================
No.  Startpoint                 Endpoint                   Slack   Depth  Launch          Largest cell  Largest wire
===  =========================  =========================  ======  =====  ==============  ============  ===============================
1    scan_in[6]                 u_buf_a.rd_data[449]       +6.96   2 (2)  4.4 drive       21.5 BUFx4_R  2.5 load_slew23353 to hold52055
2    u_score.gain[7]            u_score.partial[100]       +10.35  0 (0)  29.4 SDFHx2_SL  none          0.1 start to end
3    u_score.width[2].box[522]  u_score.width[2].box[450]  +10.50  0 (0)  30.1 SDFHx1_SL  none          0.1 start to end
4    u_rot.bottom_even[6]       u_rot.bottom_first[133]    +13.64  0 (0)  37.6 SDFHx1_R   none          0.1 start to end
5    u_rot.bottom_first[56]     u_rot.bottom_first[104]    +13.91  0 (0)  39.3 SDFHx1_R   none          0.1 start to end
===  =========================  =========================  ======  =====  ==============  ============  ===============================

B0, hold at FF, 10 ps of uncertainty (slack: ``build/signoff/ffa_engine_b0``; other columns: the session):

===  =========================  =========================  =====  =====  ==============  ============  ===============================
No.  Startpoint                 Endpoint                   Slack  Depth  Launch          Largest cell  Largest wire
===  =========================  =========================  =====  =====  ==============  ============  ===============================
1    scan_in[6]                 u_buf_a.rd_data[449]       +2.66  2 (2)  4.4 drive       21.5 BUFx4_R  2.5 load_slew23353 to hold52055
2    u_score.gain[7]            u_score.partial[100]       +5.35  0 (0)  29.4 SDFHx2_SL  none          0.1 start to end
3    u_score.width[2].box[522]  u_score.width[2].box[450]  +5.77  0 (0)  30.0 SDFHx1_SL  none          0.1 start to end
4    u_rot.bottom_even[6]       u_rot.bottom_first[133]    +8.68  0 (0)  37.6 SDFHx1_R   none          0.1 start to end
5    u_score.width[4].box[320]  u_score.width[4].box[0]    +8.95  0 (0)  27.3 SDFHx1_SL  none          0.1 start to end
===  =========================  =========================  =====  =====  ==============  ============  ===============================

The five worst hold paths of each level are not one bus but one kind: each ends on a scan input (SI), four of them from the scan flop before it in the chain, with no cell between, and one from the ``scan_in[6]`` pin. Of the 50 worst hold endpoints, 49 of each level end on a scan input, 47 of them with no cell. The one other kind among them is the reset synchronizer, ``u_rst_sync.sync_stage2`` to ``u_rst_sync.asserted[1]`` (+15.35 ps on A0, +10.35 ps on B0, tenth; no cell, launch 24.7 ps, wire 0.1 ps); the worst scan hop through a cell is ``u_score.window[416]`` to ``u_score.width[2].box[491]`` (+17.11 and +12.43 ps; one BUFx6f_SL of 11.9 ps). B0's 50 worst hold endpoints are A0's, 4.3 to 5.1 ps tighter (28 of them by exactly 5.0 ps), which is its 5 ps of extra uncertainty.

The two sources compared. They agree on each level's worst setup slack (+33.8 and +32.1 ps) and its three worst paths, and differ below them:

* Setup at SS. The hand-off reports put the peak finder of width 0 (``u_score.width[0].u_peak.level[2].value[17]`` to ``level[4].value[0]``) fourth, at +34.63 ps on A0 and +34.16 ps on B0, where sign-off and the session give +43.16 and +42.68 ps (ninth and tenth), so that their fifth path is ``width[4].box[78]`` (+36.90 and +36.02 ps) and not ``box[457]``. Over the 50 worst endpoints, the paths through no cell that has one net on several of its inputs agree within 0.11 ps, and the paths through such cells (AO and OA cells that synthesis gave one signal on two or three pins) read up to 8.5 ps worse in the hand-off reports. On the peak path one of them, ``_091364_`` (OA332x1_SL, one net on A1, B1 and C1), takes 46.3 ps there and 38.8 ps in OpenROAD, wire included. The hand-off reports of release 1.0 come from the layout tool's timer, which by default takes the inputs of a gate that carry one signal as switching together, where sign-off's timer takes them one at a time (the tools' notes, Notes). The hand-off of release 1.0.1 times them as sign-off does (the hand-off record, Release 1.0.1). Four of the hand-off reports' 50 worst endpoints (peak-finder values of widths 0 and 2, and ``width[4].box[578]``) are not among sign-off's 50 worst.
* Hold at FF. Only the port path differs: ``scan_in[6]`` holds by +6.96 ps on A0 and +2.66 ps on B0 in sign-off, by +7.73 and +2.91 ps in the hand-off reports, and by +7.79 and +2.97 ps in the session. The port's budget counts from a reference register's clock, which sign-off picks at each corner (at FF ``u_score.window[357]`` on A0, ``u_ctrl.load_allowed`` on B0) and the hand-off constraints name once (``u_ctrl.score_start`` and ``u_out.skid_data[9]``), as the hand-off record says; in the hand-off the reference arrives 0.8 ps (A0) and 0.3 ps (B0) later. Every other hold endpoint of the 50 agrees within 0.1 ps.

What limits each group of paths:

* The scorer holds all five worst setup paths of each level and 43 of A0's 50 worst (45 of B0's). These are its boxcar chain, where a register stage holds two additions (window to width-2 sums, width-2 to width-4 sums, width-4 sums through the width-5 adder into the first compare level), so a path runs through 21 to 29 cells, most of them full adders and majority gates in a ripple, the slowest of them 64.0 ps. The worst path (10 full adders and 7 majority gates among its 27 cells) also crosses 85 um of the die, from ``window[385]`` at x 152 um to ``width[2].box[395]`` at x 237 um, on the longest wire of all these paths (25.3 ps, a 25 fF net into ``load_slew67126``), and its clock costs it about 30 ps: the launching register's clock arrives at 327.8 ps and the capturing register's at 274.5 ps (both derated), of which the reconvergence credit returns 23.0 ps. The compare trees of the peak finders come about 9 ps behind: AO and OA comparator gates whose results are buffered out to 15 and 17 loads, launched by an RVT flop (94.4 ps).
* The crossbar is the only other group among the 50 worst setup paths: rotator registers through the butterfly into the permutation's ``wr_data`` (7 of A0's, 5 of B0's), 8 to 9 ps behind the scorer (+41.60 and +41.47 ps). The worst is the butterfly's addition, 13 full adders and a majority gate in a ripple, then the permutation's AO332 select, an RVT cell and at 66.6 ps the slowest single cell of these paths, launched by an RVT flop (93.5 ps). Its two registers stand 20 um apart in x and in y, and no wire on it reaches 1 ps, so the adder's depth limits it, not distance. The hop across to the macro rows costs little: the worst path into a macro's pins, ``u_perm.wr_data[497]`` to ``u_buf_a.u_sram_7`` ``wd_in[49]``, has +180.5 ps (A0) and +179.8 ps (B0). At FF the rotator's worst paths are scan hops (+13.64 and +8.68 ps).
* The ports are set by their budgets, and none is among the 50 worst setup paths. At SS the tightest are ``m_axis_tready`` into ``u_out.skid_user`` (+72.6 ps on A0 and +72.7 ps on B0 in sign-off, +74.3 ps in the hand-off reports) and the candidate outputs (+79.3 and +80.5 ps in sign-off; the hand-off's +63.0 and +64.3 ps count from its own reference register). At FF the worst hold path of both levels is a port's, ``scan_in[6]`` into ``u_buf_a.rd_data[449]``: its minimum budget is 0 ps from the reference register's clock (163.8 ps in A0's sign-off run), the capturing flop's clock arrives at 191.7 ps, and the data goes 83 um from the pin at the die's south-east corner through a slew buffer and a hold buffer (20.3 and 21.5 ps), which against 8.8 ps of hold time and 5 or 10 ps of uncertainty leaves +7.0 and +2.7 ps. The sample inputs hold by +23.1 ps (A0) and +18.9 ps (B0).
* The macros limit nothing: paths out of their read ports have +528 ps of setup at SS, paths into their pins +180 ps of setup at SS and +21.3 ps (A0) and +16.2 ps (B0) of hold at FF. These figures rest on the macros' typical-only model with its 10% derate.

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

Release 1.0.1 runs
------------------

Release 1.0.1 changes no layout, so its release runs judge the released builds where they stand: A0's ``build/ffa_engine`` (``final.def`` sha256 66c59cce..., rebuilt byte for byte by 1.0's release run) and B0's ``build/b0g`` (dc88b504...). Both ran in the working checkout, from commit d76a8ac on, one after the other behind the whole-run lock, on 4 cores while the hand-off and other work shared the machine. The commits made during the runs changed documents, project scripts, the hand-off and the Makefile's routing floor; every file that the runs read (RTL, bench, constraints, the sign-off configurations and the builds) has the sums that the reports list, equal to release 1.0's.

``signoff run signoff/ffa_engine.toml -j 4 --release --out build/signoff/ffa_engine_release101`` gave ``SIGNOFF PASS ffa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 5,635 s, with the record check passing 20 of 20 figures (setup +33.8 ps at SS, hold +7.0 ps at FF, power 131.1 mW, 50,194 synthesized cells).

``signoff run signoff/ffa_engine_b0.toml -D eco=b0g -j 4 --release --out build/signoff/ffa_engine_b0_release101``, started when A0's run had ended, gave ``SIGNOFF PASS ffa_engine_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults`` in about 72 minutes (its last check at 4,342 s), with the record check passing 21 of 21 figures (setup +32.1 ps at SS, hold +2.7 ps at FF with 10 ps of uncertainty, the ECO's share 0.299%).

``final.def`` of A0 and B0 read 66c59cce... and dc88b504... before the runs and after them.

Stepping C0 (commit bad07aa)
----------------------------

``signoff run signoff/ffa_engine_c0.toml -j 4 --record`` on C0's third layout attempt (the record of C0's layout trials), built by ``make gds finish STEPPING=C0`` at commit bad07aa, judged in the working checkout at commit b835525. The synthesis settings that commit 81980ac rewrote (comments and a hook that C0 does not use) gave the same netlist again, so no later stage of C0 ran anew.

Verdict: ``SIGNOFF PASS ffa_engine_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, in 34 minutes on 4 cores, with the C0 hand-off and other runs sharing the machine.

::

  PASS  frozen       4 of 4 items passed, 234 s
  PASS  electrical   13 of 13 items passed, 972 s
  PASS  slack        36 of 36 items passed, 975 s
  PASS  clocks       10 of 10 items passed, 1289 s
  PASS  drc          3 of 3 items passed, 1902 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... cell_area_um2=10711 wire_length_um=6.166e+05 power_mw=124.08 period_ns=0.943
           setup_slack_ns=0.032478 hold_slack_ns=0.005605 ...

==============================  ==========================  ==========================
Figure                          closed A0 (fe655cd)         C0 (bad07aa)
==============================  ==========================  ==========================
power, workload                 131.11 mW                   124.08 mW
macros (Liberty and 3 mW each)  96.09 mW                    95.76 mW
standard cells                  35.0 mW                     28.3 mW
standard-cell area              11,492 um2                  10,711.1 um2
wire length                     1,236,700 um                616,600 um
setup at SS / hold at FF        +33.8 / +7.0 ps             +32.5 / +5.6 ps
clock latency / skew, SS        304 / 30.0 ps               215.6 / 24.1 ps
clock latency, FF               176 ps                      138.6 ps
clock transition                35.7 ps                     31.7 ps
static IR drop                  1.23%                       1.19%
DRC markers judged              0                           0 (62,711 stock markers)
==============================  ==========================  ==========================

Every check passed, among them frozen (ports, pins, pin order and outline against A0's routed DEF), equiv, rtl, slack (36 items, both modes, every corner, 10 ps hold uncertainty), electrical (no data pin over 90 ps), clocks, drc (85 of 425 windows), lvs, ir, power, mutants and goals (power 124.08 mW against 128.5, cell area 10,711 um2 against 10,900). Power and IR figures rest on the macros' typical-only model and are estimates. A0's wire length is B0's recorded figure, A0's own is not in the record.

The project's own checks on the same DEF: ``make layout-checks`` (``CHECK_DEF=build/ffa_engine_c0/final.def``) flushed all 16 scan chains (691 to 692 flops) and gave an SLVT share of 13.30% of cells, a hold-buffer area of 0.68% of cell area and idle standard-cell power at 10.39% of full load; ``make check STEPPING=C0`` gave a starting utilization of 46.9% (A0 46.9%, the same netlist), a placed utilization of 55.2% and 83 of 83 items passed.

Worst paths of C0
~~~~~~~~~~~~~~~~~

From ``scripts/worst_paths.tcl`` in OpenSTA, one session a corner, on C0's hand-off netlist, sign-off's SPEF of that corner and the hand-off's functional constraints (``VT_TAGS="R L SL" CORNER=SS HANDOFF_DIR=build/handoff/C0 sta -no_splash -exit scripts/worst_paths.tcl``, then ``CORNER=FF``). Its worst slacks equal sign-off's to the 0.01 ps.

====  ==================================================  ===================================================  ========
Rank  Setup at SS, from                                   to                                                   slack
====  ==================================================  ===================================================  ========
1     ``u_rot.top[176]``                                  ``u_perm.wr_data[447]``                              +32.48
2     ``u_score.window[17]``                              ``u_score.width[2].box[34]``                         +33.16
3     ``u_score.width[2].box[630]``                       ``u_score.width[4].box[478]``                        +33.86
4     ``u_score.width[4].box[20]``                        ``u_score.width[5].u_peak.level[1].value[5]``        +34.90
5     ``u_rot.top[176]``                                  ``u_perm.wr_data[191]``                              +35.24
====  ==================================================  ===================================================  ========

====  ==================================================  ===================================================  ========
Rank  Hold at FF, from                                    to (scan input)                                      slack
====  ==================================================  ===================================================  ========
1     ``u_rot.top[192]``                                  ``u_rot.bottom_even[192]``                           +5.61
2     ``u_score.width[2].box[289]``                       ``u_score.width[2].u_peak.level[2].value[52]``       +5.87
3     ``u_score.partial[96]``                             ``u_score.half[6]``                                  +6.06
4     ``u_score.width[2].box[378]``                       ``u_score.width[2].u_peak.level[2].value[40]``       +6.14
5     ``u_score.window[641]``                             ``u_score.window[386]``                              +6.22
====  ==================================================  ===================================================  ========

The worst setup path is now the butterfly's addition into the permutation (``u_rot`` to ``u_perm``), a ripple of full adders; the scorer's boxcar chain follows within 2.4 ps. The five worst hold paths are scan hops, as in A0 and B0, now between neighbours.

C0 under the release bars
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ffa_engine_c0.toml -j 4 --release`` on the same C0 build, in the checkout at commit eb6b021 (C0's record committed), with the C0 hand-off, the power breakdown, CI in a fresh clone and the fresh clone's rebuild of A0 and B0 sharing the machine::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ffa_engine_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal the recorded ones. The release bars took the project's own rows of signoff/pending (``handoff_models`` for A0 and B0, ``c0_repair_cells``) as rows outside sign-off's checks.

A0 again, for its hand-off (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ffa_engine.toml -j 4`` on A0 as rebuilt in this release's working checkout (``final.def`` sha256 66c59cce..., the released one), in the checkout at commit b7c3d52, for the whole-run report that A0's hand-off copies: ``SIGNOFF PASS ffa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with the released figures (131.11 mW, 11,492 um2, setup +33.8 ps, hold +7.0 ps; wire length 1,242,500 um). B0's whole run on the fresh clone's B0 build (``final.def`` dc88b504..., the released one), for B0's hand-off in the same way: ``SIGNOFF PASS ffa_engine_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults``, record check included, with the released figures.

Stepping C1 (commit b549c56)
----------------------------

``make signoff-c1`` at commit b549c56: ``make c1`` (up to date from the same commit), then ``signoff run signoff/ffa_engine_c1.toml -j 4 --record``, the project's checks on C1's routed DEF, the floorplan check and C1's comparison with C0. An earlier whole run, at commit ca84ca2 with the splice of commit be1b3ef, failed one check, ``parasitics``: three patch nets had partial parasitics (``net12133``, ``net15731``, ``net16760``), because a new branch that lands inside a wire of its net shares no point with it. Commit b549c56 splits wire at every join; the record of the patch (runs/c1_eco.rst) gives the cause.

Verdict: ``SIGNOFF PASS ffa_engine_c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, in 32 minutes on 4 cores, with the fresh clone's builds sharing the machine.

::

  PASS  frozen       16 of 16 items passed, 202 s
  PASS  parasitics   3 of 3 items passed, 804 s
  PASS  slack        36 of 36 items passed, 807 s
  PASS  routing      5 of 5 items passed, 1085 s
  PASS  equiv        6 of 6 items passed, 1262 s
  PASS  drc          3 of 3 items passed, 1843 s
  PASS  mutants      2 of 2 items passed, 1924 s
  figures: ... cell_area_um2=10711 wire_length_um=6.1693e+05 power_mw=124.08 period_ns=0.943
           setup_slack_ns=0.032478 hold_slack_ns=0.005605 ...

==============================  ==========================  ==========================
Figure                          C0 (bad07aa)                C1 (b549c56)
==============================  ==========================  ==========================
power, workload                 124.08 mW                   124.08 mW
macros (Liberty and 3 mW each)  95.76 mW                    95.76 mW
standard-cell area              10,711.1 um2                10,711.1 um2
placed cells                    80,882                      80,882
wire length                     616,600 um                  616,930 um
setup at SS / hold at FF        +32.5 / +5.6 ps             +32.5 / +5.6 ps
clock latency / skew, SS        215.6 / 24.1 ps             215.6 / 24.1 ps
clock latency, FF               138.6 ps                    138.6 ps
clock transition                31.7 ps                     31.7 ps
static IR drop                  1.19%                       1.19%
cells added, removed, resized,  (laid out anew)             0, 0, 0, 0
moved
nets rerouted                                               55, the patch's 55 nets
DRC markers judged              0 (62,711 stock markers)    0 (62,713 stock markers)
mutants, all / control          93.3% / 90.0%               93.3% / 90.0%
==============================  ==========================  ==========================

Every check passed, among them frozen (base layers, clock tree, ports, pins, pin order and outline against C0's routed DEF, and the layers M5 to M9 and V4 to V8), equiv (C1's routed netlist against C1's synthesized netlist), rtl (against C1's patched RTL), coverage and mutants of C1's RTL with its patched bench, routing (no marker, open or short), parasitics, slack, electrical, clocks, drc, lvs, ir, power and goals. Power and IR figures rest on the macros' typical-only model and are estimates. The four surviving mutants are those of the released RTL (runs/mutants.rst); none of the 50 drawn falls in the changed compare or ID.

The project's own checks on the same DEF: ``make layout-checks`` with C1's bench (``CHECK_DESIGN=design_c1.json``) flushed all 16 chains (691 to 692 flops) and gave an SLVT share of 13.30% of cells, a hold-buffer area of 0.68% and idle standard-cell power at 10.40% of full load. The floorplan check reads C0's placed design, which C1 keeps (83 of 83). ``make c1-equiv-c0``: exactly the nine registers differ and the rest is proved equal; its fault run fails as it must. With the released bench (version 1's rule) the idle-power workload fails on C1's netlist at its ID read (``value 46464102 ... expected 46464101``), which is why the check takes the level's design file.

C1 release run
~~~~~~~~~~~~~~

``signoff run signoff/ffa_engine_c1.toml -j 4 --release --out build/signoff/ffa_engine_c1_release`` on the same build, in the working checkout from commit 3b4dcdb (which commits the record) on; the commits made during the run changed documents and the hand-off's make include, which the run does not read. Verdict: ``SIGNOFF PASS ffa_engine_c1: 30 passed; not applicable: antenna, rebuilt, levels, faults``, with ``record 20 of 20 items passed``: every figure equals the recorded one.

