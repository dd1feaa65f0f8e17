Stepping D0: trial syntheses and layouts at 833 ps
==================================================

Each trial synthesizes a source copy with C0's settings at 833 ps (``make synth STEPPING=D0``) and lays it out with C0's methods in C1's outline (``flow/d0.tcl``: C0's settings, every port from C1's routed pins). Figures are the flow's own, at SS with OCV and the specification's uncertainty, from OpenROAD's extraction in the routed stages; power is sign-off's (``signoff run ... --only power``, the workload run at 833 ps), and the cell statistics are ``make cell-stats`` on the trial's routed DEF.

Trial 0: C1's RTL
-----------------

C1's patched RTL, unchanged, in a folder of its own (``make place STEPPING=D0 BUILD_DIR=build/d0_base D0_SOURCE=build/d0_c1check/source D0_UNITS=``, then ``make finish`` with the same variables, at commit 3975633). It measures what the flow gives at 833 ps before any RTL fix.

==========================  ======================  ======================
Figure                      C1 at 943 ps (release)  C1's RTL at 833 ps
==========================  ======================  ======================
synthesized cells, area     --                      52,513, 7,518 um2
starting utilization        46.9%                   47.4%
placed setup (ideal clock)  --                      +11.2 ps
setup after the tree        --                      +20.3 ps
setup, global route         --                      +17.2 ps
setup, routed and repaired  +32.5 ps (sign-off)     +24.0 ps
hold at FF, routed          +5.6 ps (sign-off)      +4.8 ps
router markers, antennas    0, 0                    0, 0
pins over 90 ps             0                       0
standard-cell area          10,711 um2              10,899 um2
SLVT share of cells         13.30%                  19.38%
hold buffers                0.68% of area           0.75% (1,014)
power (workload)            124.08 mW               134.44 mW (macros 101.75)
==========================  ======================  ======================

The flow alone meets 833 ps on C1's RTL in its own timing, because timing-driven placement and repair size and swap the threshold of the adder chains that miss: the share of SLVT cells grows from 13.3% to 19.4% and the repair cells take 2,702 um2. The families of the path count (runs/d0_paths.rst) remain the deepest paths of the design, and D0's RTL fixes them as the plan gives, so that D0's margin rests on its pipeline rather than on sizing at the edge of the cells' range.

Trials 1 and 2: D0's units
--------------------------

