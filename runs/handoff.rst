Hand-off of A0 and B0 and their read-back
=========================================

The hand-off of A0 was built twice by ``make handoff-level LEVEL=A0`` on 3 threads. The first, at commit 6582248, read the routed database of commit ea83ade (``route.odb``, DEF sha256 d8cdc1a5…) and met the faults that the sections below describe. The second, at commit ac5dc62, read the repaired database of commit 5b6855f (``final.odb``), which A0's layout ends with since then, and took 35 minutes from an empty folder (18 in sign-off's parasitics group, 6 in the workload simulation and power analysis, 9 in the flat timing of the read-back top). Neither A0 build had a whole sign-off run when its hand-off was started, so ``A0_SIGNOFF`` was first pointed at a run of sign-off's power and ir groups on the first DEF. The report check refused it both times, because that run is not whole, and for the second build also because it judged another DEF. The whole sign-off run of the repaired A0 (``build/signoff/ffa_engine``, verdict PASS) ended later, and ``make handoff-level LEVEL=A0`` then checked and copied its report and wrote the checksums in 41 s, with nothing else to redo.

Reset pin of the shift models
-----------------------------

The shift models of release 1.0.1 were 3.0 ps optimistic at ``rst_n`` setup at SS and 1.5 ps at FF, over the 2 ps that the model check allows at SS. The cause lies in how the two timers treat a gate input held by case analysis, not in the reset's maximum-delay exception. The fix is in the hand-off scripts, and the layout, constraints and flow are unchanged. The figures below are A0's, from ``make handoff-flat LEVEL=A0 HANDOFF_THREADS=3`` with the scripts of the change that adds this section, on the released DEF (``final.def`` sha256 66c59cce...) with ``-o handoff-inputs``, because the level had no whole sign-off run on this machine. B0 was not built.

Models of A0's shift mode at SS written with the exception, with an input delay on ``rst_n`` in its place, and with a plain ``set_max_delay`` gave the same ``rst_n`` tables to the last digit, so the writer does not take the exception into the arc. These variants, and the runs with one arc disabled below, were one-off sessions outside the make targets. Both timers read the worst endpoint (``u_buf_b.u_sram_7.write_q``) with its clock 265.8 ps late and 26 ps of clock transition. The 22.6 ps and 34.9 ps of setup time that the release 1.0.1 section below quotes belong to the falling and the rising data edge, and the writer reads 34.9 ps on the rising edge too.

The data paths differ at ``_061892_``, a NAND2 whose inputs are the reset and the buffered ``scan_mode``, which shift holds at 1. The writer takes the gate's output transition from the reset input alone (48.3 ps). Flat timing also counts the transition that the held ``scan_mode`` net still carries (64.7 ps falling, 81.2 ps rising at the gate), so it reads 61.9 ps there and the AND2 behind it 3.1 ps slower. With the arc from that held input disabled in the flat run, the rising path reads as the model does:

=============================================  ============  ==============  ==================
Run at shift SS, rising ``rst_n``              Slack         NAND2 output    AND2 ``_061896_``
=============================================  ============  ==============  ==================
model, ``scan_mode`` held                      +9,465.1 ps
flat, as the check times it                    +9,462.1 ps   61.9 ps         46.8 ps
flat, ``scan_mode`` arc of the NAND2 disabled  +9,465.4 ps   48.4 ps         43.6 ps
=============================================  ============  ==============  ==================

With that arc disabled the model is 0.3 ps pessimistic, so the held input accounts for the whole error. The writer gives the same transition as flat timing once ``scan_mode`` is cut by a false path instead of held (61.7 ps at the NAND2, the path 3.3 ps longer). Cut that way, the ``rst_n`` setup tables move by +3.4 ps (rising) and +0.4 ps (falling) at SS and by +1.8 and +0.2 ps at FF, evenly over every index, and the pin's load stays as it was. The whole model cannot be written that way, because the free ``scan_mode`` opens the synchronizer's paths to ``m_axis_tvalid`` and ``s_axis_tready`` and moves their clock-to-output arcs by up to 47 ps.

The liberty session of each shift model therefore writes the model as before and then a second one with ``scan_mode`` cut, and ``handoff/model_derates.py`` (``--pin-model rst_n=FILE``) takes the ``rst_n`` pin group from the second. Its header names the file that the pin came from::

    model_derates: 174 early tables by 0.95, 174 late tables by 1.05, area 41339.899 um2, pin rst_n from build/handoff/A0/work/models/shift_SS.reset.lib

Slack of the chip's setup paths through ``rst_n``, in ps:

