Stepping C0: first trials
=========================

Stepping C0 lays the released engine out again on A0's footprint (``make place STEPPING=C0``, build folder ``build/ffa_engine_c0``). Its settings (``flow/c0.tcl``) are read over A0's, and its constraints are A0's with the reliability review's patches, as B0's are (10 ps hold uncertainty, 90 ps data transition). A0's settings read nothing new unless ``STEPPING=C0`` is given. The rebuild of A0 byte for byte after the hook was added to ``flow/settings.tcl`` has not been run yet.

Wire estimate against sign-off's extraction
-------------------------------------------

``scripts/wire_estimate.tcl`` reads A0's routed ``final.def`` (sha256 66c59cce...) in OpenROAD, estimates every 25th signal net from its placement with the platform's wire RC, and reads the same nets' wire capacitance from the SPEF that OpenROAD's extraction writes of that DEF with the finish stage's commands (``scripts/extract_def.tcl``, which reproduces sign-off's parasitics, see the extraction record). ``scripts/wire_ratio.py`` sums the result::

  DEF_FILE=build/ffa_engine/final.def SPEF_FILE=build/c0_study/a0_openrcx.spef \
    REPORT_FILE=build/c0_study/wire_platform.txt VT_TAGS="R L SL" \
    openroad -threads 4 -no_splash -exit scripts/wire_estimate.tcl
  python3 scripts/wire_ratio.py build/c0_study/wire_platform.txt

  nets 3796, kept 3598 with 0.05 fF or more estimated
  median extracted / estimated 1.083
  quartiles 0.846 1.369
  sum extracted / estimated 1.436
  estimate 0.05 to 0.5 fF: 1677 nets, median 0.916
  estimate 0.5 to 2 fF: 716 nets, median 1.161
  estimate 2 to 5 fF: 778 nets, median 1.380
  estimate 5 to 1e+09 fF: 427 nets, median 1.357

Placement's estimate is light, not heavy: the routed wires carry 8% more capacitance than estimated on the median net and 36 to 38% more on nets estimated above 2 fF, where the router detours and the wires climb through vias. The excess that repair fixed without need lies in the routed stages' extraction (the extraction record), not in placement's estimate. A placement calibrated to sign-off therefore sees more load than A0's did, and by itself adds repair cells.

Trial 1: calibrated estimates, one input at a time, 90 ps
---------------------------------------------------------

``flow/c0.tcl`` of this commit: the per-layer capacitance of sign-off's extraction of A0 (the extraction record, Size by layer) for the global-route estimates, placement's signal wire scaled by the median 1.083, the timer taking a gate's inputs one at a time, and the 90 ps data transition. Synthesis as A0's. ``make place STEPPING=C0 THREADS=8`` (synthesis 38 s, floorplan 3 s, placement 26 s), counted by ``scripts/repair_cells.py`` on each placed DEF:

