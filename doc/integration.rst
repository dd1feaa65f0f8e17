Jember-FFA integration notes
============================

The engine ``ffa_engine`` is delivered as a flat hard block with one clock, one reset input, a 128-bit AXI4-Stream slave port for samples on its west edge, a 64-bit AXI4-Stream master port for candidates on its east edge, and 16 scan chains. The survey processor places 24 of them behind its dedispersion array. Port functions, beat layouts and registers are defined in the engine interface manual. These notes give what the chip needs around the block.

Measured figures come from the hand-off of level A0 (``make handoff-level LEVEL=A0``, see Hand-off views) on the repaired build of commit 5b6855f (its final database, as released), recorded in the hand-off's run record, unless a figure names another run. The timing models and their accuracy are those of release 1.0.1. A figure marked *not yet measured* has no run behind it.

Clock
-----

``clk`` is the only clock. It runs at 943 ps (1.06 GHz) in functional mode and at 10 ns in scan shift. The engine's clock tree starts at the ``clk`` pin. Root clock gates inside the block stop most of the logic when no block is in flight, and the block's load on the chip supply changes with the traffic. ``clk`` must keep running while the engine idles and while ``rst_n`` is low.

The insertion delay from the ``clk`` pin is given by the timing models as their clock-tree arcs. The chip's tree must deliver the engine's ``clk`` early by about this delay against the chip's own registers. Without that, hold into the engine misses at SS by up to 123 ps on ``s_axis_*`` and 55 ps on ``m_axis_tready`` (read-back top with both clocked together, in the hand-off's run record).

=============================================  ==============  ==============
Insertion delay, rising edge (A0)              SS              FF
=============================================  ==============  ==============
model, shortest branch (min_clock_tree_path)   204 to 209 ps   116 to 120 ps
model, longest branch (max_clock_tree_path)    318 to 325 ps   190 to 194 ps
register the port budgets count from           304 ps          176 ps
=============================================  ==============  ==============

The model figures are for an input transition of 0 to 20 ps at ``clk``, with the constraints' derates (0.95 early, 1.05 late). The last row is the mean of the early and late arrival at the register nearest the mean arrival of all registers, which the hand-off constraints name as their reference pin. The shortest branch leads to the macros, whose clock is built about 60 ps early to meet their hold requirement.

Reset
-----

``rst_n`` is active low and can be driven asynchronously to ``clk``. It is synchronized inside the block by two flops, and both its assertion and its release take effect at clock edges. The engine's outputs change only at edges.

The reset sequence is as follows:

#. ``rst_n`` falls while ``clk`` runs. It must stay low for at least three ``clk`` cycles, as the interface manual requires, so that at least one edge samples it cleanly.
#. The internal reset asserts at the second rising edge after ``rst_n`` falls, or the third when the fall comes inside the setup window of the first synchronizer flop. From that edge on, ``s_axis_tready`` and ``m_axis_tvalid`` are low. A beat can still be transferred at the earlier edges, and such a sample beat belongs to the block that the reset drops.
#. The internal reset lasts at least four cycles, and at least until the second edge after ``rst_n`` rises.
#. ``s_axis_tready`` rises within four cycles after the internal reset ends. A beat offered then is taken as beat 0 of block 0 or as a configuration beat.
#. The first ``m_axis`` beat is the reset marker (``m_axis_tuser`` and ``m_axis_tlast`` set, type 0x04), which closes any packet that the reset cut short.

A reset drops the block being loaded, transformed or scored and every unsent candidate and reply, clears block numbers and counters, and returns every register to its reset value. The upstream does not need to be reset with the engine. A sample stream cut by the reset continues at the engine as a short block, which is dropped with a flagged summary at the upstream's next ``s_axis_tlast``, and the block after it is taken whole. Block 0 after such a reset is the dropped remainder, and the engine's block numbers then run one ahead of a count of whole upstream blocks.

The engine has one clock domain, and a reset always covers the whole block. ``rst_n`` has no hold check (it is asynchronous), and its wire inside the block is bounded to 60% of the period, counted without the clock tree. In ``scan_mode`` the synchronizer is bypassed and ``rst_n`` drives the internal reset directly.

