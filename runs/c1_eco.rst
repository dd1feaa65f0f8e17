Stepping C1: the metal-only patch
=================================

C1 changes C0's routed design in metal only, on C0's spare cells, so that a row is offered to the candidate list only when its S/N is greater than the threshold and the ID register reads 0x46464102 (engine interface manual, sections Scoring and Registers). The RTL change is the patch ``eco/c1_rtl.patch`` on a copy of the RTL (``make c1-source``); the layout change is ``eco/c1_patch.txt``, made by ``make c1`` from C0's routed build into ``build/ffa_engine_c1``. Figures below are from the build of commit b549c56, and from C1's whole sign-off run at that commit where a row says so (runs/signoff.rst, Stepping C1).

Registers to change
-------------------

C1's RTL was synthesized with C0's settings (``make synth STEPPING=C1``) and compared with C0's routed netlist, scan held off, by a sweep of the equivalence tool that lists the points left (``make c1-diff-synth``)::

    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 9 compare points seem to differ and 0 are not decided
    points: PASS exactly the 9 listed registers differ, and no other point is left

The nine are those of ``eco/c1_registers.txt``: ``u_score.off_valid`` and bits 0 and 1 of the four entries of ``u_cfg.fifo_entry``, which an ID read writes.

The cones in C0's netlist
-------------------------

Offer-valid. C0 maps ``choice_done && S/N >= threshold`` into one ``AO32x1`` (``_075960_``) that takes the offer enable (``_033268_``, the AND of ``choice_done`` and the reset) on two pins, over a tree of six ``OA332x1``, seven ``AO32x1``, an ``OA22x2`` and an ``OA331x1``. The tree reads each score bit at its true value from the score flop's shared inverter (or a buffer of it), and each threshold bit inverted, mostly through a pair of inverters of its own; the sign bits the other way round. There is no net that carries the compare alone, so the compare cannot be inverted with one spare inverter. The patch therefore:

- exchanges the operands bit by bit. For bits 1 to 4, 6 to 9, 11, 12 and 14 the threshold bit's second inverter, which serves only the compare, takes its input from the score bit's net, and the compare's score pins move to that inverter's old input net, the threshold bit at its true value. Bit 15 does the same with the score's sign inverter. For bits 0, 5 and 13 the compare reads the threshold bit at the flop's output itself, so the score bit in that polarity comes from a spare ``INVx2`` on the score's buffered net; for bit 10 neither bit has the other polarity on a buffered net, and two spare inverters give them. No flop output takes a new load.
- inverts the result under the enable. The exchanged tree gives ``enable and (threshold >= S/N)`` at ``_034550_``; a spare ``NOR2x1`` of that and the enable's inverse (a spare ``INVx2`` on the enable's buffered copy ``net15731``) gives ``enable and not (threshold >= S/N)``, which is ``enable and S/N > threshold``, at the register's data pin.

Reply bits 0 and 1. The reply value's bit 0 leaves ``_089357_`` through the buffer ``rebuffer33959`` to the four entries, and bit 1 leaves ``_089331_`` inverted through ``rebuffer17425``. ``net16760`` is low exactly on an ID read (a signature over 4,096 random states of the configuration beat found it, and the equivalence proofs below confirm it). A spare ``NAND2x1`` and ``INVx2`` between each buffer and its loads clear bit 0 (``value0 and not ID``) and set bit 1 (``not value1 and not ID``, inverted) on an ID read.

Spares
------

Each spare is the nearest free one of its type to the centre of the logic cells that it joins, the spares taken in the order of the patch file (``reports/splice.txt``):

==========================  ===============  ==========  ====================================
Spare                       Type             Distance    Serves
==========================  ===============  ==========  ====================================
``spare_5_1_invx2_2``       INVx2            11.3 um     the offer enable inverted
``spare_5_1_nor2x1_1``      NOR2x1           13.6 um     offer-valid's data
``spare_5_1_invx2_3``       INVx2            4.4 um      score bit 0 inverted
``spare_5_1_invx2_1``       INVx2            2.8 um      score bit 5 inverted
``spare_5_1_invx2_0``       INVx2            0.6 um      score bit 13 inverted
``spare_4_1_invx2_1``       INVx2            16.2 um     threshold bit 10
``spare_5_0_invx2_1``       INVx2            16.7 um     score bit 10 inverted
``spare_4_1_nand2x1_3``     NAND2x1          7.8 um      reply bit 0
``spare_4_1_invx2_3``       INVx2            5.0 um      reply bit 0
``spare_4_1_nand2x1_2``     NAND2x1          10.1 um     reply bit 1
``spare_4_1_invx2_2``       INVx2            0.3 um      reply bit 1
==========================  ===============  ==========  ====================================