=============  ============  ==================  =================  ================
Mode, corner   Flat timing   Model, before       Model, after       After less flat
=============  ============  ==================  =================  ================
func SS        +995.6        +995.4              +995.4             -0.2
func FF        +976.8        +976.6              +976.6             -0.2
shift SS       +9,462.1      +9,465.1 (+3.0)     +9,461.8           -0.3
shift FF       +9,705.6      +9,707.1 (+1.5)     +9,705.3           -0.3
=============  ============  ==================  =================  ================

Every other pin's slack with the new models equals the old one's in all four runs. The model check now fails on the two ``scan_in`` pins of release 1.0.1 alone::

    model check A0 shift SS: FAIL scan_in[3] hold model -175.1 ps, flat -177.2 ps, 2.1 ps optimistic
    model check A0 shift SS: FAIL scan_in[4] hold model -140.6 ps, flat -143.7 ps, 3.1 ps optimistic
    model check A0 shift FF: FAIL scan_in[4] hold model -107.6 ps, flat -110.2 ps, 2.6 ps optimistic

``make handoff-reset-fault`` times the shift model at SS with its derates but the ``rst_n`` pin as written with ``scan_mode`` held, and sees the check fail on it (``FAIL rst_n setup model +9465.1 ps, flat +9462.1 ps, 3.0 ps optimistic``). ``make handoff-model-fault`` still fails the functional model as written (``scan_out[8]`` setup 31.1 ps optimistic). The read-back of the new models found the same 236 pins, with worst setup in shift at ``rst_n`` of 9,221.5 ps at SS and 9,569.3 ps at FF (9,224.9 and 9,571.2 ps before).

What failed or went unchecked:

* B0's models were not rebuilt, since B0 has no routed build on this machine. Its ``rst_n`` arc read the same as A0's in release 1.0.1, so the same fix is expected to hold there.
* The combinational arcs from ``rst_n`` to ``m_axis_tvalid`` and ``s_axis_tready`` are still written with ``scan_mode`` held. Their late delays are up to 2.0 ps shorter at SS (1.2 ps at FF) than the second model gives. The model check times no path through them on its own, so they were not held to flat timing.
* No whole sign-off run was made, and the level's report was neither checked nor copied.
* Which timer is right about a held input was not settled. The model now follows flat timing, which is the pessimistic reading of the two.

Release 1.0.1: models against flat timing
-----------------------------------------

Release 1.0's models were optimistic on every clock-to-output arc, by up to 27.7 ps (setup) and 37.9 ps (hold) at SS. The cause was traced on the hand-off of the released A0 (``final.def`` sha256 66c59cce...) and fixed in the hand-off scripts. The layout is unchanged.

Two faults lay in the comparison itself. The flat run had read sign-off's SPEF under the engine instance, and the timer keys a net's parasitics to the highest net of its hierarchy, so the engine's port nets (``clk``, every stream pin and the scan pins) were timed with no wire. The ``clk`` net alone is 6.5 fF, and ``clkbuf_0_clk`` read 26.6 ps flat against 31.4 ps in the model's session. ``tests/handoff_top/port_parasitics.py`` now writes those nets again as nets of the chip top. The flat run also moved from OpenROAD's ``link_design -hier`` to OpenSTA (``sta``). The layout tool's timer, which writes the models, also took gate inputs that carry one signal as switching together, where sign-off takes them one at a time (the tools' notes, Notes). That moved the models' hold arcs at ``s_axis`` inputs by up to 15.7 ps and at ``m_axis_tready`` by 5.6 ps. Every hand-off session now times them as sign-off does.

With the comparison corrected, the cause in the models shows plainly. Models of A0's func mode at SS written from the constraints with and without their ``set_timing_derate`` lines differ only in the port checks (``setup_rising``, ``hold_rising``) and the minimum period. The clock-to-output arcs and the clock-tree arcs are the same in both, so the model writer leaves the derates out of them. With no derates on either side (``make handoff-model-cause``), model and flat timing agree within 0.9 ps at every pin but ``scan_in[4]`` (2.4 ps, below):

::

    model check A0 func SS, no derates: m_axis outputs     setup   -0.9 ps (m_axis_tdata[1]) to   -0.5 ps (m_axis_tdata[58])
    model check A0 func SS, no derates: m_axis outputs     hold    -0.3 ps (m_axis_tdata[13]) to   +0.0 ps (m_axis_tdata[63])
    model check A0 func SS, no derates: scan_out           hold    -0.5 ps (scan_out[12]) to   -0.1 ps (scan_out[13])

Every cell and wire of a clock-to-output path carries the same 5% derate, and no such path passes a macro, so ``handoff/model_derates.py`` scales the written delay tables of those arcs by the constraints' early derate (the groups with an ``sdf_cond``, which the writer's header gives as early) or late derate, and leaves transitions and checks as written. It also sets the cell's area to the die's outline (41,339.9 um2, where the writer gave the cell area). The model check (``make handoff-flat``) fails a pin whose slack the model gives more than 2 ps better or 20 ps worse than flat timing, and ``make handoff-model-fault`` sees it fail on the model as written (``scan_out[8]`` setup 31.1 ps optimistic).

