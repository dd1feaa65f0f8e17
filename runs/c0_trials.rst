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
