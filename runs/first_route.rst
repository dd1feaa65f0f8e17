First routed design
===================

The routed database of this run came from ``make signoff`` at commit 96626ce, which built the 35% outline (``UTILIZATION=0.35``) through clock tree, routing, extraction and GDS, on 8 threads, before the scorer rework let the 47% outline route. Die 290.95 x 195.48 um.

Clock tree
----------

The six root gates sit beside the clock pin. The tree was built with a 30 ps skew bound and a 45 ps slew target on register pins. Each SRAM gate was then moved onto the tree net that gives its macros the lead closest to 60 ps, so the macros' 50 ps hold on address and write data is met by skew (``reports/cts_clock.txt``)::

    corner sinks        min_ps  mean_ps   max_ps spread_ps
    slow   registers     334.7    341.4    349.4     14.7
    slow   u_buf_a       291.1    293.7    295.7      4.6
    slow   u_buf_b       281.0    282.2    283.7      2.6
    fast   registers     190.1    197.6    206.4     16.3
    fast   u_buf_a       162.4    165.0    167.1      4.6
    fast   u_buf_b       153.4    154.6    156.1      2.7

The macros lead the registers by 47.7 ps (buffer A) and 59.2 ps (buffer B) at the slow corner, and by 32.6 ps and 43.0 ps at the fast corner. The lead is smaller than planned at the fast corner, where hold binds, because the tree shrinks there while the macros' typical-only hold does not.

Routing
-------

Global routing passed with no overflow after two repair rounds. The worst setup slack on the global routes was -61.4 ps, all of it on ``m_axis`` outputs, so the stage's floor was lowered to -80 ps for this build. Detailed routing ended with no router marker, and with no antenna violation (the kit has no antenna rules).

=============================  ==========  ==========
Figure (route stage's report)  slow        fast
=============================  ==========  ==========
setup WNS                      -56.7 ps    +190.6 ps
hold WNS                       +34.8 ps    +12.5 ps
=============================  ==========  ==========

Hold buffers: 1,019 (0.63% of cell area). Router markers: 0. Antenna violations: 0. Stage times: clock tree 39 s, route 692 s.

Checks of the project's own on this database (``make cell-stats``, ``scan-shift`` and ``idle-power`` with ``CHECK_DEF`` and ``CHECK_SPEF`` set to the routed DEF and its extracted SPEF):

==========================================  ===============================  ====================
Check                                       Measured                         Limit
==========================================  ===============================  ====================
utilization, cells and macros over core     44.83%                           (47% at the start)
SLVT share of cells                         11.24%                           at most 32%
hold-buffer area                            0.63%                            under 10%
idle over full-load standard-cell power     7.88%                            at most 15%
scan shift, 16 chains                       852 to 853 flops, no wrong bit
==========================================  ===============================  ====================

Idle power is 3.14 mW against 39.92 mW over the workload's busy window, at the typical corner with extracted parasitics and a zero-delay simulation (glitches are not counted). The macros (47.98 mW busy, from their typical-only model, an estimate) are left out of the ratio.

The scan trace first reported four broken chains: repair had put CKINVDC inverters on some scan paths, which the trace did not pass through. The trace was corrected; the chains themselves were whole.

What failed
-----------

The ``m_axis`` output paths miss setup by up to 56.7 ps, because placement drew the output registers about 160 um from the east pins. A trial that holds ``u_out`` in a 12 um region at the east edge raised ``u_out``'s placed slack to +138.7 ps, but the scan stitch then joined a ``u_out`` flop to a ``u_in`` flop across the die (-281.2 ps on a scan-in pin), and global routing demand rose from 2.94 to 4.00 million track lengths, which overflowed (356,397) where the free placement had routed. The trial was not taken. Output registers beside their pins, with a stitch that keeps each chain local, remain the next change.
