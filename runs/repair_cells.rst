Repair cells at placement
=========================

The placement of the RTL freeze (commit aab88f2, flow of ea83ade, ``make place``) holds 88,342 cells, of which 35,897 were added by the placement stage's repair. ``scripts/repair_cells.py`` counts them from the placed DEF by the reason that the repair wrote into each cell's name, and gives each to the unit of the nearest named register or macro that it drives. The repair names no cell for capacitance, fanout or wire length in this run: repair_design reported 6,622 slew violations and inserted 10,246 buffers in 7,367 nets for them, and setup repair then removed 5,548 of its buffers and inserted 7,222 of its own.

=============  ======  ===================  =====================  ======
Unit           Slew    Setup (rebuffer)     Setup (rebuilt logic)  All
=============  ======  ===================  =====================  ======
u_score         4,463               10,523                  3,918  18,904
u_rot             918                2,402                    161   3,481
u_norm            288                2,809                     32   3,129
u_perm            318                2,051                     23   2,392
u_buf_a           454                1,803                     23   2,280
u_buf_b           706                1,296                     16   2,018
u_cand            192                  857                    352   1,401
other units       463                1,598                    115   2,176
ports              55                  319                      0     374
all             7,918               23,339                  4,640  35,897
=============  ======  ===================  =====================  ======

Two thirds of the added cells come from setup repair, and half of all come from the scorer. The setup buffers are mostly small inverters and buffers (7,923 INVx1, 4,015 INVx2, 2,672 BUFx3, 2,507 BUFx2) that split the fanout of the scorer's running sums and compare results, so that the critical sink sees a light load. The synthesized netlist is mapped at the smallest drives (43,409 of its 50,210 cells are x1 cells), and the layout then resized 55,362 cells, 20,601 of them upward.

Judgement, from these counts and not from a trial: stronger drives from synthesis could replace part of the 7,918 slew buffers, which sit on single long nets, but not the fanout splitting, which a larger driver does not remove because the critical sink still sees the whole load. Sizing before buffering is already the repair's order (575 resized cells against 10,246 buffers in repair_design shows that resizing alone did not meet the 120 ps limit on these nets). No synthesis trial with larger drives was run, so the saving is not measured.
