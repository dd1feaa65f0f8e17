Power and area of A0 by group
=============================

A0 as released (``build/ffa_engine``, ``final.def`` sha256 66c59cce...). Power is for the busy window of the workload run (495 to 10,340 ns) at TT, with OpenROAD's extraction of ``final.def`` (``scripts/extract_def.tcl``), which is sign-off's ``TT.spef`` apart from its date line. The window and its activity come from the idle-power check. Its own busy row is 35.349 mW for the standard cells and 48.098 mW for the macros, 83.45 mW in all. The groups below add up to that figure exactly. Sign-off gives 131.1 mW. Its standard cells are 35.0 mW, close to ours. Its macros are 96.1 mW, which is the macros' Liberty power (48.1 mW, as here) plus the specification's 3.0 mW a macro, which sign-off adds to each of the 16 instances (48.0 mW). Macro figures come from the macros' typical-only model and are **estimates** (marked est.).

Method
------

``make power-groups`` takes a routed build (``POWER_BUILD``, by default the Makefile's build folder) and writes everything to ``POWER_DIR`` (by default ``build/power_groups_`` and the build folder's name). It extracts the DEF with OpenROAD, writes the layout's netlist, runs the workload on it with ``scripts/power_dump.sv`` and then runs ``scripts/power_groups.tcl``, ``scripts/macro_pin_energy.tcl`` and ``scripts/macro_activity.py``. It stops with ``power groups: FAIL`` when the DEF, the synthesized netlist or the macro's Liberty is missing, and fails when any step fails.

``scripts/power_groups.tcl`` sources ``window_power.tcl`` unchanged, which in turn sources ``read_layout.tcl``, reads the views and the SPEF, and runs the check. It then reads the busy window again and adds up ``sta::instance_power`` by group. Clock-network cells are found by tracing from port ``clk`` through buffers and clock gates down to the register clock pins (517 cells, all named clkbuf*/clkload*, and 11,067 register clock pins). For the register clock-pin share, the window is analysed a second time with the activity of all 291,895 pins on non-clock nets set to 0 (``set_power_activity``). The registers' internal power in that run is taken as the clock-pin share. In that run the combinational and repair logic still shows 0.11 mW, which is leakage. Switching power on a clock net counts towards the cell that drives it, so the tree line includes the load of the register clock pins. Area is LEF width x height from the DEF.

Power, busy window, TT, mW
--------------------------

======================  ========  =========  =======  =====  ======
group                   internal  switching  leakage  total  share
======================  ========  =========  =======  =====  ======
macros (est.)           44.77     1.26       2.06     48.10  57.6%
clock tree buffers      1.60      3.01       0.00     4.61   5.5%
clock gates (ICG)       0.01      0.00       0.00     0.01   0.0%
register clock pins     7.37      0          0        7.37   8.8%
registers, other        2.61      0.75       0.01     3.36   4.0%
synthesized logic       2.10      3.59       0.05     5.73   6.9%
repair cells            3.28      10.90      0.09     14.27  17.1%
scan out buffers        0.00      0.00       0.00     0.00   0.0%
physical (taps, fill)   0         0          0        0      0
total                   61.74     19.50      2.21     83.45  100%
======================  ========  =========  =======  =====  ======

Sign-off's macro figure
-----------------------

``signoff help layout`` (its power part) describes ``[power] macro_mw`` as a power that sign-off adds to each instance of the named macro. The specification's limits set it to 3.0 mW for ``fakeram_256x64``. In the sign-off power run below, ``power/instances.tsv`` gives each instance its Liberty power alone. Its 16 macro rows sum to 48.094 mW (44.775 internal, 1.257 switching, 2.062 leakage) and all its rows to 83.110 mW. The report adds 48.000 mW (16 x 3.0 mW) to both sums, giving ``power_mw`` 131.110 mW and ``macro_power_mw`` 96.094 mW. Its internal, switching and leakage figures sum to 83.110 mW and hold none of it. Sign-off's Liberty part differs from ours (48.098 mW) only in the switching power of the read-data nets.

