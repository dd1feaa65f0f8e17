Clock transition
================

The whole sign-off run on the first routed 47% design (commit d31769a) failed ``clocks`` with 7 of 11,067 clock pins over the 60 ps clock transition at TT, the worst at u_buf_a.u_sram_7.enable_q/CLK (92.7 ps).

Diagnosis
---------

The design was rebuilt from the same commits, and the leaf nets of the tree were listed with the cells they drive and the box round them (a short script on the tree's database, not committed). The leaf that clocks u_buf_a.u_sram_7.enable_q, clknet_leaf_58, drove 16 registers of macros 6 and 7 of buffer A, from x = 152.6 to 200.7 um at the top of the die. Macro 6 faces macro 2 across one channel and macro 7 faces macro 3 across the next, so the leaf spanned two channels 52 um apart and its wire ran over macro 6. Three other leaves of buffer A spanned two channels in the same way (clknet_leaf_55, 91.6 to 143.4 um). The tree builder fills a sink cluster up to its largest diameter, and the default let a cluster reach across a macro.

Fix
---

The tree builder's clusters are bounded by the channel: ``-sink_clustering_max_diameter 30`` in ``flow/cts.tcl``. A trial at 40 um still joined the port registers of two channels into one leaf (52.9 to 92.4 um); at 30 um every leaf of a port register stays within 15 um. A few nets higher in the tree, which the builder sizes for the slew at the register pins only, came out near the limit after routing, so after the tree is built, and again in the repair rounds on extracted wires, a clock net whose pins see over 50 ps (55 ps after routing) at the slow corner gets the next larger buffer of the tree's own kind (``strengthen_clock_drivers`` in ``flow/stage.tcl``). The soft blockages over the channels (``runs/data_transition.rst``) also took most of the band's registers out of the channels, which the upper levels of the tree had crossed.

Results
-------

Figures of the flow are from ``make gds finish`` at commit 48262f2, whose build is the one that the whole sign-off run at fe655cd judged (``runs/signoff.rst``); the transitions are the largest at any clock pin of the extracted design. The TT figure, skew and latency are sign-off's.

=========================================  ==============================  ==============================
Figure                                     Before (d31769a)                After (48262f2)
=========================================  ==============================  ==============================
worst clock-pin transition, SS (flow)      not reported                    55.0 ps
worst clock-pin transition, TT (sign-off)  92.7 ps, 7 pins over 60 ps      35.7 ps, none over 60 ps    
worst clock-pin transition, FF (flow)      not reported                    50.4 ps
register insertion delay, SS / FF (tree)   327.6 / 188.8 ps (mean)         302.2 / 174.1 ps (mean)
register arrival spread, SS / FF (tree)    9.7 / 13.6 ps                   15.2 / 15.4 ps
sign-off clock skew / latency at SS         62 ps / not recorded            30.0 ps / 304.3 ps
buffer A macros' lead, SS / FF             49.2 / 29.7 ps                  12.6 / 9.3 ps
buffer B macros' lead, SS / FF             51.3 / 33.6 ps                  61.7 / 42.1 ps
clock buffers made larger                  none                            4 after the tree, 12 in the repair rounds
=========================================  ==============================  ==============================

The insertion delay, spread and lead come from the tree stage's table (``reports/cts_clock.txt``), on placement-estimated wires. The lead is the mean register arrival less the mean arrival at the buffer's macros. Buffer A's gate now hangs on a tree net that gives its macros a lead of only 12.6 ps at SS, short of the 60 ps that the hang step aims at: no ungated net within its 25 um reach gave more. Hold into the macros still passes at every corner (hold +10.9 ps at FF in the flow), with hold buffers on the macro inputs. The B0 stepping freezes this tree.
