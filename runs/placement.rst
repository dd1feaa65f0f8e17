First placement
===============

The 16-lane netlist was taken through floorplan, scan swap, global placement, scan stitching, repair and detailed placement (``make place``, 4 threads, under a minute in all).

Floorplan. The core is 247.32 x 165.24 um (1.50 : 1) at 46.9% starting utilization, counted as synthesized cells plus the 16 macros over the core. Buffer A is a row of eight macros along the north edge and buffer B along the south, each in four facing pairs with 18.36 um channels. ``make check`` passed all 75 of its checks, and its fault run failed on each of six damaged copies.

Cause and fix. With a target density of 0.62 the cells clumped in the middle of the band and the channels between the facing macros stayed empty, which lengthened the read-data paths (+26.4 ps on an earlier draft of the RTL). A uniform density spreads the cells into the channels and over the band. It leaves 97.7% of cells with at least 0.4 um of free row within 2 um, which the B0 ECO needs for its buffers. Placement without timing-driven mode gave +12.9 ps and about 3,000 more cells, so it stays timing driven.

================================  ===============  ===============
Figure                            density 0.62     uniform
================================  ===============  ===============
worst setup slack (earlier RTL)   +26.4 ps         +15.1 ps
worst setup slack (final RTL)                      +25.0 ps
================================  ===============  ===============

Note that the uniform figure on the earlier RTL is lower. The uniform density was kept for the whitespace that the ECO needs, and the final RTL met with margin.

Worst setup slack by unit after placement (``reports/place_units.txt``)::

    u_score    +25.0   window -> width[1].box, a 16-bit adder chain
    u_perm     +45.2   u_rot.bottom_odd -> butterfly -> u_perm.wr_data
    u_norm     +61.6   ld_data -> quad_sum
    u_cand    +109.8
    u_ctrl    +113.5
    u_rot     +125.1   u_buf_a.rd_data -> u_rot
    u_out     +126.3   m_axis_tready -> m_axis_tdata

About 37,700 of the 88,154 placed cells are buffers that repair added for the 120 ps transition limit. The early sign-off (``make early``) passed every group that it runs (lock, sdc, constrained, exceptions, taps).

Unchecked at this stage: hold, the clock tree, routing, and IR drop with the specification's 3 mW for each macro.