::

    $ signoff run signoff/ffa_engine.toml --only power -j 2 --out build/power_study/signoff_power
    figures: power_mw=131.11
    SIGNOFF PARTIAL ffa_engine (not signed off): 1 passed; not run: lock, design, ...

    report.json
    "power_mw": 131.1102007759078,
    "internal_power_mw": 61.45261513926207,
    "switching_power_mw": 19.44725358608804,
    "leakage_power_mw": 2.210333334444879,
    "macro_power_mw": 96.09440346434715,

    power/instances.tsv, first and last macro rows (W)
    u_buf_a.u_sram_0.u_macro  fakeram_256x64  0.002799840411171317  8.347940456587821e-5   0.00012889999197795987  0.003012219676747918
    u_buf_b.u_sram_7.u_macro  fakeram_256x64  0.0027970215305685997 2.750716703303624e-5   0.00012889999197795987  0.002953428542241454
    sum of the 16 fakeram_256x64 rows 48.0944 mW, of all 602,191 rows 83.1102 mW

The 48.0 mW is fixed by the specification, and no change to the design moves it. What C0 can recover lies in the standard cells (35.0 mW at sign-off) and in the macros' Liberty power (48.1 mW).

Macro energy and activity
-------------------------

The macro's Liberty (``fakeram_256x64``, typical only) has no energy for a read or a write as such. An access costs its clock edge and the transitions on its input pins, and a clock edge with ``ce_in`` low costs the same as one that reads or writes.

=========  ==================================  ===================  ==================
pin        energy                              condition            charged by timer
=========  ==================================  ===================  ==================
clk        1.345 pJ a rise, 1.345 pJ a fall    none                 yes
ce_in      0.013 pJ a transition               none                 yes
we_in      0.013 pJ a transition               none                 yes
addr_in    0.013 pJ a transition of a bit      none                 no
wd_in      0.013 pJ a transition of a bit      ``we_in`` high or    no
                                               low, the same
rd_out     none
leakage    128.9 uW                                                 yes
=========  ==================================  ===================  ==================

The last column comes from ``scripts/macro_pin_energy.tcl``, which puts one transition a nanosecond on each input of a single macro. The layout tool's timer charges 0.0130 mW for ``ce_in`` and for ``we_in``, as the Liberty gives, and nothing for ``addr_in`` and ``wd_in``, whose energy is declared on the bus group, against 0.104 and 0.832 mW. OpenSTA gave the same table. Sign-off's macro internal power equals ours to the digit, so it charges the pins in the same way.

``scripts/macro_activity.py`` takes the nets of each macro's ``clk``, ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` from the layout's netlist and follows them through the workload's dump over the busy window (10,440 cycles). A rising clock edge counts as a read or a write by the values of ``ce_in`` and ``we_in`` before the edge. The four macros of a bank have the same counts of edges, enables, reads and writes, so the table gives one macro of each bank. Clock energy is the edges at 1.345 pJ a rise and 1.345 pJ a fall over the 9,845 ns of the window.

Busy window of the workload run, per macro (``build/power_groups_a0/groups/macro_activity.txt``):

==============  ===========  ========  ======  ======  ===========  ================
buffer, bank    clock edges  enabled   reads   writes  ce_in low    clock, mW (est.)
==============  ===========  ========  ======  ======  ===========  ================
A, bank 0       10,244       8,964     4,606   4,358   1,280        2.799
A, bank 1       10,244       8,960     4,608   4,352   1,284        2.799
B, bank 0       10,234       8,954     4,352   4,602   1,280        2.796
B, bank 1       10,234       8,960     4,352   4,608   1,274        2.796
all 16 macros   163,824      143,352   71,672  71,680  20,472       44.764
==============  ===========  ========  ======  ======  ===========  ================

The clock energy and the 0.011 mW of the ``ce_in`` and ``we_in`` transitions (8,596 in all) make 44.775 mW, which is the macros' internal power in both analyses.

