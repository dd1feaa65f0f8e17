Stepping D0: layout
===================

D0 is laid out anew from its own synthesis in ``build/ffa_engine_d0`` (``make finish gds picture STEPPING=D0 THREADS=4``, RTL of commit 634ec59), with C0's methods and floorplan: the macro rows and channels, the grid, taps and the 60 spare clusters, column-by-column scan stitching into 16 chains, a tree of SLVT buffers above LVT leaves, OpenROAD's extraction in the routed stages and routed repair aimed 5% under the 90 ps data transition. Every port stands at the layer, place and size of C1's routed DEF (``flow/d0_pins.tsv``), and no pin placer runs. No setting of C0's was changed for D0: the reports below called for none.

Stages
------

The flow's own timing at SS with OCV and 28 ps uncertainty, and hold at FF with 10 ps (``reports/*_setup.txt``, ``*_hold.txt``, ``final_summary.txt``):

================================  ==========  ==========  ===============================================
Stage                             setup (ps)  hold (ps)   note
================================  ==========  ==========  ===============================================
synthesis (its estimate)          -6          --          the estimate charges the clock tree against the
                                                          output ports; ``u_rst_sync.started`` to
                                                          ``m_axis_tvalid``
placement, ideal clock            +19.5       --          u_score (``width[2].box`` to ``width[4].box``)
clock tree                        +30.3       +5.5        442 hold buffers
global route                      +20.7       +6.2        overflow 5 tracks on 5 gcell edges at the end,
                                                          none short of tracks
detailed route                    +42.7       +5.4        539 hold buffers on the global routes in all
routed repair, finish             +42.7       +5.4        0 pins over 90 ps, 0 router markers,
                                                          0 antenna violations, 982 hold buffers
================================  ==========  ==========  ===============================================

The synthesized netlist has 65,104 cells and 8,756 um2 of standard cells, so D0 starts at 50.5% of C1's core (the outline that 47% set for A0). The design was judged at placement and global route before detailed routing ran. Setup at placement by unit: u_score +19.5 ps, u_norm +34.5, u_ctrl +36.3, u_out +45.3, u_rot +63.4, u_perm +77.8; the butterfly, which bound C1's RTL at 833 ps, is no longer near the critical paths.

Clock tree
----------

Insertion delay at the tree stage (placement-estimated wires, ``reports/cts_clock.txt``):

=======  =============  ===========  ===========  ===========
Corner   sinks          min (ps)     mean (ps)    max (ps)
=======  =============  ===========  ===========  ===========
SS       registers      227.6        235.1        246.5
SS       buffer A       205.9        210.4        213.9
SS       buffer B       172.7        173.5        174.0
FF       registers      139.1        147.6        161.6
FF       buffer A       129.6        134.1        137.6
FF       buffer B       106.1        106.9        107.4
=======  =============  ===========  ===========  ===========

At FF buffer B's macros lead the registers' mean by 40.7 ps and buffer A's by 13.5 ps, short of the macros' 50 ps hold plus 10 ps of uncertainty, as in C0 (13.0 ps for buffer A). Hold into the macros is met by hold buffers. The routed tree's transitions stay under 47.1 ps at SS and 41.9 ps at FF.

Repeatability
-------------

The same build in another folder at the same thread count (``make finish STEPPING=D0 BUILD_DIR=build/d0_repeat THREADS=4``) gave the same ``final.def`` byte for byte (sha256 9d15577d...).