Flow control
------------

The engine never waits for ``s_axis_tvalid`` before raising ``s_axis_tready``. It refuses samples while the six transform stages of a block run, and while the next block would need a buffer that still holds an unscored block. In the planned schedule the stages take about 1,580 of the 2,100 cycles of a block. The specification's rate, with samples offered every cycle and ``m_axis_tready`` held high, is one block per 2,650 cycles at most, and the workload run of the testbench measures it.

Back-pressure on ``m_axis`` stalls the candidate list. The engine then holds at most three blocks (one in the list, one finished and waiting to be scored, one loading). With three blocks held, the engine loads no sample until the list drains. Up to two beats may be taken before ``s_axis_tready`` falls, and they wait in the two-entry input buffer. While ``m_axis`` stalls, the engine holds at least four replies. A configuration beat beyond those waits, and so does every beat behind it. No beat or candidate is lost under back-pressure. Configuration beats are handled in stream order, and a configuration beat behind a waiting sample beat also waits. Replies go out only between packets.

Port timing
-----------

The budgets are the specification's limits. Each counts from the mean clock arrival at the engine's registers (the reference register of the table in Clock), so the engine's insertion delay is inside them. The time left inside the engine is the period less the external delay and the 28 ps setup uncertainty. Minimum external delays are 0 ps on every port, and hold is checked with 5 ps of uncertainty (10 ps for B0).

============================================  =====  ==========================  ==================
Ports                                         Mode   External delay, in and out  Left in the engine
============================================  =====  ==========================  ==================
``s_axis_*`` (dedispersion array abuts)       func   380 ps                      535 ps
``m_axis_*`` (sifting unit across the die)    func   425 ps                      490 ps
``rst_n``, ``scan_*``                         func   40% of 943 ps, 377 ps       538 ps
every port                                    shift  40% of 10 ns, 4.0 ns        5.97 ns
============================================  =====  ==========================  ==================

Every input is characterized as driven by ``BUFx4_ASAP7_75t_R``. The ``m_axis_*`` outputs are characterized with 10 fF of load and the other outputs (``s_axis_tready``, ``scan_out``) with 4 fF. Every switching port has one buffer inside the block. ``s_axis_tready`` and ``m_axis_tvalid`` are registers gated by the internal reset, which is itself a register, and the other ``m_axis`` outputs come straight from registers.

The worst slack of the paths through each group of ports, in functional mode with the hand-off constraints, is:

====================  ====================  ====================
Ports                 Setup at SS (A0)      Hold at FF (A0)
====================  ====================  ====================
``s_axis_*`` inputs   +101.1 ps             +23.8 ps
``s_axis_tready``     +176.6 ps             +103.1 ps
``m_axis_*`` outputs  +63.0 ps              +72.2 ps
``m_axis_tready``     +74.3 ps              +83.3 ps
``scan_in``           +149.5 ps             +7.7 ps
``scan_out``          +93.7 ps              +97.4 ps
``rst_n``             +385.4 ps             no hold check
====================  ====================  ====================

The timing models carry the engine's derates (5% on cells and wires, 10% on the macros) in every arc, so a chip timer must not derate the ``ffa_engine`` cell again. Each model was held to flat timing of the engine's netlist with sign-off's parasitics in a small chip top (the hand-off's model check). The chip's slack through each pin, model less flat, positive where the model is optimistic, at both modes and both corners (A0, release 1.0.1):

=======================  ===================  ===================
Pins                     Setup                Hold
=======================  ===================  ===================
``s_axis`` inputs        -0.5 to -0.1 ps      0.0 to +0.4 ps
``s_axis_tready``        -0.7 to -0.4 ps      -0.1 to +0.3 ps
``m_axis`` outputs       -0.9 to -0.3 ps      -0.3 to +0.6 ps
``m_axis_tready``        -0.1 ps              0.0 to +0.1 ps
``scan_in``              -2.2 to 0.0 ps       0.0 to +3.1 ps
``scan_out``             -0.9 to -0.3 ps      -0.5 to 0.0 ps
``rst_n``                -0.3 to -0.2 ps      no hold check
=======================  ===================  ===================