Model less flat on the released A0, in ps (positive is optimistic), from ``make handoff-level LEVEL=A0 A0_SIGNOFF=build/signoff/ffa_engine_release101`` at commits 70b83b3 to 91f1809 (the hand-off's sign-off report is that of A0's release 1.0.1 run):

=======================  ==============  ==============  ==============  ==============  ==============
Pins                     Written, SS     func SS         func FF         shift SS        shift FF
=======================  ==============  ==============  ==============  ==============  ==============
``s_axis`` inputs        -0.5 to +0.4    -0.5 to +0.4    -0.2 to +0.2    -0.5 to +0.4    -0.2 to +0.2
``s_axis_tready``        +25.5 to +29.3  -0.7 to +0.3    -0.4 to 0.0     -0.7 to -0.1    -0.5 to 0.0
``m_axis`` outputs       +22.3 to +32.4  -0.9 to 0.0     -0.6 to 0.0     -0.9 to +0.6    -0.6 to +0.1
``m_axis_tready``        -0.1 to 0.0     -0.1 to 0.0     -0.1 to +0.1    -0.1 to 0.0     -0.1 to +0.1
``scan_in``              -1.7 to +3.1    -1.7 to +3.1    -2.2 to +2.6    -1.7 to +3.1    -2.2 to +2.6
``scan_out``             +26.9 to +33.1  -0.9 to -0.1    -0.6 to 0.0     -0.9 to -0.1    -0.6 to 0.0
``rst_n`` (setup only)   -0.2            -0.2            -0.2            +3.0            +1.5
=======================  ==============  ==============  ==============  ==============  ==============

Each range covers setup and hold. "Written" is the functional model as the writer left it, timed against the corrected flat reference. No pin is more than 2.2 ps pessimistic, so no group needs a reason for pessimism. Three pins stay optimistic beyond 2 ps, and the model check fails on them:

* ``scan_in[4]`` hold, 3.1 ps at SS and 2.6 ps at FF, and ``scan_in[3]`` hold, 2.1 ps at SS, in both modes. A scan input's pin lies up to 300 um from its chain's first buffer, on a port net of 8.3 fF. The model can give that net only as a lumped pin capacitance, so the chip's driver sees a plain load (34.8 ps of transition in the check's top) and the model's arcs carry the net from an ideal edge of that transition (4.3 ps of wire, 48.3 ps at the buffer). Flat timing drives the real RC network (19.2 ps to the buffer, 42.3 ps of transition there), and the buffer behind it is 1.8 ps faster. OpenSTA reproduces the model's own figures when the same net is driven by an ideal edge of 34.81 ps, so the writer is not at fault: the error lies in a Liberty pin's lumped load on a long port net, and it grows with the chip's driver. It is the same without derates (2.4 ps at ``scan_in[4]``).
* ``rst_n`` setup in shift at SS, 3.0 ps (1.5 ps at FF). The engine times ``rst_n`` in shift by a maximum delay that ignores clock latency, since the reset changes only while the shift clock is stopped, and the writer folds that into a clock-relative setup arc. The capture clock of the worst path (``u_buf_b.u_sram_7.write_q``) arrives within 0.2 ps in both runs, and the pin net's drive differs by 0.6 ps. Under the exception the writer's timer reads that flop's setup time as 22.6 ps, for the ideal clock edge that the exception implies, where flat timing with the propagated clock (26 ps of transition at the flop) reads 34.9 ps. The writer's data path reads 3.3 ps longer. How the writer combines these into the arc, which comes out 2.4 ps short, was not traced further.

