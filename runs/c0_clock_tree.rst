Stepping C0: clock tree
=======================

C0's clock tree is built by the tree stage (``make cts STEPPING=C0 THREADS=4``) on C0's own placement, which every trial below shares (``place.def`` sha256 dfb75e04...). Each trial changed only the tree stage's settings. The figures are on placement-estimated wires, with clock wires priced at M5's resistance as in A0. The insertion delays, spreads and leads come from the stage's table (``reports/cts_clock.txt``), and the paths from ``reports/cts_setup.txt``. The specification's review limits for C0 are 250 ps of insertion delay at SS, 30 ps of skew and a clock transition under 60 ps once routed.

Where A0's insertion delay goes
-------------------------------

The launch clock of a worst setup path in A0's released build (``build/ffa_engine``, ``final.def`` sha256 66c59cce...) at SS, late derate included::

     1    8.90   44.36   16.82   16.82 ^ clk (in)
     6   14.49   25.59   45.85   62.66 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     1    1.17   22.46   30.84   93.51 ^ u_cg_score.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     1   11.91   21.81   32.12  125.63 ^ clkbuf_0__012089_/Y (BUFx12_ASAP7_75t_L)
     3   27.55   38.06   37.41  163.03 ^ clkbuf_2_0_0__012089_/Y (BUFx12f_ASAP7_75t_L)
     6   30.44   43.69   54.57  217.60 ^ clkbuf_3_1_0__012089_/Y (BUFx12_ASAP7_75t_L)
    10   24.63   36.32   51.17  268.77 ^ clkbuf_4_5__f__012089_/Y (BUFx12_ASAP7_75t_L)
    37   25.91   36.47   48.26  317.03 ^ clkbuf_leaf_48__012089_/Y (BUFx12_ASAP7_75t_L)

The 319 ps split as follows:

==========================================================  ========  =====
Part                                                        ps        share
==========================================================  ========  =====
clock port and the 47 um wire to the root buffer            16.8      5%
root buffer (BUFx12, LVT), input slew 44 ps from the port   45.9      14%
clock gate (ICGx1, RVT)                                     30.8      10%
BUFx12 beside the gate, which only gives the gate drive     32.1      10%
three upper levels (BUFx12 and BUFx12f, LVT)                143.2     45%
leaf (BUFx12, LVT)                                          48.3      15%
wire to the register                                        2.0       1%
==========================================================  ========  =====

The clock pin lies under two abutting macros of buffer B, so the root buffer and the gates stand 47 um north of it, at the bottom of the logic band (``cts.log``: the gates 49 to 51 um from the pin). The wire is not what costs: every stage is an LVT buffer at 25 to 30 fF and takes 37 to 55 ps, and seven cells stand between the port and the register. The ICGx1 that the RTL instantiates takes 117 ps into 15 fF at SS (Liberty), so the tree builder put a BUFx12 beside each gate to drive its tree, a stage spent on drive alone.

A0's tree on C0's placement (trial 0) behaves in the same way and is 21 ps slower still (323.1 ps mean). Its leaves are mostly BUFx6f (445 of 569), which reach only about 21 sinks for the 45 ps slew aim at the registers, and the 569 leaves need a fifth level of branching above them.

Fix
---

C0's settings (``flow/c0.tcl``) are read over A0's, which now stand in ``flow/settings.tcl`` under the heading of the clock tree, unchanged:

* Above the leaves the tree uses SLVT buffers of the fast kind (BUFx8, BUFx12f, BUFx16f, BUFx24), with a BUFx16f root. At SS a BUFx12f in SLVT takes 22 ps into 15 fF against 34.5 ps for the LVT BUFx12 (Liberty).
* The leaves are LVT BUFx16f with up to 64 sinks (``-sink_clustering_buffer``, ``-sink_clustering_size``), bounded by the 45 ps slew aim and the 30 um leaf diameter, which stays. They hold 37 sinks on the mean, and the score tree lost a level.
* Each clock gate is resized to ICGx5 in SLVT at the start of the stage (``replace_cell``), with the same pins. It drives the wire to the first buffer of its tree, which now stands out in the band and not beside the gate. The gates stay where the floorplan puts them, beside the root, so the ungated part of the tree is as in A0. ICG cells are under dont_use for repair, and the tool warns of that once for each gate (LPN-0157).
* ``strengthen_clock_drivers`` takes C0's own ladder of clock cells (``flow/c0_stage.tcl``), in which an LVT leaf becomes the SLVT cell of its size first.

The launch clock of the same kind of path after the fix, C0 trial 2::

     1   10.96   52.24   20.11   20.11 ^ clk (in)
     8   16.47   21.30   34.61   54.72 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     1    2.29    9.24   21.10   75.82 ^ clkbuf_leaf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     1    6.92   21.74   24.17   99.99 ^ u_cg_path.u_icg/GCLK (ICGx5_ASAP7_75t_SL)
     3   35.48   30.72   32.00  131.98 ^ clkbuf_0__012091_/Y (BUFx24_ASAP7_75t_SL)
     6   37.19   37.30   41.24  173.23 ^ clkbuf_2_0_0__012091_/Y (BUFx16f_ASAP7_75t_SL)
     7   25.69   31.41   36.39  209.61 ^ clkbuf_4_4__f__012091_/Y (BUFx12f_ASAP7_75t_SL)
    46   33.73   36.56   40.47  250.09 ^ clkbuf_leaf_29__012091_/Y (BUFx16f_ASAP7_75t_L)

The BUFx16f ahead of ``u_cg_path`` is the builder's own delay, which balances that gate's tree against the score tree.

Trials
------

Trial 1 had SLVT BUFx16f leaves of up to 40 sinks and otherwise the fix above. It was the fastest, but the tree's internal power doubled against trial 0 (3.84 against 1.86 mW in the estimate below), so trial 2 made the leaves LVT and let them fill to the slew aim. Trial 3 drove up to 64 sinks from LVT BUFx24 leaves to take one more level out. It did (Max level 7), but the register spread at SS doubled to 40.4 ps, a register clock pin reached 64.8 ps, buffer A's macros lost their lead, and hold took 510 buffers, so it was dropped. Trial 2 is the one kept. Two rebuilds of it, the second with the final files, gave the same ``cts.def`` (sha256 3c1ebba0...).