=================================  ===========  ===============
placed design                      A0           C0 trial 1
=================================  ===========  ===============
repair cells, slew                 5,652        9,811
repair cells, setup (rebuffer)     23,657       31,070
repair cells, setup (rebuilt)      3,502        3,106
repair cells, all                  32,811       43,987
cells resized                      35,396       68,393
worst setup slack, SS, estimated   +27.9 ps     +35.6 ps
design area (placement's report)   21,951 um2   22,940 um2
=================================  ===========  ===============

The trial misses the direction of the goal: 11,176 more repair cells and 989 um2 more area. The 90 ps limit alone accounts for part of the slew buffers (9,811 against 5,652), and the heavier estimate for the rest. The setup buffers grew too, although slack ends 7.7 ps better, since repair works down to its margin on every path. The trial tells that C0's recovery must come from synthesis (drive strengths and adder structure, so that setup repair has less to split) and from repair margins set from the correlation, not from the estimates. These have not been tried. Clock tree, routing, extraction by OpenROAD in the routed stages, port buffers and spare cells of C0 have not been built.

Attempt 2: short scan hops, given-back slack, extraction as sign-off's
-----------------------------------------------------------------------

Cause. Traced from each repair cell back to the cell that drives its tree (the placed design of trial 1 with port buffers and spares, 44,449 repair cells), 28,929 repair cells sat on 15,828 nets of one to four loads, and 20,180 of all of them behind scan flops (``SDFHx1``, whose QN reaches 90 ps at SS with about 5.5 fF). The functional net of a scan flop also carries the scan input of the next flop in its chain, and those hops were long: 39 um on average, 433 mm in all, 44% of the design's wire. The chain order sorted a clock branch's flops by height first and left the 10 um columns only to break ties, so a hop crossed the branch. A0 has the same order (37 um a hop, 411 mm in all on its placement); it stays as released and is listed here as a weakness of A0.

Changes, each judged at placement (``make place STEPPING=C0``, 4 threads):

=========================================  =======  ======  ========  ===========  =========  ==========
placed design                              slew     setup   rebuilt   all repair   slack SS   area um2
=========================================  =======  ======  ========  ===========  =========  ==========
A0                                         5,652    23,657  3,502     32,811       +27.9      21,951
trial 1 settings, port buffers, spares     9,645    31,145  3,659     44,449       +38.3      23,098
the same, setup repair on failing paths    13,598   27,638  0         41,236       -98.7      22,768
chains column by column, 4 um columns      1,766    28,908  3,248     33,922       +23.8      21,977
and slack beyond the aim given back        1,654    29,173  2,198     33,025       +12.4      21,919
=========================================  =======  ======  ========  ===========  =========  ==========

The third row was rejected: repair on failing paths alone left setup missed by 98.7 ps. Ordering the chains column by column cut the hops to 2.7 um on average (30 mm in all), the slew violations that placement repairs from 8,263 to 1,302, and the repair cells by 10,527. Of the setup class, 27,638 come from timing-driven global placement, ahead of the chains, and do not move with them. Giving slack beyond the aim back as area and power (``set_opt_config -spend_slack 1``, since A0 left 34 ps unspent at sign-off) took 897 more.

The routed stages extract the DEF in OpenROAD, as sign-off does, and routed repair aims 5% under the 90 ps limit. ``make gds finish STEPPING=C0`` at commit 841f1af built attempt 2 in 8 minutes on 4 threads. Sign-off's parasitics, slack, electrical, clocks and power groups on its ``final.def`` passed (``signoff run signoff/ffa_engine_c0.toml --only parasitics,slack,electrical,clocks,power -j 4``), and the flow's last figures agree with sign-off's:

===========================================  ==============  ==============  ============
routed design                                A0              C0 attempt 2    flow's own
===========================================  ==============  ==============  ============
setup slack, SS                              +33.8 ps        +26.07 ps       +26.0 ps
hold slack, FF (10 ps uncertainty for C0)    +7.0 ps         +7.24 ps        +7.2 ps
data pins over the limit                     0 (120 ps)      0 (90 ps)       0
power, workload                              131.1 mW        123.48 mW       
standard-cell power                          35.0 mW         27.72 mW        
standard-cell area                           11,492 um2      10,847.9 um2    
repair cells, slew and setup                 43,176          35,857          
repair cells, hold                           1,276           1,209           
clock latency, SS                            304 ps          315.6 ps        
clock skew                                   30.0 ps         22.1 ps         
===========================================  ==============  ==============  ============

Power and area are sign-off's figures (``power_mw``) and the LEF areas of every cell of the DEF but taps and fill; the macro power in both is the macros' typical-only model with the specification's 3 mW a macro, an estimate. Both goals are met (128.5 mW, 10,900 um2, spare cells included). The repair cells of the slew and setup classes are 83% of A0's, over the two thirds aimed at, and the clock latency is over 250 ps. The correlation of net capacitance (median within 2%) was not measured on this design. Attempt 3 takes on the rest: the scan flops sized by repair, the synthesis of the adders, and the clock tree.

Attempt 3: scan flops sized by repair, a faster clock tree, and the adders
--------------------------------------------------------------------------

Two causes were left after attempt 2. Scan flops still drove 12,000 repair cells, mostly inverter pairs on nets of one to four loads, because the layout's list of cells that repair may not use barred every scan flop, so repair could only buffer them. The clock tree reached the registers 315.6 ps after the pin at SS: the record of C0's clock tree traces A0's 304 ps to seven slow stages, among them a buffer placed after each ICGx1 clock gate only to give it drive.

Changes: repair may size the scan flops (``SDFH``, still not ``SDFL``), which took placement from 33,025 to 29,625 repair cells; the clock tree of the clock tree record (SLVT buffers above LVT BUFx16f leaves of up to 64 sinks, clock gates resized to ICGx5). ``make gds finish STEPPING=C0`` at commit bad07aa built it in about 6 minutes on 4 threads (``build/c0_attempt3``, the design that C0's sign-off judges).

A variant of attempt 3 took the adder setting of the synthesis trials (``tools/synth_c0_adders.tcl``: adders of majority and XOR cells in place of the full adder cell, pin load priced higher), built the same way in a checkout of its own. A fourth step on that variant gave the routed design's unspent setup slack (+52.8 ps) back as power and area (``repair_timing -recover_power`` with a 10 ps margin on the routed database); the repair saved at most 0.8% of area, cost slack, and took itself back, so the variant's figures stand and the step was not kept.

=============================================  ============  ============  ============  =====================
routed design                                  A0            attempt 2     attempt 3     attempt 3, adders
=============================================  ============  ============  ============  =====================
repair cells, slew                             13,442        1,722         1,787         1,068
repair cells, setup (rebuffer and rebuilt)     29,734        34,135        29,972        22,059
slew and setup, share of A0's                  100%          83.0%         73.6%         53.6%
repair cells, hold                             1,276         1,209         910           0
standard-cell area                             11,492 um2    10,847.9 um2  10,711.1 um2  11,159.0 um2
setup slack, SS (sign-off)                     +33.8 ps      +26.07 ps     +32.48 ps     +52.8 ps (flow)
hold slack, FF (sign-off)                      +7.0 ps       +7.24 ps      +5.61 ps      +4.1 ps (flow)
power, workload (sign-off, estimate)           131.1 mW      123.48 mW     124.08 mW     not run
clock latency at SS (sign-off)                 304 ps        315.6 ps      215.6 ps      
clock skew (sign-off)                          30.0 ps       22.1 ps       24.1 ps       
clock transition (sign-off)                    35.7 ps       29.7 ps       31.7 ps       
=============================================  ============  ============  ============  =====================

Attempt 3 meets both goals of the specification (128.5 mW, 10,900 um2) and the review's clock limits (250 ps insertion, 30 ps skew, 60 ps transition). Its repair cells of the slew and setup classes are 73.6% of A0's, over the two thirds aimed at. The adder variant meets that aim (53.6%) but its standard-cell area is 259 um2 over the area goal, since the majority and XOR cells take more area than the full adders and buffers they replace. A locked goal outweighs the aim, so C0 is attempt 3, and the repair aim stays open in signoff/pending with attempt 3's figure and this cause. The faster tree costs 0.6 mW (123.48 to 124.08 mW) and raises idle standard-cell power to 10.39% of full load (A0 8.46%), within 15%.

Shares by cause, from the placed and routed counts above: the chain order took 10,527 repair cells at placement, given-back slack 897, scan flop sizing 3,400; the extraction as sign-off's left routing to add 2,800 repair cells to attempt 2's placement where A0's routing added 12,387. On attempt 3 the finish stage's ``final.spef`` equals sign-off's ``parasitics/SS.spef`` of the same DEF line for line but for the date (``diff`` with the ``*DATE`` lines left out), so every net's capacitance agrees, and the flow's worst setup and hold slacks agree with sign-off's within 0.1 ps on attempts 2 and 3.

Margins and path lengths of C0
------------------------------

Routed repair aims 5% under the 90 ps limit, since the flow's parasitics are sign-off's and only rerouting the changed nets moves coupling afterwards (B0 saw pins reach 90.02 ps that way); C0 ended with no data pin over 90 ps at sign-off. The setup and hold margins stay A0's: 10 and 2 ps at the tree, 5 and 2 ps on the global routes, where the estimates read 20 to 25 ps pessimistic against the extracted wires (+29.6 ps on the global routes against +52.8 ps extracted on the adder variant), and 0 on the extracted wires, where the flow's slack equals sign-off's within 0.1 ps.

No placement region was given to the scorer. On C0 its worst setup paths run 33.6 um (``u_score.window[17]`` at x 150.9 um to ``u_score.width[2].box[34]`` at x 169.9 um) and 37.6 um (``width[2].box[630]`` to ``width[4].box[478]``) from register to register, against 85 um for A0's worst path, once the scan wires no longer tied each flop to a distant neighbour. The worst path of C0 is the butterfly's (``u_rot.top[176]`` to ``u_perm.wr_data[447]``, 25.5 um).