Two figures exceed the 2 ps that the check allows, and the chip must keep them as margin or time those pins flat: hold at ``scan_in[4]`` (3.1 ps at SS, 2.6 ps at FF) and ``scan_in[3]`` (2.1 ps at SS), whose port nets of about 8 fF run up to 300 um from the pin and reach the chip's driver only as a lumped pin load. B0's models give the same figures within 0.1 ps.

In shift mode ``rst_n`` drives the internal reset through gates whose other input is ``scan_mode``, held at 1. Flat timing counts the transition that the ``scan_mode`` net still carries at those gates, so the shift models take their ``rst_n`` setup arcs from a model written with ``scan_mode`` cut by a false path instead of held. The ``rst_n`` figures above are those of A0's models made that way (Hand-off of A0 and B0 and their read-back, Reset pin of the shift models). Written with ``scan_mode`` held, the arc was 3.0 ps optimistic at SS and 1.5 ps at FF. The combinational arcs from ``rst_n`` to ``s_axis_tready`` and ``m_axis_tvalid`` are still written with ``scan_mode`` held. Their late delays are up to 2.0 ps shorter at SS (1.2 ps at FF) than a model written with ``scan_mode`` cut gives, and the model check does not time these arcs on their own.

Pin loads at SS, from the timing model, are at most 0.9 fF on ``s_axis_*``, 1.9 fF on ``rst_n``, 2.6 fF on ``m_axis_tready``, 7.0 fF on ``scan_en``, 7.6 fF on ``clk``, 8.8 fF on ``scan_in`` and 10.5 fF on ``scan_mode`` (the chain inputs whose pins lie at the die's corners). Outputs are modelled up to 92 fF and 120 ps of transition.

Pins
----

Every signal pin lies on the die edge, 0.024 um wide, on a pitch of 0.48 um within its group. The table gives the span of each group along its edge, in um from the die's lower left corner (die 247.752 x 166.86 um).

=======  ==============================================================  ======  =====  =====================
Edge     Pins                                                            Count   Layer  Span
=======  ==============================================================  ======  =====  =====================
west     ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tready``,  132     M4     y 50.17 to 113.05
         ``s_axis_tuser``, ``s_axis_tlast``
east     ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tready``,   68      M4     y 79.93 to 112.09
         ``m_axis_tuser``, ``m_axis_tlast``
south    ``scan_in[0..5]``, ``scan_in[10..15]``                          12      M5     x 0.73 to 6.01
south    ``scan_en``                                                     1       M5     x 84.25
south    ``scan_out[15:0]``                                              16      M5     x 106.81 to 114.01
south    ``scan_mode``, ``clk``, ``rst_n``                               3       M5     x 118.81, 123.90, 125.87
south    ``scan_in[6..9]``                                               4       M5     x 245.53 to 246.97
=======  ==============================================================  ======  =====  =====================

The order within a group is the pin placer's, not the order of the bits. On the west edge it starts at the bottom with ``s_axis_tdata[99]``, and on the east edge with ``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tlast``. The position of every pin is in the LEF view and in the read-back's pin table (``reports/readback/func_SS.pins.txt`` of the hand-off). B0 keeps A0's pins.

The scan inputs stand at the die's corners because they had no load when the pins were placed, before the scan chains were stitched, so the pin placer put them at the two ends of the edge. Each reaches the first flop of its chain through buffers inside the block. The other south pins lie near the middle of the edge, most of them at the foot of buffer B's macros, on M5 above the macros' obstructions.

Signals inside the engine use M1 to M7, and the engine's supply mesh uses M8 (horizontal) and M9 (vertical) stripes 1.6 um wide, ``VDD`` and ``VSS`` alternating every 10.8 um, which leaves gaps of 9.2 um. The LEF view blocks M1 to M7 over the whole die except within 2 um of its edge, where it keeps the true shapes for access to the pins. Chip routing can cross the engine only on M8 and M9, between the mesh stripes.

Power
-----

The engine has one supply, ``VDD`` and ``VSS``, with its pins on M9 as part of its M8 and M9 mesh (11 ``VDD`` and 12 ``VSS`` stripes, 1.6 um wide, across the core's height). The specification holds the engine's own static IR drop within 3% per rail, measured from those pins to every cell and macro, with 3 mW for each of the 16 macros and the standard-cell power of the workload run. Drops at the chip and block levels add, so the chip grid up to the engine's M9 pins may take the chip's budget less the engine's measured drop.

=========================================  =====================  ==============================================
Figure (A0)                                Value                  Run
=========================================  =====================  ==============================================
static IR drop, ``VDD`` (estimate)         1.23% (8.63 mV)        whole sign-off run of the repaired A0
static IR drop, ``VSS`` (estimate)         1.02% (7.16 mV)        whole sign-off run of the repaired A0
power at full load (estimate)              131.1 mW               whole sign-off run of the repaired A0
standard-cell power, workload busy window  35.35 mW               hand-off power report, TT, extracted wires
standard-cell power, idle window           3.04 mW (8.6%)         hand-off power report, TT, extracted wires
=========================================  =====================  ==============================================

The whole sign-off run of the repaired A0 (``build/signoff/ffa_engine``, verdict PASS, on the hand-off's DEF) is copied into the hand-off's reports. The drop was taken with ideal supplies on all of the engine's M9 pin stripes and 3 mW for each macro. Both worst points lie at macros of buffer B. The chip's budget of 3% per rail therefore leaves at most 1.77% on ``VDD`` and 1.98% on ``VSS`` for the chip grid up to the engine's pins. The idle figure is taken with the clocks running and no block in flight, and is held to at most 15% of the full-load figure. Sign-off's full-load figure includes 96.1 mW for the macros and the hand-off report 48.1 mW in the busy window. Both rest on the macros' model and are estimates.

Scan
----

The engine has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, which hold 11,061 flops. Every flop is on a chain except the two reset-synchronizer flops. The scan flops have only an inverted output, so a chain inverts where it has an odd number of flops.

=========  ======  ===============  ========
Chains     Flops   Lockup latches   Inverts
=========  ======  ===============  ========
0 to 4     692     one in 1, 2, 4   no
5 to 15    691     one in 8         yes
=========  ======  ===============  ========

The chains were traced in the hand-off netlist and flushed in simulation at 10 ns with no wrong bit (the hand-off's scan report). The macros are not tested through the chains.

===========  ===========  =============  =========  ======================================
Mode         ``scan_en``  ``scan_mode``  ``clk``    Use
===========  ===========  =============  =========  ======================================
functional   0            0              943 ps     normal operation
shift        1            1              10 ns      load and unload the chains
capture      0            1              10 ns      one functional edge between shifts
===========  ===========  =============  =========  ======================================

``scan_en`` also opens the root clock gates, and all chains shift on each edge. In test, ``rst_n`` acts directly as a reset and must be held high during shift. Capture at the shift clock is not a mode of the specification's limits and is not timed on its own. Its setup paths are the functional paths at ten times the period.

The hand-off has timing models of each mode. The functional models hold ``scan_en`` and ``scan_mode`` at 0 and the shift models at 1, so neither gives arcs for those two pins. The shift models time ``scan_in``, ``scan_out`` and every stream port at the 10 ns shift clock, and ``rst_n`` also reaches ``s_axis_tready`` and ``m_axis_tvalid`` through combinational arcs there. The shift-mode reports give worst setup +1,563.1 ps at SS and hold +7.7 ps at FF inside the engine.

Macro models
------------

The 16 ``fakeram_256x64`` macros have a typical-only timing model, used at every corner with a derate of 10% (against 5% for the cells), and a fixed power of 3 mW each in the drop analysis. Every figure that rests on that model is an estimate: the timing of paths to and from the macros, the clock insertion of the macro branch, the macros' share of power and the static IR drop.

Hand-off views
--------------

``make handoff`` builds the views of A0 and then B0 into ``build/handoff/LEVEL/``, and ``make handoff-level LEVEL=A0`` builds one level. A level's routed build, the file stem of its routed database, its whole sign-off run, constraints and sign-off configuration are make variables (``A0_BUILD``, ``A0_STAGE``, ``A0_SIGNOFF``, ``A0_SDC_DIR`` and ``A0_CONFIG`` for A0, the same with ``B0_`` for B0), and ``A0_SIGNOFF_ARGS`` passes the configuration's variables to sign-off's parasitics run. A level without its routed build or its whole sign-off run stops with the missing file named, and a sign-off report whose inputs are not the level's DEF is refused. A step is redone when the content of its inputs changes. ``make handoff-faults`` shows the checks of the constraints, the read-back, the report and the models each refusing a bad input. The model check runs last. It fails on the two pins named in Port timing, so ``make handoff-level`` ends in an error after it has built every view and written the checksums. From A0's repaired build, release 1.0's hand-off from an empty folder took 35 minutes on 3 threads, on a machine shared with other runs: 18 in sign-off's parasitics group, 6 in the workload simulation and power analysis, 9 in the flat timing of the read-back top and about 2 in the rest. Release 1.0.1 adds two models and four flat timing runs of about 4 minutes each.

==============================  ==================================================================================
File                            Content
==============================  ==================================================================================
``ffa_engine.odb``, .def        the routed database and its DEF, as routed
``ffa_engine.gds``              the merged layout; the kit ships no layout of the macros, which stay empty cells
``ffa_engine.lef``              outline, pins, supply pins on M9, and obstructions as described in Pins
``ffa_engine_SS.lib``,          timing models at the slow and fast corners, functional mode, each written with only
``ffa_engine_FF.lib``           its corner loaded and without driving cells on the inputs, then given the
                                constraints' derates and the outline (``handoff/model_derates.py``)
``ffa_engine_shift_SS.lib``,    the same for the shift mode
``ffa_engine_shift_FF.lib``
``ffa_engine.v``                netlist with scan chains, lockup latches and clock gates, without taps and fill
``ffa_engine_pg.v``             the same with supply pins, taps and fill, for LVS and power-aware simulation
``ffa_engine_*.spef``           sign-off's extraction of the routed design for SS, TT and FF; the kit has one set of
                                extraction rules, so the three files are the same
``ffa_engine_func.sdc``,        constraints of each mode, written by the timer after the clock tree, in ps and fF,
``ffa_engine_shift.sdc``        with every figure resolved; they read without the sign-off installation
``reports/timing/``             setup, hold, port, clock and limit reports of every mode at SS, TT and FF
``reports/power/``              standard-cell and macro power of the workload's busy and idle windows
``reports/scan/``               the scan chains traced in the netlist, and the verdict of their flush in simulation
``reports/signoff/``            the report of the level's last whole sign-off run
``reports/readback/``           the read-back of the LEF view and the four timing models into a small chip top
``reports/flat/``               the model check: the same top timed with each model and flat, and the difference
                                at each engine pin
``SHA256SUMS``                  the checksum of every file above
==============================  ==================================================================================

The port budgets in the hand-off constraints name a reference register pin (``-reference_pin``) rather than a number, so that one file serves every corner. The pin is the register nearest the mean clock arrival over SS, TT and FF. The constraints are in the kit's units (ps and fF), so they are read after the kit's Liberty files. The models are Liberty cells named ``ffa_engine`` in libraries ``ffa_engine_SS``, ``ffa_engine_FF``, ``ffa_engine_shift_SS`` and ``ffa_engine_shift_FF``. Their area is the die's outline, 41,339.9 um2, as the LEF gives it.

A0 and B0
---------

A0 is the routed design on the specification's base limits. B0 is a hold and slew ECO of A0's routed database, on the limits of the reliability review. B0 keeps A0's outline, pins, macros, flops and clock tree: its LEF view, written by its own hand-off, equals A0's byte for byte.

=================================  =========================  =================================
Item                               A0                         B0
=================================  =========================  =================================
hold uncertainty                   5 ps                       10 ps
data-net transition                120 ps                     90 ps
clock tree                         built in the flow          frozen, as in A0
instances changed from A0          none                       0.299% (20 added, 252 resized)
setup at SS, func                  +33.8 ps                   +32.1 ps
hold at FF, func                   +7.0 ps                    +2.7 ps
data pins over the transition      none                       none
clock latency / skew, SS           304 / 30.0 ps              304 / 30.1 ps
static IR drop                     1.23% (``VDD``)            1.23% (``VDD``)
LEF view                           see Pins                   equal to A0's
=================================  =========================  =================================

Both levels' figures are from their whole sign-off runs: A0's at commit fe655cd, B0's on the B0 build of commit 92a7de5; both passed. The hand-off constraints of the two levels differ in the hold uncertainty, the data transition and the reference register of the port budgets, which each level's hand-off picks as the register nearest its own mean clock arrival (``u_ctrl.score_start`` for A0, ``u_out.skid_data[9]`` for B0). The chip should time against B0's models, because its hold uncertainty is the larger.

C0
--

C0 is the same engine laid out again on A0's footprint, on the limits of the reliability review (10 ps hold uncertainty, 90 ps data transition), with less power and area. Its outline, pins and pin order are A0's routed design's, which its sign-off holds (``[frozen]`` with ports, pins, pin order and outline), and its netlist is proved equal to A0's register by register with scan held off (``make c0-equiv``). Its scan chains run in another order, so the flops between ``scan_in[i]`` and ``scan_out[i]`` differ from A0's. The lengths (691 and 692) and the use of the chains do not.

To take C0 in A0's place, a chip reads C0's views (``build/handoff/C0/``, ``make handoff-level LEVEL=C0``) in place of A0's and rebalances its clock tree. C0's tree reaches its registers earlier than A0's, so the chip must deliver the engine's ``clk`` that much less early:

=============================================  ==============  ==============
Clock arrival at the reference register        SS              FF
=============================================  ==============  ==============
A0                                             304 ps          176 ps
C0                                             215.6 ps        138.6 ps
difference, by which the chip's tree changes   -88.4 ps        -37.4 ps
=============================================  ==============  ==============

C0's figures are sign-off's clock arrival (``clock_arrival_clk_func_SS_ns`` and ``_FF_ns``) on C0's routed design; the reference register of its hand-off constraints is ``u_rot.bottom_prev[165]``. C0's timing models pass the model check at every pin of both modes at SS and FF, so no pin carries a margin of its own. Buffers stand next to ``scan_in``, ``scan_en``, ``scan_mode``, ``rst_n`` and ``scan_out`` pins, so no port net is long.

Spare cells
~~~~~~~~~~~

C0 holds 60 clusters of combinational spare cells for metal-only changes, on a grid of 10 columns by 6 rows over the band between the macro rows. Each cluster holds four each of ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1`` and ``AOI22x1`` (RVT) and one ``TIELOx1``, 1,260 cells and 111.1 um2 in all, counted in the standard-cell area. A cluster's cells are named ``spare_ROW_COLUMN_CELL_INDEX`` (row 0 at the south, column 0 at the west), their inputs are tied to the cluster's net ``spare_ROW_COLUMN_low``, their outputs are open, and they are kept from repair. A metal-only change disconnects the inputs of the chosen spares from the tie net, connects them and the output to the nets of the change, and routes only the new wire, with every other wire held, as C1 does (below). The B0 ECO's way, where each changed net's whole wire is destroyed and routed again, moves neighbouring wires and clock trunks and cannot hold masks.

C1
--

C1 is a change of C0 in metal and via layers M1 to M4 and V1 to V3 only, on C0's spare cells. It offers a row to the candidate list only when its S/N is greater than the threshold, where A0, B0 and C0 offer it when the S/N is at least the threshold, and its ID register reads 0x46464102 (version 2) in place of 0x46464101. Software reads the ID to know the rule (engine interface manual, section Scoring and section Registers). Nothing else changes: ports, rate, registers, packets and every other reply are C0's.

To take C1 in C0's place, a chip changes the masks of M1 to M4 and V1 to V3 and reads C1's views (``build/handoff/C1/``, ``make handoff-level LEVEL=C1``) in place of C0's. C1 keeps C0's cells, places, clock tree, outline, pins and layers from V4 up, which its sign-off holds (``[frozen]`` with base layers, clock tree, ports, pins, pin order, outline, and M5 to M9 with V4 to V8), so its LEF view and its insertion delay are C0's and the chip's tree stays as it is for C0:

=============================================  ==============  ==============
Clock arrival at the reference register        SS              FF
=============================================  ==============  ==============
C0                                             215.6 ps        138.6 ps
C1                                             215.6 ps        138.6 ps
=============================================  ==============  ==============

C1's figures are sign-off's clock arrival on C1's routed design, equal to C0's. C1's timing models pass the model check at every pin of both modes at SS and FF, so no pin carries a margin of its own, and its LEF view holds C0's pins, shapes and obstructions. C1's netlist differs from C0's at exactly nine registers, the scorer's offer-valid register and bits 0 and 1 of the four reply FIFO entries, and is proved equal at every other with scan held off (``make c1-equiv-c0``). Its scan chains are C0's.

The patch is described pin by pin in ``eco/c1_patch.txt`` and made by ``make c1``. It uses 11 spares (eight ``INVx2``, two ``NAND2x1``, one ``NOR2x1``) in clusters ``spare_4_1``, ``spare_5_0`` and ``spare_5_1``, each the nearest free one of its type to the logic it joins, and leaves 1,249. It is routed in a scratch design read from C0's DEF, in which every other net keeps its wire as special wiring, so that the router neither moves nor routes it again, and the held cuts around the patch are blocked. Each pin that joins an existing net is led on M2 to M4 to that net's own wire near it, and the new wire is spliced into a copy of C0's DEF, with a check that no other net and no shape from V4 up changes. Where a pin left a net whose wire reached it over M5 or M6, that part of the branch stays in place as an open stub of the net, since those masks are held.


D0
--

D0 is the 1.2 GHz speed grade of C1: C1's function, registers, interface, ID (0x46464102) and threshold rule, closed at 833 ps in C1's outline with C1's pins, pin shapes and pin order, which its sign-off holds (``[frozen]`` with ports, pins, pin order and outline against C1's routed DEF). It is laid out anew from its own RTL, so its cells, places, clock tree, scan chains and metal differ from C1's. To take D0 in C1's place at 1.2 GHz, a chip reads D0's views (``build/handoff/D0/``, ``make handoff-level LEVEL=D0``) in place of C1's, clocks the engine at 833 ps, and rebalances its clock tree to D0's insertion delay:

=============================================  ==============  ==============
Clock arrival at the reference register        SS              FF
=============================================  ==============  ==============
C1                                             215.6 ps        138.6 ps
D0                                             212.8 ps        135.5 ps
difference, by which the chip's tree changes   -2.8 ps         -3.1 ps
=============================================  ==============  ==============

D0's figures are sign-off's clock arrival (``clock_arrival_clk_func_SS_ns`` and ``_FF_ns``) on D0's routed design; the reference register of its hand-off constraints is ``u_perm.even_word[101]``. D0's timing models pass the model check at every pin of both modes at SS and FF (-0.7 to +0.8 ps), so no pin carries a margin of its own. Its worst port slacks at SS in the functional mode are +123.6 ps on the ``s_axis`` inputs, +126.1 ps on ``s_axis_tready``, +67.1 ps on the ``m_axis`` outputs and +69.4 ps on ``m_axis_tready`` (the hand-off's timing reports). The port budgets are the same in picoseconds as C1's: 380 ps outside the block on ``s_axis_*`` and 425 ps on ``m_axis_*``, counted from the mean clock arrival at the registers, which leaves 425 ps and 380 ps inside the engine at 833 ps after the 28 ps setup uncertainty. The test ports take 40% of the period outside (333.2 ps at 833 ps). The chip's wire and its launch and capture registers around the engine are those of C1 at any clock, so the chip's own share of each port path does not change.

Workload power at 833 ps is 136.5 mW (C1 124.1 mW at 943 ps), with 101.6 mW of it the macros (**estimate**). D0 keeps C1's supply grid and pins, and its static IR drop at that power is 1.27% against the 3% limit (sign-off ``ir``). The block takes 2,094 cycles (1,744 ns) where C1 takes 2,088 cycles (1,969 ns). The cycle counts that differ from C1's at the ports are listed in the engine interface manual (section Speed grades); none changes what the manual states.
