Power and area of A0 by group
=============================

A0 as released (``build/ffa_engine``). Power is for the busy window of the workload run (495 to 10,340 ns) at TT, with OpenROAD's extraction of ``final.def`` (``scripts/extract_def.tcl``, which runs/extraction.rst shows gives sign-off's parasitics). The window and its activity come from the idle-power check. Its own busy row is 35.349 mW for the standard cells and 48.098 mW for the macros, 83.45 mW in all. The groups below add up to that figure exactly. Sign-off gives 131.1 mW: its standard cells are 35.0 mW, close to ours, but its macros are 96.1 mW against our 48.1 mW. That gap is not explained here. Macro figures come from the macros' typical-only model and are **estimates** (marked est.).

Method
------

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

===================  =====  ========  ======  ========
class                place  area      final   area
===================  =====  ========  ======  ========
slew                 5,652  630.7     13,442  1,188.0
wire length          0      0         9       0.9
setup (rebuffer)     23,657 1,611.6   24,459  1,678.2
setup (remap)        3,502  398.9     5,275   603.6
hold                 0      0         1,276   102.6
port buffer          0      0         220     18.6
clock tree           0      0         517     102.4
all                  32,811 2,641.1   45,198  3,694.2
===================  =====  ========  ======  ========

The old record ``repair_cells.rst`` counted 35,897 on an earlier placement (7,918 slew, 23,339 rebuffer, 4,640 remap). A0's placement has 32,811. The power group "repair cells" covers 44,681 cells: the 45,198 above without the 517 clock-tree cells, which have a group of their own.

What a re-implementation could recover
--------------------------------------

Repair cells take 17.1% of the power (14.3 mW, or 40% of the standard cells' power, most of it switching) and 3,592 um2. Of those, 13,442 are slew buffers at final against 5,652 at placement. That makes them the largest group that can be recovered. The clock network (tree, gates and register clock pins) uses 12.0 mW. Of this, 7.4 mW is the register clock pins, which fewer or gated registers would cut. The tree itself is 4.6 mW.

Not checked
-----------

- Why sign-off's macro figure (96.1 mW) is twice ours (48.1 mW). The cause was not found.
- Whether the new SPEF matches sign-off's byte for byte. There was no ``build/signoff`` to diff against.
- The tool takes clock-net activity from the clock definition rather than from the dump. The clock-pin split assumes that a register's clock-pin internal power does not depend on its data.
- The ``power-groups`` make target was not added.

Failure demo: run with a missing SPEF, the script stops with ``power groups: FAIL SPEF_FILE build/breakdown_a0/missing.spef cannot be read`` and exit code 1.

Commands
--------

::

    mkdir -p build/breakdown_a0/groups
    VT_TAGS="R L SL" DEF_FILE=build/ffa_engine/final.def SPEF_FILE=build/breakdown_a0/final_openroad.spef \
      openroad -threads 1 -no_splash -exit scripts/extract_def.tcl > build/breakdown_a0/extract.log 2>&1
    make idle-power CHECK_DEF=build/ffa_engine/final.def CHECK_SPEF=build/breakdown_a0/final_openroad.spef \
      CHECK_DIR=build/breakdown_a0 CHECK_THREADS=4
    DEF_FILE=build/ffa_engine/final.def SPEF_FILE=build/breakdown_a0/final_openroad.spef \
      VCD_FILE=build/breakdown_a0/power/workload.vcd RUN_LOG=build/breakdown_a0/power/workload.log \
      REPORT_PREFIX=build/breakdown_a0/groups/window SYNTH_NETLIST=build/ffa_engine/synth/ffa_engine.v \
      VT_TAGS="R L SL" $(run_layout_tool) scripts/power_groups.tcl   # the layout tool, as tools/checks.mk runs it, 4 threads
    L=$FLOW_HOME/platforms/asap7/lef
    for f in place final; do python3 scripts/repair_cells.py --def build/ffa_engine/$f.def \
      --lef $L/asap7sc7p5t_28_R_1x_220121a.lef --lef $L/asap7sc7p5t_28_L_1x_220121a.lef \
      --lef $L/asap7sc7p5t_28_SL_1x_220121a.lef --out build/breakdown_a0/repair_$f.txt; done
