Scorer rework and select copies
===============================

Cause. At the specification's 47% starting utilization global routing overflowed, and most of the nets across the router's worst cut belonged to the scorer and to the repair buffers on its nets (the record of routing at the specification's utilization). The scorer's doubling chain used one adder and one compare level a stage, so every width sum was registered and fanned out again across the band.

Change. The doubling chain now takes two adders a stage, and each compare tree two levels a stage. Widths 1, 3 and 5 are no longer registered, and a few delay registers line the six widths up so that the row's results still enter the shared S/N pipeline one a cycle. The arithmetic and every tie rule are unchanged, and the scorer is two cycles shorter. After this change the worst paths on the global routes ran from ``u_ctrl.sel_buffer`` into ``u_rot.bottom_*`` (-41.8 ps): one select register drove about a thousand mux inputs across the band. The buffer and bank selects are now eight register copies in ``u_ctrl``, one for each group of two bins in the rotator.

=====================================  ============  ============
Figure                                 before        after
=====================================  ============  ============
synthesized cells                      51,278        50,210
registers                              13,638        11,063
``u_score`` registers                  7,542         4,953 (before the select copies)
placed setup slack at SS               +25.0 ps      +42.7 ps
setup on the global routes, 47%        overflow      -41.8 ps (scorer change), then routed
=====================================  ============  ============

Tests. All ten bench runs pass, and the LANES = 8 workload passes. Two deliberately broken copies of the new scorer (a tie compare turned from ``>`` into ``>=``, and width 3 one cycle late) failed 2 and 10 of the runs. The sign-off function checks (design, bench, coverage, mutants) passed on the changed RTL. The mutant run left four survivors, two of them new in the scorer (``take_best`` bit 8 stuck at 0, and ``tag_last[3]`` inverted in ``step_row``). They are not yet answered, and are listed in the record of the mutant runs.

Not run: an equivalence proof between the old and new scorer, whose latencies differ. The bench compares both with the same reference model.