Left: 232 of 240 ``INVx2``, 238 of 240 ``NAND2x1``, 239 of 240 ``NOR2x1``, and every ``BUFx2`` and ``AOI22x1``.

An earlier choice by the centre of all joined cells, spares included, had put the reply's ``NAND2x1`` at ``spare_4_1_nand2x1_1``; the router left an end-of-line spacing fault on M2 between that cell's B and Y pins, which it could not clear. The rule above, which counts logic cells only, chooses other cells, and their routes are clean.

Routing with masks held
-----------------------

B0's way of rerouting a changed net, with its whole wire destroyed, moves neighbours and clock trunks, so C1 is routed in a scratch design instead (``flow/c1_route.tcl``, ``scripts/c1_splice.py``):

1. ``prepare`` reads C0's DEF and the patch, and cuts from each patch net the branches that led to pins leaving it: the net's metal is merged layer by layer, and a piece that holds no remaining pin and joins at most one other piece goes, until none is left. What such a branch held from V4 up stays as a stub of its net, since those masks are held, with a pad of M4's least area under each V4 cut on the side clear of other nets.
2. In the scratch design every wire becomes special wiring. Nets that only lose pins are held whole; a net that gains a pin is cut off from its old pins and given a tap, a pin of its own on its wire within 15 um of the new pin, so that only the new branch is routed. V4 to V8 are blocked around the patch but at the cuts already there, so that no new wire reaches the held layers. The router works on M2 to M4.
3. ``splice`` puts each patch net's C0 wire less the cut branches, its stubs and its new branch into a copy of C0's DEF, with the wire on M1 to M4 split at every join so that each join is at a point that both sides share, and each piece written once. It fails when any net outside the patch or any other section differs, when a patch net's shapes from V4 up differ from C0's, or when a new branch reaches them.

From the build::

    prepare: 350 statements cut from 39 patch nets, 50 kept as stubs; 52 pins tap their nets' wire, the farthest 14.0 um from it; cuts V4 to V8 kept out over 66.8 x 55.1 um but for 13888 cuts there
    patch nets 55: 11 new, 44 changed, 12 with a stub on held layers; nets outside the patch changed 0
    layers changed: M1 M2 M3 M4 V1 V2 V3
    splice: PASS

The masks that change are M1 to M4 and V1 to V3. Sign-off's frozen check holds C0's base layers, clock tree, ports, pins, pin order, outline and M5 to M9 with V4 to V8 (16 of 16); its ``nets_rerouted`` is 55, the patch's 55 nets (11 new, 44 that change pins), with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0. The stage repeats byte for byte at four threads: before the last change to the splice, the build and a second run of the same three steps into another folder both gave ``final.def`` with sha256 ``6f06e92f...``; the build of this record gave ``b319ceb5...``, and the fresh clone's build of the release is compared with it in the README.

The router's own check of the whole layout (``detailed_route -check_only``, in ``reports/final_drc.rpt``) lists 68 dead ends, the ends of the stubs, and nothing else; sign-off's routing check, which traces opens and shorts, passes. Early versions of the stage were judged this way on the scratch design before any timing:

- A first route that kept the patch nets' wires as regular wire tapped held wires with new V4 cuts on five nets and moved M5 wires. Blocking V4 alone let the router move a patch net's cut and give its place to another net, so the patch nets' own wires were made special too, with taps.
- Stubs kept as C0 drew them on M4 broke an end-of-line rule once their V3 cuts were gone, so a stub keeps only a pad of least area on M4.
- A tap of one short piece of wire, nearest the pin, forced an end-of-line fault next to another net; taps now cover the net's wire within 15 um.
- The first whole sign-off run of C1 failed its parasitics check: three patch nets had partial parasitics, because a new branch landing inside a wire shares no point with it, and the router's own copies of the joined wire made loops that the extraction's wire ordering broke. The splice now splits wire at joins and writes each piece once; every net of OpenROAD's extraction then joins all its pins, and the router's check lost its 100 overlaps and 7 joins.