The timer passes no clock edge through a clock gate whose enable is held at 1 (the sign-off help's closing notes), and in shift ``scan_en`` holds every gate's test enable. Held at the port, it left 30 of the 32 scan pins without a path in the flat run. The flat run of the shift mode therefore holds ``scan_en`` at the 11,061 scan flops' SE pins and takes the static pin out of timing. The gates' test enables are then free, and the clock at the worst ``rst_n`` endpoint above arrives within 0.2 ps of the model writer's.

The read-back now reads all four models into the chip top, with the chip's constraints of each mode (``tests/cases/handoff_top_func.sdc`` and ``handoff_top_shift.sdc``). Each found the 236 pins of the abstract with their directions, and the stream pins timed both ways:

::

    readback func SS: worst setup 478.6 ps (s_axis_tvalid), worst hold 121.7 ps (scan_in[6]), on the chip's paths through the engine's pins
    readback func FF: worst setup 662.9 ps (m_axis_tdata[33]), worst hold 60.2 ps (scan_in[6]), on the chip's paths through the engine's pins
    readback shift SS: worst setup 9224.9 ps (rst_n), worst hold 121.7 ps (scan_in[6]), on the chip's paths through the engine's pins
    readback shift FF: worst setup 9571.2 ps (rst_n), worst hold 60.2 ps (scan_in[6]), on the chip's paths through the engine's pins

B0's hand-off (``make handoff-level LEVEL=B0 B0_DIR=build/b0g B0_SIGNOFF_ARGS="-D eco=b0g" B0_SIGNOFF=build/signoff/ffa_engine_b0_release101``, the released B0, from an empty folder) gives the same picture within 0.1 ps at every pin group, with the same three pins over the bound (``scan_in[4]`` hold 3.0 ps at SS and 2.6 ps at FF, ``scan_in[3]`` 2.2 ps, ``rst_n`` in shift 3.0 ps at SS). Its read-back found the same 236 pins, its LEF equals A0's byte for byte, and its timing reports give setup +32.1 ps at SS and hold +2.9 ps at FF with B0's 10 ps of hold uncertainty.

With joint inputs timed one at a time, the hand-off's timing reports agree with sign-off's on the path that read 8.5 ps apart in release 1.0 (``u_score.width[0].u_peak.level[4].value[0]``: +43.10 ps, sign-off +43.16 ps, release 1.0's hand-off +34.63 ps). Sign-off's parasitics of A0, made again for this hand-off, equal release 1.0's but for the date line.

Repaired A0
-----------

======================================  ====================  ====================
Figure                                  Routed (ea83ade)      Repaired (5b6855f)
======================================  ====================  ====================
setup, func SS                          +17.7 ps              +33.8 ps
hold, func FF                           +12.6 ps              +7.7 ps (``scan_in``)
setup, shift SS                         +1,525.7 ps           +1,563.1 ps
data pins over 120 ps, router's report  136 at SS             none at SS, TT, FF
model clock-tree arcs, SS, 0 ps         243.9 to 354.9 ps     214.4 to 303.2 ps
model clock-tree arcs, FF, 0 ps         144.5 to 214.5 ps     122.0 to 180.9 ps
model minimum period, SS / FF           925.3 / 537.8 ps      909.2 / 547.7 ps
standard-cell power, busy / idle, TT    36.47 / 3.02 mW       35.35 / 3.04 mW (8.59%)
read-back worst setup / hold, SS        424.5 / 161.9 ps      467.8 / 106.5 ps (``scan_in[6]``)
read-back worst setup / hold, FF        661.1 / 86.6 ps       669.1 / 51.2 ps (``scan_in[6]``)
LEF view                                0.14 MB               0.05 MB
======================================  ====================  ====================

The read-back of the repaired views again found 236 pins in both the abstract and the model, with the same directions, and an outline equal to the routed die. The scan report traced 11,061 flops in 16 chains of 691 and 692 and flushed them with no wrong bit. The flat timing of the read-back top gave the same picture as below: the models' checks at the stream inputs within 18 ps of flat timing, and every clock-to-output arc optimistic, at SS by up to 27.0 ps for setup and 38.6 ps for hold, at FF by up to 14.6 ps and 23.8 ps. That whole run gives the repaired A0's static IR drop as 1.23% on ``VDD`` (8.63 mV) and 1.02% on ``VSS`` (7.16 mV), against 1.29% and 1.05% on the first DEF, and setup +33.8 ps at SS and hold +7.0 ps, against the hand-off's +33.8 ps and +7.7 ps.

Signed-off B0
-------------

``make handoff-level LEVEL=B0 B0_DIR=build/b0g B0_SIGNOFF_ARGS="-D eco=b0g" HANDOFF_THREADS=3`` at commit 4e4ce74 built every view of B0 from the B0 of commit 92a7de5 (Whole sign-off runs record, Closed B0) and checked and copied that whole run's report, in about 29 minutes from an empty folder, most of it in sign-off's parasitics group (885 s) and the workload power run (221 s). The make variables name the build folder of that B0 and pass its folder to the parasitics run; by default B0 is ``build/b0``.

======================================  ====================  ====================
Figure                                  A0 (fe655cd)          B0 (92a7de5)
======================================  ====================  ====================
setup, func SS                          +33.8 ps              +32.1 ps
hold, func FF                           +7.7 ps               +2.9 ps (10 ps unc.)
setup, shift SS                         +1,563.1 ps           +1,562.7 ps
standard-cell power, busy / idle, TT    35.35 / 3.04 mW       35.34 / 3.04 mW (8.60%)
read-back worst setup / hold, SS        467.8 / 106.5 ps      467.7 / 106.5 ps (``scan_in[6]``)
read-back worst setup / hold, FF        669.1 / 51.2 ps       669.1 / 51.7 ps (``scan_in[6]``)
model less flat, SS setup / hold        up to +27.0 / +38.6   up to +27.2 / +38.5 ps
model less flat, FF setup / hold        up to +14.6 / +23.8   up to +14.5 / +23.7 ps
LEF view                                                      equal to A0's, byte for byte
======================================  ====================  ====================

The read-back found the same 236 pins and outline as A0's, the scan report flushed all 16 chains, and the hand-off constraints differ from A0's in the hold uncertainty (10 ps), the data transition (90 ps) and the reference register of the port budgets (``u_out.skid_data[9]``, against A0's ``u_ctrl.score_start``). As for A0, every clock-to-output arc of the models is optimistic against flat timing, by up to 27.2 ps for setup and 38.5 ps for hold at SS; a chip that times against the models keeps that margin.

The sections below describe the first hand-off, on the routed database.

Constraints and parasitics
--------------------------

The project's constraints source the sign-off installation for the mean clock arrival. The hand-off reads them once with SS, TT and FF loaded behind the built tree and writes them back with ``write_sdc``. The port delays then name a reference register (``u_score.window[66]$_DFFE_PP_/CLK``) instead of calling the installation, and every figure is a number. Two faults were met on the way.

The written ``set_driving_cell`` lines named the slow corner's library, which a session at TT or FF does not have (``STA-0115 set_driving_cell: no library is named asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``). The hand-off drops the library name, so the cell is found at every corner.

The first hand-off took its parasitics from the router's own extraction. Its capacitance is about 12% above sign-off's on the median net (98,296 nets compared, sign-off's TT file against the router's), and setup at SS read 6 ps worse than sign-off's. The hand-off now runs sign-off's parasitics group on the level's DEF and copies its SS, TT and FF files, which are the same, since the kit has one set of rules. The timing of the hand-off constraints then matches a sign-off run of the slack, electrical and clocks groups on the same DEF:

=============  ========================  ========================  ====================
Mode, corner   Setup, router's wires     Setup, sign-off's wires   Setup, sign-off
=============  ========================  ========================  ====================
func SS        +11.6 ps                  +17.7 ps                  +17.8 ps
func TT        +183.0 ps                 +179.3 ps                 +183.2 ps
func FF        +232.6 ps                 +232.4 ps                 +232.5 ps
shift SS       +1,520.3 ps               +1,525.7 ps               +1,525.8 ps
=============  ========================  ========================  ====================

=============  ========================  ========================  ====================
Mode, corner   Hold, router's wires      Hold, sign-off's wires    Hold, sign-off
=============  ========================  ========================  ====================
func SS        +28.5 ps                  +28.8 ps                  +28.8 ps
func TT        +19.5 ps                  +18.7 ps                  +18.7 ps
func FF        +13.0 ps                  +12.6 ps                  +12.5 ps
=============  ========================  ========================  ====================

The 3.9 ps at func TT is on a port path (``m_axis_tready`` to ``u_out``). Sign-off picks a reference register for each corner, and the hand-off one for all three, so port paths can differ by a few ps at the corners where the two registers differ.

The six timing sessions read the hand-off constraints with ``source`` refused and stop on any warning. They were also run once by hand at SS in a mount namespace where ``/opt/signoff`` was an empty folder: both modes read and gave the same slack (func +17.7 ps, shift +1,525.7 ps). Given the project's own ``func.sdc`` instead, the session stopped as it must (``make handoff-sdc-fault``)::

    Error: func.sdc, 37 the constraints source /opt/signoff/sdc.tcl, which the hand-off does not carry

Views
-----

The abstract was first written with the router's default merge of shapes, which left gaps on M1 to M7 inside the die that a chip router could take. It is now written with ``-edge_detail 2``, which closes M1 to M7 and the implant layers inside the die, keeps their true shapes within 2 um of the edge, and keeps the M8 and M9 stripes. The file shrank from 4.0 MB to 0.14 MB.

Each timing model was written with its corner alone loaded and from the functional constraints without their driving cells. Clock-tree arcs at 0 ps of input transition, rising edge:

==========  ===================  ===================  ================
Corner      min_clock_tree_path  max_clock_tree_path  minimum_period
==========  ===================  ===================  ================
SS          243.9 ps             354.9 ps             925.3 ps
FF          144.5 ps             214.5 ps             537.8 ps
==========  ===================  ===================  ================

The power report (the project's idle-power check on the hand-off DEF and sign-off's TT parasitics) gives 36.47 mW of standard-cell power in the workload's busy window and 3.02 mW idle (8.28%, PASS). The scan report traced 11,061 flops in 16 chains of 691 and 692 and flushed them with no wrong bit.

Read-back
---------

A chip top of one engine, with a ``DFFHQNx1_ASAP7_75t_R`` flop on each of its 200 stream pins and the test pins taken to the top, was floorplanned in OpenROAD with the hand-off LEF (engine placed at 40, 40 um on a 327.75 x 246.86 um die, chip flops placed around it) and timed with the hand-off model, once at SS and once at FF, on the placed wires. The clock is ideal, and the timer then takes the model's longest clock-tree path out of its arcs, as if the chip's tree balanced the chip flops against the engine's latest registers. The clock port has no driving cell.

::

    readback: ffa_engine is class BLOCK, 247.752 x 166.860 um
    readback: the routed die is 247.752 x 166.860 um
    readback: 236 signal pins in the abstract, 236 in the timing model
    readback SS: worst setup 424.5 ps (s_axis_tvalid), worst hold 161.9 ps (scan_in[4]), on the chip's paths through the engine's pins
    readback FF: worst setup 661.1 ps (m_axis_tready), worst hold 86.6 ps (scan_in[3]), on the chip's paths through the engine's pins

Every pin of the abstract is in the model with the same direction, and the outline equals the routed die. ``scan_en`` and ``scan_mode`` have no path at either corner, because the model is written in functional mode with both held at 0, and ``rst_n`` has no hold path, because its hold is a false path. Every stream pin is timed both ways. The pins lie on the edges that the integration notes give: 132 on the west edge, 68 on the east, 36 on the south.

With one pin taken out of a copy of the abstract, the read-back failed as it must (``make handoff-readback-fault``)::

    readback SS: FAIL pin scan_out[3] is in the timing model and not in the abstract

OpenROAD's link took the top without a warning in that case, so only the comparison found it.

A first read-back kept the ``BUFx4_ASAP7_75t_R`` driver of the engine's constraints on the clock port. Behind 200 chip flops it slowed the clock edge at the engine's pin, and worst setup at SS read 378.8 ps instead of 424.5 ps. A trial with the clock propagated on the placed wires gave nonsense (2.1 ns of clock slew at some chip flops), because the top has no tree.

Models against flat timing
--------------------------

The same top was timed without wires of its own and with the clock propagated, so each run counts the engine's insertion delay: once with the models, once flat with the engine's hand-off netlist and sign-off's parasitics (``make handoff-flat``, 9 minutes). The flat run gives the engine's cells and wires the derates of its constraints, and both give the chip flops the cells' 5%. Model less flat, per pin, where a positive figure means the model is the more optimistic:

========================================  ==================  ==================  ==================  ==================
Pins                                      Setup, SS           Hold, SS            Setup, FF           Hold, FF
========================================  ==================  ==================  ==================  ==================
``s_axis_*`` inputs (131)                 -4.2 to +1.4 ps     -17.7 to +0.7 ps    +0.4 to +2.9 ps     -11.3 to -2.2 ps
``m_axis_tready``                         +0.3 ps             -1.5 ps             +2.6 ps             -3.2 ps
``m_axis_*`` outputs, ``s_axis_tready``   +17.9 to +26.7 ps   +27.8 to +35.1 ps   +7.9 to +13.9 ps    +17.3 to +22.0 ps
``scan_in`` (16)                          -32.9 to +3.8 ps    -4.4 to +27.2 ps    -16.1 to +3.8 ps    -4.6 to +14.7 ps
``scan_out`` (16)                         +19.6 to +27.7 ps   +28.8 to +37.9 ps   +8.4 to +13.2 ps    +18.1 to +22.7 ps
========================================  ==================  ==================  ==================  ==================

The checks at the inputs agree within a few ps, but every clock-to-output arc of the model is optimistic both ways, by about 5% of the path at SS, which is the size of the derates that the arcs seem to leave out. The cause was not traced. Integration should keep 28 ps of setup and 38 ps of hold on the chip's paths from the engine's outputs at SS (14 and 23 ps at FF), or time them flat.

Without a balancing tree these runs also show what the insertion delay costs. With the chip flops clocked at the engine's ``clk`` pin, hold into the engine misses at SS by up to 122 ps on ``s_axis_*`` (120 ps flat) and 103 ps on ``m_axis_tready`` (101 ps flat), and by up to 248 ps flat on ``scan_in``. The chip's tree must deliver the engine's ``clk`` early by about its insertion delay.

The flat run needs ``link_design -hier``, which OpenROAD marks as in development (ORD-0011), and leaves the engine's port nets without parasitics, since the top has no wires.

What failed or went unchecked
-----------------------------

These are the items that release 1.0 left. The models' error, their area, the missing shift model and the specification's account of the south pins were answered in release 1.0.1 (the section above and the specification's floorplan section).

* A later call of the fault runs found the sign-off configuration changed in the working copy (its DEF renamed ``final.def``). The content rule redid the parasitics stage, and the report check refused that run, which had judged no DEF (``names no DEF among its inputs``). The views of the run above stand, but the hand-off folder's sums now hold that configuration.
* B0's hand-off was not made, since B0 had no routed database in its build folder, so ``make handoff`` stops at B0 with the missing file named.
* Hold at FF reads +7.7 ps with the hand-off constraints and +7.0 ps in sign-off, whose reference register differs at each corner.
* Sixteen scan inputs lie at the die's south corners (``scan_in[0..5]`` and ``scan_in[10..15]`` at x 0.7 to 6.0 um, ``scan_in[6..9]`` at x 245.5 to 247.0 um), not at the foot of the two channels nearest the centre, where the specification's floorplan section places the south pins. The hand-off reports them as they are.
* The router's limit report of the hand-off counts 136 data pins over 120 ps at SS, and sign-off's electrical check 506 on the same DEF. The difference was not traced.
* The chip top was not routed, so the pins' access from chip wires and the M8 and M9 gaps were not tried. The flat comparison used no top wires and no chip tree.
* The models' clock-to-output arcs are optimistic against flat timing by up to 28 ps (setup) and 38 ps (hold) at SS. The cause in the model writer was not traced, and the models were not corrected.
* The model's area (22,952 um2) is the engine's cell area, not its outline.
* No timing model of the shift mode was written.

Stepping C0
-----------

``make handoff-level LEVEL=C0 HANDOFF_THREADS=3`` built every view of C0 into ``build/handoff/C0/`` from C0's routed build (commit bad07aa) and its whole sign-off run (``SIGNOFF PASS ffa_engine_c0``), at commit d2fe10f, and ended with model check status 0. The parasitics group took 338 s, the workload power 128 s, each model under 10 s. The models were built before the whole run's report existed (``make -o handoff-inputs handoff-flat LEVEL=C0``) and again with it, from the same sums.

Model check (model less flat timing, positive is optimistic)::

  MODEL CHECK C0 func SS PASS (at most 2 ps optimistic, 20 ps pessimistic)
  MODEL CHECK C0 func FF PASS (at most 2 ps optimistic, 20 ps pessimistic)
  MODEL CHECK C0 shift SS PASS (at most 2 ps optimistic, 20 ps pessimistic)
  MODEL CHECK C0 shift FF PASS (at most 2 ps optimistic, 20 ps pessimistic)

Every pin group of both modes at SS and FF lies between -0.7 and +0.6 ps, ``scan_in`` hold at most +0.3 ps and ``rst_n`` setup -0.2 to -0.3 ps. The ``scan_in`` pins that stay listed for A0 and B0 pass here, because each test port has a buffer next to its pin, so no port net is long (the record of C0's layout trials, Attempt 2). The read-back of the LEF view and the four models passed in both modes at SS and FF. The flat timing of the hand-off reports gives setup +32.4 ps at SS and hold +5.6 ps at FF in the functional mode, as sign-off does.

Stepping C1
-----------

``make handoff-level LEVEL=C1 HANDOFF_THREADS=3`` built every view of C1 into ``build/handoff/C1/`` from C1's routed build (commit b549c56) and its whole sign-off run with ``--record`` (``SIGNOFF PASS ffa_engine_c1: 29 passed``), and ended with model check status 0. The parasitics group took 332 s. The first build's workload power ran the released bench, whose version 1 rule fails on C1 at its ID read (``BENCH FAIL: 1 errors in workload``); the hand-off's make include now gives each level its design file (``C1_DESIGN = design_c1.json``), and the power report was built again with C1's bench (``IDLE POWER PASS``, 10.40%).

Model check (model less flat timing, positive is optimistic)::

  MODEL CHECK C1 func SS PASS (at most 2 ps optimistic, 20 ps pessimistic)
  MODEL CHECK C1 func FF PASS (at most 2 ps optimistic, 20 ps pessimistic)
  MODEL CHECK C1 shift SS PASS (at most 2 ps optimistic, 20 ps pessimistic)
  MODEL CHECK C1 shift FF PASS (at most 2 ps optimistic, 20 ps pessimistic)

Every pin group of both modes at SS and FF lies between -0.7 and +0.5 ps, and nothing is listed. The read-back of the LEF view and the four models passed in both modes at SS and FF. The flat timing of the hand-off reports gives setup +32.4 ps at SS and hold +5.6 ps at FF in the functional mode, as C0's. C1's LEF view holds C0's pins, shapes and obstructions; it differs from C0's only in the order in which the supply pins stand.

A0 and B0 with the reset-pin correction
---------------------------------------

``make handoff-level LEVEL=A0 HANDOFF_THREADS=3`` rebuilt A0's views with the correction (Reset pin of the shift models above) from A0's released build and the whole sign-off run of this release (``SIGNOFF PASS ffa_engine: 29 passed``; the sign-off record, A0 again for its hand-off) and ended in model check status 1, as it must with the two listed pins. B0 was rebuilt byte for byte in a fresh clone (``final.def`` dc88b504...), copied to ``build/b0``, and its models and model check made with ``make -k -o handoff-inputs -o build/b0/final.odb -o build/b0/ffa_engine.gds handoff-flat LEVEL=B0``, which needs no whole run. That first failed with no rule for B0's constraints: the hand-off's make include expanded B0's folder before the ECO's make include had named it, so the two includes now come in the other order. After B0's whole run of this release (``SIGNOFF PASS ffa_engine_b0: 30 passed``), ``make -o build/b0/final.odb -o build/b0/ffa_engine.gds handoff-level LEVEL=B0`` built B0's remaining views and ended in model check status 1; B0's LEF view equals A0's byte for byte. In both levels only the two ``scan_in`` hold pins fail, and ``rst_n`` passes in both modes and corners::

  model check A0 func SS: rst_n              setup   -0.2 ps (rst_n) to   -0.2 ps (rst_n)
  model check A0 func SS: FAIL scan_in[3] hold model -175.1 ps, flat -177.2 ps, 2.1 ps optimistic
  model check A0 func SS: FAIL scan_in[4] hold model -140.6 ps, flat -143.7 ps, 3.1 ps optimistic
  model check A0 shift FF: rst_n              setup   -0.3 ps (rst_n) to   -0.3 ps (rst_n)
  model check A0 shift FF: FAIL scan_in[4] hold model -107.6 ps, flat -110.2 ps, 2.6 ps optimistic
  model check B0 func SS: rst_n              setup   -0.2 ps (rst_n) to   -0.2 ps (rst_n)
  model check B0 func SS: FAIL scan_in[3] hold model -175.1 ps, flat -177.3 ps, 2.2 ps optimistic
  model check B0 func SS: FAIL scan_in[4] hold model -140.7 ps, flat -143.7 ps, 3.0 ps optimistic
  model check B0 shift SS: rst_n              setup   -0.3 ps (rst_n) to   -0.3 ps (rst_n)
  model check B0 shift FF: FAIL scan_in[4] hold model -107.6 ps, flat -110.2 ps, 2.6 ps optimistic


Speed grade D0
--------------

``make handoff-level LEVEL=D0 THREADS=4`` (the hand-off's own sessions on 3 threads) built every view of D0 into ``build/handoff/D0/`` from D0's routed build (RTL of commit 634ec59) and its whole sign-off run with ``--record`` at commit 22175ee (``SIGNOFF PASS ffa_engine_d0: 29 passed``), and ended with model check status 0 in 14 minutes. The parasitics group took 353 s. The workload power ran D0's bench at 833 ps (``IDLE POWER PASS``, 10.67%) and the scan shift check passed.

Model check (model less flat timing, positive is optimistic)::

  MODEL CHECK D0 func SS PASS (at most 2 ps optimistic, 20 ps pessimistic)
  MODEL CHECK D0 func FF PASS (at most 2 ps optimistic, 20 ps pessimistic)
  MODEL CHECK D0 shift SS PASS (at most 2 ps optimistic, 20 ps pessimistic)
  MODEL CHECK D0 shift FF PASS (at most 2 ps optimistic, 20 ps pessimistic)

Every pin group of both modes at SS and FF lies between -0.7 and +0.8 ps, and nothing is listed. The read-back of the LEF view and the four models passed in both modes at SS and FF. The chip top of the check is clocked at 943 ps for every level (``tests/cases/handoff_top_func.sdc``), which moves the model's and the flat slack alike. The flat timing of the hand-off reports gives setup +42.7 ps at SS and hold +5.4 ps at FF in the functional mode at 833 ps, as sign-off. The hand-off constraints name ``u_perm.even_word[101]`` as the reference register, with its clock arriving at 194.8 to 230.6 ps at SS and 125.0 to 146.1 ps at FF (early to late). Worst port slacks at SS in the functional mode: ``s_axis`` inputs +123.6 ps, ``s_axis_tready`` +126.1 ps, ``m_axis`` outputs +67.1 ps, ``m_axis_tready`` +69.4 ps. D0's LEF view holds C1's pins, which sign-off's frozen check holds to C1's routed DEF; its obstructions are D0's own.