Trial 1 took every unit of ``rtl_d0/`` at commit 5a795ee: the stage datapath (Brent-Kung adders, the sum register, the seventh stage cycle), the interfaces and normalizer, and the scorer's rebuilt end-of-row chain (``build/d0_trial1``). Its locked bench passed every run (``make d0-bench``, block_cycles 2,094). Sign-off's crossing check (``signoff run ... --only crossings`` on the trial's routed netlist) failed it::

    fail synchroniser/rst_n: rst_n to u_rst_sync.sync_stage1: stage 1 of 2 (u_rst_sync.sync_stage1) must feed one
    flip-flop of its own clock and nothing else, and feeds u_in.s_axis_tready, u_out.m_axis_tvalid,
    u_rst_sync.internal and 1 more

The port registers took the next cycle's reset at their inputs, as the plan has them, and the next cycle's reset is known only from the synchronizer's first stage. Trial 2 keeps the two-stage synchronizer whole: the four-cycle stretch is a register loaded from the second stage and the history, the internal reset is the OR of the second stage and that register, and tvalid and tready each pass one gate behind their registers, fed by a copy of the inverted reset (``build/d0_trial2``). Its crossing check passes 4 of 4, and its four-state reset check passes.

==========================  ==================  ==================  ==================
Figure                      trial 0 (C1's RTL)  trial 1             trial 2
==========================  ==================  ==================  ==================
synthesized cells, area     52,513, 7,518 um2   62,785, 8,569 um2   62,600, 8,564 um2
starting utilization        47.4%               50.1%               50.0%
placed setup (ideal clock)  +11.2 ps            +15.6 ps            +14.0 ps
setup after the tree        +20.3 ps            +21.1 ps            +20.5 ps
setup, global route         +17.2 ps            +19.1 ps            +16.9 ps
setup, routed and repaired  +24.0 ps            +33.6 ps            +28.5 ps
hold at FF, routed          +4.8 ps             +5.6 ps             +5.8 ps
router markers, antennas    0, 0                0, 0                0, 0
hold buffers                1,014               881                 921
standard-cell area          10,899 um2          not measured        11,558 um2
SLVT share of cells         19.38%              not measured        6.88%
repair cells, area          32,174, 2,702 um2   not measured        27,013, 2,083 um2
power (workload)            134.44 mW           not measured        136.49 mW
crossings                   not run             fail                pass
==========================  ==================  ==================  ==================

The butterfly's prefix carries and the normalizer's carry-save forms replace 2,019 full adders and 1,150 majority cells of synthesis with about 6,300 XOR, AND-OR and NOR cells, which with the 701 new flops is most of the 1,046 um2 grown in synthesis. Repair then takes 619 um2 less, and the share of SLVT cells falls from 19.4% to 6.9%, because no family of the path count is at the edge of the cells' range any more. At placement the scorer binds (+14.0 ps, ``u_score.window`` to ``u_score.width[2].box``), the normalizer's product stage follows at +31.3 ps in trial 1, and the butterfly, which bound at +11.5 ps in trial 0, stands at +86.2 ps.

Scorer trials
-------------

The scorer was tried alone, with C1's copy of every other unit, each variant through the whole flow in a folder of its own. Routed figures are the layout tool's timing of the finished database at SS (OpenROAD's extraction), and the area is ``make cell-stats`` on its routed DEF; families move by about 10 ps between runs of unchanged logic.

==========================  ==========  ===========  ==========  ==========  ==========  ==========
Figure                      C1's RTL    registers    end-of-row  + boxcar    + end-of-   + compare
                                        (the plan)   chain       prefix      row prefix  prefix
==========================  ==========  ===========  ==========  ==========  ==========  ==========
synthesized cells area      7,518 um2   not kept     7,515 um2   8,267 um2   8,261 um2   8,391 um2
registers                   11,063      +1,878 bits  11,022      11,022      11,022      11,022
placed worst in u_score     +11.2 ps    not kept     +12.4 ps    +18.2 ps    +18.3 ps    +23.1 ps
movable area, placed        10,606 um2  11,163 um2   10,616 um2  10,934 um2  10,959 um2  11,285 um2
routed worst in u_score     +25.8 ps    +19.2 ps     +32.0 ps    +28.7 ps    +34.9 ps    +43.6 ps
hold at FF, routed          +4.8 ps     +4.2 ps      +4.9 ps     +5.1 ps     +5.2 ps     +5.7 ps
standard-cell area, routed  10,899 um2  not kept     10,893 um2  11,258 um2  11,201 um2  11,276 um2
SLVT share of cells         19.38%      not kept     18.26%      18.98%      10.14%      8.37%
==========================  ==========  ===========  ==========  ==========  ==========  ==========

The plan's registers (one addition a stage, the width-2, width-8 and width-32 sums registered) timed worse after routing than C1's two additions a stage, and took 558 um2 more after placement: synthesis trades every picosecond of spare time for area, so each sum of one addition became a ripple of full adders that just met the clock, and placement lost a little on it. Prefix carries written in the RTL hold their margin only with their nets kept, since synthesis otherwise folds them back into ripples. The variant in the last column (``ffa_prefix_adder`` in every boxcar sum, in the three end-of-row sums and in each compare of the peak tree) is D0's: the scorer's worst routed path gains 17.8 ps over C1's RTL, with no register added, for 377 um2 of routed area, and the repair's SLVT share falls from 19.4% to 8.4%. This is the plan's first recovery, a faster carry in place of scorer register stages, taken here for timing rather than area.