A buffer holds 2,048 words (8 macros of 256). In a block, each of the six stages reads and writes every word of a buffer once, the fill writes every word once and the scorer reads every word once (Jember-FFA engine specification, sections Memory organization, Stage pipeline and Scorer). That is 14,336 reads and 14,336 writes a block. The window spans five block periods (``FIGURE block_cycles 2088``, and 9,845 ns / (2,088 x 0.943 ns) = 5.0), which need 71,680 of each. The count is 71,672 reads and 71,680 writes. The window runs from the last accepted beat of the first block to that of the sixth. The last fill writes of the first block fall inside it and those of the sixth block just after it, 16 each. The last two segment reads of the fifth block's scoring (8 macro reads) also fall after its end, and with the end moved 4 ns later the reads come to 71,680. Every enabled cycle therefore moves a word that the stages, the fill or the scorer need.

The clock edges are another matter. ``u_cg_sram_a`` and ``u_cg_sram_b`` open the clock of all eight macros of a buffer when any of them is read or written. The fill writes one bank a beat and the scorer reads one bank a cycle, so in the 512 cycles of each the four macros of the other bank are clocked with ``ce_in`` low. That is 2 x 512 x 4 = 4,096 edges a block and 20,480 for five, against 20,472 counted (12.5% of all edges). The stages use both banks in every cycle, and the gates close when a buffer has no access, so no other edge is spent without one. At 2.69 pJ for a rise and a fall these edges cost 55.07 nJ over the window, or 5.59 mW (est.). That is 11.6% of the macros' 48.1 mW, and it is charged in full by sign-off's power as well.

A clock gate for each bank, four for the macros in place of two, each opened by its own bank's enables one cycle ahead as now, would remove these edges and save about 5.6 mW (est.) at the cost of two clock gates and two enable registers. The saving is more than the 2.6 mW that C0's power goal asks of A0's 131.1 mW. Both banks' gates must keep the early clock branch of the macros, which meets their hold requirement by skew. This RTL change is proposed for C0 and was neither made nor simulated.

The permutation register drives the write data of both buffers, so each buffer sees the same write-data transitions (2,282,415 in the window). Of the 4,564,830 at all 16 macros, 2,308,840 reached macros with ``we_in`` low. At the Liberty's 0.013 pJ these would be 3.05 mW (est.), but neither timer charges ``wd_in``, so holding the data of the buffer that is not written would not show in the macro figure. The switching power of those nets lies in the standard cells' groups and was not split out.

Area
----

======================  ========  ======  =======
group                   um2       share   cells
======================  ========  ======  =======
macros                  11,235.8  30.2%   16
clock tree              102.4     0.3%    517
clock gates             1.6       0.0%    6
registers               4,033.9   10.8%   11,067
synthesized logic       3,761.8   10.1%   34,809
repair cells            3,591.8   9.7%    44,681
scan out buffers        0.5       0.0%    5
physical (taps, fill)   14,473.3  38.9%   511,090
======================  ========  ======  =======

The standard cells without taps and fill come to 11,492.01 um2, the same as sign-off's 11,492 um2. With taps and fill the figure is 25,965.3 um2. Shares are of all instance area, macros included.

Repair cells
------------

Counted by ``scripts/repair_cells.py``, which now has a ``--lef`` option that adds an area row. Areas are in um2.

===================  ======  ========  ======  ========
class                place   area      final   area
===================  ======  ========  ======  ========
slew                 5,652   630.7     13,442  1,188.0
wire length          0       0         9       0.9
setup (rebuffer)     23,657  1,611.6   24,459  1,678.2
setup (remap)        3,502   398.9     5,275   603.6
hold                 0       0         1,276   102.6
port buffer          0       0         220     18.6
clock tree           0       0         517     102.4
all                  32,811  2,641.1   45,198  3,694.2
===================  ======  ========  ======  ========

The old record ``repair_cells.rst`` counted 35,897 on an earlier placement (7,918 slew, 23,339 rebuffer, 4,640 remap). A0's placement has 32,811. The power group "repair cells" covers 44,681 cells: the 45,198 above without the 517 clock-tree cells, which have a group of their own.

What a re-implementation could recover
--------------------------------------

