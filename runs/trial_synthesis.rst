Trial synthesis
===============

The RTL was synthesized at the slow corner with every register kept under its RTL name, at LANES = 16 (``make synth``) and LANES = 8 (``make synth LANES=8``). A second build keeps the units apart to count them (``make units``); its totals equal the flat builds.

======================  ==============  =============
Unit                    LANES = 16      LANES = 8
======================  ==============  =============
u_score                 25,687          18,524
u_rot                   6,393           3,856
u_norm                  5,045           4,880
top level glue          2,725           2,761
u_perm with u_bfly      2,654           1,873
u_cand                  2,402           2,628
u_ctrl                  1,396           1,275
u_buf_a, u_buf_b        1,377, 1,368    1,413, 1,427
u_cfg, u_in, u_out      863, 812, 537   864, 815, 498
total cells             51,278          40,832
registers               13,638          10,854
======================  ==============  =============

LANES = 16 lands at 51,278 cells, within 3% of the planned 50,000, so 16 lanes stay and the planned size needs no correction. The scorer is half of the engine. Its doubling chain keeps one adder a stage, which costs about 7,500 registers, and was kept because the first placement left only 25 ps of slack on its adders.

At LANES = 8 the bench's workload run gives 4,028 cycles a block (``make -f tools/sim.mk sim-lanes8``), against 2,088 at 16 lanes. That is over the specification's 2,650 cycles, as the plan predicted, so 8 lanes would be a listed miss (design review finding R9).

That figure was measured before the scorer rework. The run was repeated on the frozen RTL of commit d76a8ac with a folder of its own (``make sim-lanes8 SIM_DIR=build/lanes8_study SIM_THREADS=4``, the Verilator compile on 4 jobs). It gave the same 4,028 cycles a block and ended in BENCH PASS. The make call took 1,098 s of wall time, nearly all of it in the compile, and the simulation itself took 0.15 s. The 8-lane figure stays over the specification's 2,650 cycles and remains a listed miss.

Not run: timing of the 8-lane build beyond synthesis.