The power is the ``Clock`` group of ``report_power`` at SS with the tool's default activity, on placement-estimated wires, read from each trial's tree database by a short script that is not committed (it also counted the tree's cells and area and found the worst clock pin slew). It is an estimate that serves only to compare the trials. It holds the tree's cells and the gates, and not the registers' clock pins.

=========================================  =============  =============  =============  =============  =============
Figure                                     A0 build       trial 0        trial 1        trial 2        trial 3
=========================================  =============  =============  =============  =============  =============
leaves                                     A0's list      A0's list      BUFx16f SL     BUFx16f L      BUFx24 L
registers' insertion, SS, mean / max (ps)  302.2 / 309.6  323.1 / 332.4  231.6 / 240.7  235.2 / 248.7  229.3 / 248.2
registers' insertion, FF, mean / max (ps)  174.1 / 181.5  184.6 / 191.3  148.0 / 159.3  148.6 / 159.2  144.8 / 159.5
register spread, SS / FF (ps)              15.2 / 15.4    20.9 / 16.4    15.3 / 19.1    20.0 / 18.6    40.4 / 22.7
buffer A macros, SS / FF (ps)              289.6 / 164.8  285.2 / 163.3  209.3 / 134.4  222.2 / 140.0  232.8 / 147.9
buffer B macros, SS / FF (ps)              240.5 / 132.0  260.5 / 140.2  164.2 / 103.2  172.4 / 106.3  165.7 / 104.4
macros' lead at SS, buffer A / B (ps)      12.6 / 61.7    37.9 / 62.6    22.3 / 67.4    13.0 / 62.8    -3.5 / 63.6
worst register clock pin slew, SS (ps)     44.9           45.0           33.1           44.8           64.8
tree levels (CTS-0017) / leaves            10 / 402       10 / 569       8 / 352        8 / 301        7 / 275
tree cells and gates / their area (um2)    523 / 103.2    682 / 112.7    432 / 134.2    379 / 117.4    343 / 139.3
clock network power, SS estimate (mW)      not compared   5.61           7.71           6.05           6.72
setup slack SS / hold slack FF (ps)        +28.0 / +9.8   +27.4 / +6.9   +27.3 / +5.8   +27.8 / +6.0   +27.2 / +6.2
hold buffers added                         385            469            340            362            510
of these, on paths into buffer A's macros  102            36             not counted    42             not counted
=========================================  =============  =============  =============  =============  =============

The A0 build column is A0's placement and A0's constraints. Its power was read with A0's wire values, which C0's calibration replaces, so it is not compared.

Trial 2 against trial 0 takes 88 ps off the mean insertion delay at SS (323.1 to 235.2 ps) and 36 ps at FF, for 303 fewer tree cells, 107 fewer hold buffers and 35 um2 less design area after the stage (23,138 to 23,103 um2). Its tree takes 4.7 um2 more area and about 0.44 mW more power in the estimate, most of it in the larger leaf buffers. The tree's own figures (``CTS-0901``) read latency 225.0 to 242.3 ps, skew 17.3 ps and a largest slew of 44.8 ps at a register. The setup slack after the tree is the same in every trial, as repair takes each trial's paths to a similar end. The lower insertion delay shows in hold instead: the 5% derate on the clock paths beyond their common part is smaller, and fewer paths need buffers.

A0's behaviour
--------------

A0's values were moved to ``flow/settings.tcl`` unchanged, and the new settings are empty for A0, which leaves the choice to the tree builder and the gates as instantiated. ``make cts STEPPING=A0`` was run in a build folder of its own before and after the change. The change reran floorplan, placement and the tree stage, and the tree stage wrote the same ``cts.def`` both times (sha256 229a211f...) with the same ``cts_clock.txt``.

What is not checked
-------------------

* Nothing was routed. The clock transition once routed, sign-off's latency and skew, and the workload power of the tree were not measured. A0's routed tree had transitions up to 55 ps at SS in the flow with the same 45 ps aim, and trial 2's leaves reach 44.8 ps before routing, so the 60 ps limit after routing is expected, not shown.
* The register maximum at SS (248.7 ps) is within 1.3 ps of the 250 ps limit. Sign-off's latency of A0 (304.3 ps) came out near the tree stage's mean (302.2 ps) and not its maximum, but that is A0's relation and was not confirmed for C0.
* Idle standard-cell power was not measured (it needs the routed design). The gates stand where A0 has them, but the ungated part of the tree, which clocks 1,177 registers and runs while the engine is idle, is now built of SLVT buffers and larger leaves, so its share of idle power can differ from A0's.
* Buffer A's macros lead the registers by 13.0 ps at SS, as in A0 (12.6 ps), not by the 60 ps that the hang step aims at. No ungated net within its reach gives more. Hold into those macros is met after the tree with 42 buffers.
* The resized clock gates were not proved equal to the RTL here. They have the same function and pins, and the equivalence check of C0's netlist is left to its own run.
* The tree's power in the estimate is 0.44 mW over that of A0's list on C0's placement. Whether fewer hold buffers and the lower derate on every path make up for it in C0's power goal was not measured.
* Moving the gates to the middle of the band was considered and not tried. The deepest trees (score, path) start 25 to 70 um from the gates, so at most one short wire would be saved per tree, and the ungated part, which runs when the engine is idle, would grow.