Repair cells take 17.1% of the power (14.3 mW, or 40% of the standard cells' power, most of it switching) and 3,592 um2. Of those, 13,442 are slew buffers at final against 5,652 at placement. That makes them the largest group of the standard cells that can be recovered. The clock network (tree, gates and register clock pins) uses 12.0 mW. Of this, 7.4 mW is the register clock pins, which fewer or gated registers would cut. The tree itself is 4.6 mW.

Sign-off's 96.1 mW for the macros holds the specification's 48.0 mW, which stays. The macros' Liberty power is 48.1 mW, of which 5.6 mW (est.) is clock edges at macros that neither read nor write. A clock gate for each bank would remove them.

Not checked
-----------

- The tool takes the activity of the register clock nets from the clock definition rather than from the dump. The clock-pin split assumes that a register's clock-pin internal power does not depend on its data. For the macros' gated clock pins the charged energy does follow the dump's edges (44.764 mW counted, 44.775 mW charged with ``ce_in`` and ``we_in``).
- The macro counts come from a zero-delay run of the netlist, so glitches are not counted, as in sign-off's power.
- The energy of ``addr_in`` and ``wd_in`` (6.40 mW in the window at the Liberty's figures) is charged by neither analysis. The macro figures here and in sign-off leave it out.
- The per-bank clock gate is an estimate from the Liberty's energies. No C0 RTL was written, and its effect on the clock tree and on hold at the macros was not studied.

Failure demos:

- ``make power-groups POWER_BUILD=build/power_study/no_such_build POWER_DIR=build/power_study/groups_missing`` stops with ``power groups: FAIL build/power_study/no_such_build/final.def is missing`` and make's exit code 2.
- Run with a missing SPEF, ``scripts/power_groups.tcl`` stops with ``power groups: FAIL SPEF_FILE build/breakdown_a0/missing.spef cannot be read`` and exit code 1.
- Run on the A0 dump with ``--scope ffa_engine_tb.nothing``, ``scripts/macro_activity.py`` stops with ``macro activity: FAIL the dump has no nets in scope ffa_engine_tb.nothing`` and exit code 1.
- Run without ``WORK_DIR``, ``scripts/macro_pin_energy.tcl`` stops with ``macro pin energy: FAIL WORK_DIR is not set`` and exit code 1.

Commands
--------

The group tables and the macro counts come from the first command, which gave the committed group figures again to the last digit shown. The second is the sign-off run above. The repair cells were counted from ``build/breakdown_a0`` by the loop below.

::

    make power-groups POWER_BUILD=build/ffa_engine POWER_DIR=build/power_groups_a0
    signoff run signoff/ffa_engine.toml --only power -j 2 --out build/power_study/signoff_power
    L=$FLOW_HOME/platforms/asap7/lef
    for f in place final; do python3 scripts/repair_cells.py --def build/ffa_engine/$f.def \
      --lef $L/asap7sc7p5t_28_R_1x_220121a.lef --lef $L/asap7sc7p5t_28_L_1x_220121a.lef \
      --lef $L/asap7sc7p5t_28_SL_1x_220121a.lef --out build/breakdown_a0/repair_$f.txt; done

A0 and C0 side by side
----------------------

The same breakdown of C0 as judged (``build/ffa_engine_c0``, the build of commit bad07aa that passed sign-off), made by ``make power-groups POWER_BUILD=build/ffa_engine_c0 POWER_DIR=build/power_groups_c0 CHECK_THREADS=2`` with the scripts of the commit that adds this section; the groups ``test_port_buffers`` and ``spares`` were added to ``scripts/power_groups.tcl`` for C0's port buffers and spare cells, which failed the first run as instances in no group. Busy window, TT, mW:

======================  ===========  ===========  ==========
group                   A0           C0           difference
======================  ===========  ===========  ==========
macros (est.)           48.10        47.77        -0.33
clock tree buffers      4.61         4.73         +0.12
clock gates (ICG)       0.01         0.02         +0.01
register clock pins     7.37         7.57         +0.20
registers, other        3.36         3.80         +0.44
synthesized logic       5.73         4.50         -1.23
repair cells            14.27        7.90         -6.37
scan out and test-port  0.00         0.00         0
spare cells             0            0.00         0
standard cells          35.35        28.53        -6.82
======================  ===========  ===========  ==========

Area, um2 (cell counts in brackets):

======================  ==================  ==================
group                   A0                  C0
======================  ==================  ==================
clock tree              102.4 (517)         113.6 (363)
clock gates             1.6 (6)             1.9 (6)
registers               4,033.9 (11,067)    4,145.6 (11,067)
synthesized logic       3,761.8 (34,809)    3,829.5 (35,284)
repair cells            3,591.8 (44,681)    2,506.5 (32,867)
scan out buffers        0.5 (5)             1.3 (16)
test-port buffers       0                   1.6 (19)
spare cells             0                   111.1 (1,260)
standard cells          11,492.0            10,711.1
======================  ==================  ==================

Most of the recovery is in the repair cells: 6.4 mW and 1,085 um2, from short scan hops, which also took the switching of the scan wire out of the functional nets (the synthesized logic's switching fell by 1.1 mW), and from routed repair on sign-off's parasitics. The registers grew by 112 um2 and 0.44 mW because repair sized a third of the scan flops up (SDFHx2 and SDFHx4), and the faster clock tree of SLVT buffers and ICGx5 gates costs 0.3 mW more than A0's. Sign-off's power of C0 is 124.08 mW (standard cells 28.3 mW, macros 95.76 mW with the specification's 48 mW), against 131.11 mW for A0. The per-bank clock gate for the macros (5.6 mW, est.) was not made: C0 meets its power goal without an RTL change.

D0 beside C1
------------

D0 as laid out at its RTL freeze (``build/ffa_engine_d0``, commit 634ec59, ``final.def`` sha256 9d15577d...) beside C1 as released (``build/ffa_engine_c1``), made by ``make power-groups POWER_BUILD=build/ffa_engine_d0 POWER_DIR=build/power_groups_d0 CHECK_DESIGN=design_d0.json`` and ``make power-groups POWER_BUILD=build/ffa_engine_c1 POWER_SYNTH=build/ffa_engine_c0/synth/ffa_engine.v POWER_DIR=build/power_groups_c1 CHECK_DESIGN=design_c1.json`` (``CHECK_THREADS=2``), with the scripts of the commit that adds this section. C1's layout is C0's netlist patched in metal, so its groups read C0's synthesized names (``POWER_SYNTH``); the first run of each failed, C1's with 254 instances and D0's with 10 tie cells of the layout's repair in no group, and both pass since. Each busy window spans five block periods of its own workload run: 439 to 9,161 ns for D0 at 833 ps and 495 to 10,340 ns for C1 at 943 ps. TT, mW; the macro figures are **estimates**:

=====================  ========  ========
Group                  C1        D0
=====================  ========  ========
macros (est.)          47.77     53.62
register clock pins    7.57      9.20
repair                 7.90      8.58
synthesized logic      4.50      6.22
registers              3.80      4.92
clock tree             4.73      5.88
clock gates            0.02      0.03
standard cells         28.53     34.83
=====================  ========  ========

Area, um2:

=====================  ========  ========
Group                  C1        D0
=====================  ========  ========
registers              4,145.6   4,388.4
synthesized logic      3,829.5   4,731.8
repair                 2,506.5   2,286.6
clock tree             113.6     130.4
spares                 111.1     111.1
standard cells         10,711.1  11,653.0
=====================  ========  ========

At the same work per block, D0's clock is 13.2% faster, which alone takes C1's standard cells to 32.3 mW. The rest of D0's 34.8 mW is its 701 more registers (clock pins and data, 1.3 mW above C1's scaled to D0's rate) and the prefix carries, whose XOR and AND-OR cells switch more than the full adders they replace (synthesized logic 6.2 mW against 5.1 scaled). Repair takes 220 um2 less than C1's and about the same power, and the clock tree grows by 58 buffers for the new registers.