.. image:: ffa_engine_c1_patch.png

The picture (``reports/patch.png`` of the build) shows the patch nets' wires over the cells around the compare and the reply logic, 40 x 28 um, every other net's wire left out.

Timing
------

C1's routed design, extracted as C0's routed stages extract it (OpenROAD, equal to sign-off's parasitics), under C0's constraints (``reports/final_summary.txt``, ``reports/patch_paths.txt``):

========================================  ============  ============
Figure                                    C0            C1
========================================  ============  ============
setup at SS, worst                        +32.4 ps      +32.4 ps
hold at FF, worst (10 ps uncertainty)     +5.6 ps       +5.6 ps
setup at SS through the patch                           +123.4 ps
hold at FF through the patch                            +84.0 ps
worst transition on the patch's nets                    61.3 ps (``spare_4_1_nand2x1_2/B``)
pins over 90 ps                           0             0
========================================  ============  ============

The worst path through the patch at SS runs from ``u_score.choice_score[1]`` through the threshold chain's inverter ``rebuffer12129``, which now takes the score bit, the compare tree and the spare ``NOR2x1`` to ``u_score.off_valid``; at FF the worst is the same endpoint. The reply bits' paths keep 182 ps or more at SS and 96 ps or more at FF.

The five worst setup paths at SS and hold paths at FF of C1, from ``scripts/worst_paths.tcl`` in OpenSTA on C1's hand-off netlist with sign-off's SPEF of each corner (``VT_TAGS="R L SL" CORNER=SS HANDOFF_DIR=build/handoff/C1 sta -no_splash -exit scripts/worst_paths.tcl``, then ``CORNER=FF``), are C0's (runs/signoff.rst, Worst paths of C0), path for path, with the same slack to 0.01 ps:

====  =============================================  ===============================================  ========  ========
Rank  Setup at SS, from                              to                                               C0        C1
====  =============================================  ===============================================  ========  ========
1     ``u_rot.top[176]``                             ``u_perm.wr_data[447]``                          +32.48    +32.48
2     ``u_score.window[17]``                         ``u_score.width[2].box[34]``                     +33.16    +33.16
3     ``u_score.width[2].box[630]``                  ``u_score.width[4].box[478]``                    +33.86    +33.86
4     ``u_score.width[4].box[20]``                   ``u_score.width[5].u_peak.level[1].value[5]``    +34.90    +34.90
5     ``u_rot.top[176]``                             ``u_perm.wr_data[191]``                          +35.24    +35.24
====  =============================================  ===============================================  ========  ========

====  =============================================  ===============================================  ========  ========
Rank  Hold at FF, from                               to (scan input)                                  C0        C1
====  =============================================  ===============================================  ========  ========
1     ``u_rot.top[192]``                             ``u_rot.bottom_even[192]``                       +5.61     +5.61
2     ``u_score.width[2].box[289]``                  ``u_score.width[2].u_peak.level[2].value[52]``   +5.87     +5.87
3     ``u_score.partial[96]``                        ``u_score.half[6]``                              +6.06     +6.06
4     ``u_score.width[2].box[378]``                  ``u_score.width[2].u_peak.level[2].value[40]``   +6.14     +6.14
5     ``u_score.window[641]``                        ``u_score.window[386]``                          +6.22     +6.22
====  =============================================  ===============================================  ========  ========

Equivalence
-----------

``make c1-equiv-c0`` compares C1's routed netlist with C0's, scan held off: the sweep names exactly the nine registers and leaves no other point, and a second proof, with those nine registers' data pins driven from free inputs in both netlists, finds the rest equal::

    points: PASS exactly the 9 listed registers differ, and no other point is left
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0, scan_mode=0

``make c1-equiv-c0-fault`` ties one more register's data pin low in a copy of C1's netlist, and the sweep names it (``points: FAIL u_out.m_axis_tdata[37]$_DFFE_PP_ differs, which is not listed``). Sign-off's own equivalence checks prove C1's routed netlist equal to C1's synthesized netlist and to C1's RTL.
