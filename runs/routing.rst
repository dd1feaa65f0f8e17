Routing at the specification's utilization
==========================================

The clock tree stage ran on the 47% placement (``make cts``), but global routing overflowed and the route stage stopped there, as it must. Two attempts in the flow missed. The first whole sign-off therefore ran on a 35% outline (the record of the first routed design). A third attempt, in the RTL, cut the scorer's wiring and routed the 47% outline with no router marker (the record of the scorer rework).

Cause
-----

The router's last report names a vertical cut that more nets must cross than it has horizontal tracks::

    [WARNING GRT-1285] 9483 nets must cross the edge of the area from (141.9, 0.0) to (189.8, 169.6) um,
    but at these settings the router counts 7283 tracks across it

A count of the placed nets that cross x = 173.3 um (the cut that the router names after the first attempt) gave 4,978 nets. Of these, 1,892 are repair buffers' nets into ``u_score`` and 2,723 are nets between repair buffers, most of them in the scorer's own chains. The scorer is half of the engine (25,687 of 51,278 cells), and its doubling chain and compare trees spread over the east half of the band. Only M2, M4 and M6 run east and west, and over the two macro rows only M6 is free, so the horizontal capacity of a cut is set by the band's height. A smaller outline lowers that height and raises the demand per track together.

Attempts at 47%
---------------

===========================================================  ===================================  =================
Attempt                                                      Reason                               Overflow (total)
===========================================================  ===================================  =================
stock stage: layer adjustment 0.25 on M2 to M7               the reserve planned for detailed     144,794
                                                             routing
1. layer adjustment 0.05                                     the reserve costs a quarter of the   18,867
                                                             tracks across the cut
2. routability-driven global placement                       spread the scorer's hot spot         144,794 (no change)
3. both together                                             as 1 and 2                           18,867
===========================================================  ===================================  =================

Note that routability-driven placement changed nothing at all: the placer's own congestion estimate stayed under its threshold, so it never inflated a cell. Attempt 3 therefore repeats attempt 1, and is not counted as a different attempt. The different third attempt is the scorer rework below.

Lower outlines
--------------

=============  ====================  ==============================================
Utilization    Layer adjustment      Global route
=============  ====================  ==============================================
0.40           0.25                  overflow 78,392
0.40           0.10                  overflow 628
0.35           0.25                  routed; setup -61.4 ps at SS on the global routes
=============  ====================  ==============================================

At 35% the worst paths on the global routes are the ``m_axis`` outputs, whose registers in ``u_out`` were placed far from the east pins. The route stage's setup floor was lowered from -30 to -80 ps for this build so that detailed routing could go ahead.

Third attempt: less wiring in the scorer
----------------------------------------

The scorer was reworked to two adders and two compare levels a pipeline stage, which removed 2,589 of its 7,542 registers with the same arithmetic and tie rules, and the rotator's buffer and bank selects were copied into eight registers, one for each group of two bins (the record of the scorer rework). At 47% global routing then finished without the overflow stop. Its final table still counts 36,161 edges over the adjusted capacity (the 25% reserve), none over the real track count, and detailed routing ended with no marker.

================================  ===============  ===============
Figure at 47%                     before           after
================================  ===============  ===============
global route total congestion     144,794          36,161, no GRT-0116 stop
global wire length                1,919,034 um     1,512,989 um
detailed route wire length                         1,288,452 um
router markers                    not reached      0
================================  ===============  ===============

Detailed-routing gate of the released A0
----------------------------------------

The route stage goes on to detailed routing only while setup on the global routes is above a floor (-30 ps, or ``ROUTE_SETUP_FLOOR``) and hold above -5 ps, so that a run far from timing stops before its longest step. Release 1.0's ``make signoff`` set the floor to -60 ps for both levels without a reason beside it. The route stage's log of the release run at commit c759e16 (the flow's own timer and extraction) gives these figures for the released A0:

==========================================  ===============  ===============
Step of the route stage                     Setup, slow      Hold, fast
==========================================  ===============  ===============
global routes, before repair                -196.5 ps        -3.7 ps
global routes, after the first repair       -73.0 ps         +9.5 ps
global routes, at the gate                  -23.4 ps         +9.4 ps
detailed routes, extracted                  +23.4 ps         +10.8 ps
detailed routes, after repair               +23.8 ps         +10.9 ps
==========================================  ===============  ===============

The extracted wires read 46.8 ps better than the global routes, where the stage's comment expects about 20 ps. The released A0 passes the gate at either floor, so ``make signoff`` now leaves the floor at the stage's own -30 ps and one value serves every build. The gate decides only whether detailed routing runs, so the released DEF does not change. A fresh clone of commit 691a884 (``make ci``, then ``make gds finish THREADS=4``, route stage 1,062 s) read -23.4 ps at the gate with the floor at -30 ps and wrote a ``final.def`` equal byte for byte to the released one (sha256 66c59cce...).
