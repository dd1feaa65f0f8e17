Data transition
===============

The whole sign-off run on the first routed 47% design (commit d31769a) failed ``electrical`` with 506 pins over the specification's 120 ps data transition at SS (364 at TT, 216 at FF), the same pins in both modes. The design was rebuilt from the same commits for this study (``make gds finish``, setup +11.6 ps and hold +13.0 ps in the flow, 1,059 hold buffers, as before), and ``signoff run --only slack,electrical,clocks`` on it gave the same 506 pins and the same worst pin (load_slew67550/A, 300.9 ps).

Diagnosis
---------

Sign-off extracts with the platform's extraction rules and gives the cut layers the kit's via resistance (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7). The flow extracted with the same rules but without via resistance, because the technology LEF gives the cuts none. ``scripts/slew_compare.tcl`` reads both sets of parasitics into the router's timer on the same routed database, and ``scripts/net_geometry.py`` adds the routed length by layer, the span of the net's cells and the detour. The 20 worst pins of sign-off's list:

=================================  ========  ======  ========  ==========  ======  ===========  ===============
Pin                                Driver    Fanout  Span um   Routed um   Detour  Flow ps      Sign-off SS ps
=================================  ========  ======  ========  ==========  ======  ===========  ===============
load_slew67550/A                   INVx1_R        8      29.9        38.1    1.27         22.5            300.9
rebuffer1379/A (and 4 more)        INVx1_R        8      29.9        38.1    1.27   16.1--17.8    300.5--300.6
u_rot.top[89]$_DFFE_PP_/SE         INVx1_R       17      10.9        19.1    1.76          5.7            300.1
13 more SE pins on the same net    INVx1_R       17      10.9        19.1    1.76     3.0--5.6            300.1
=================================  ========  ======  ========  ==========  ======  ===========  ===============

These are not long wires. They are the scan-enable network: 267 of the 506 pins are SE pins of scan flops, and most of the rest are inputs of the buffers and inverters that distribute scan_en. The functional constraints hold scan_en at 0 by case analysis, and the router's timer then gives every net behind it no transition, so repair never saw these nets and setup repair left them on INVx1 and BUFx2 cells of the RVT library driving up to 24 pins. Sign-off's timer computes the transition of a constant net all the same, and the shift constraints hold scan_en at 1, so both modes fail. With the case analysis lifted in the router's timer, the same database and sign-off's parasitics give 535 pins over 120 ps, against 136 with it.

The remaining pins are real data nets. The 20 worst of them are single-fanout nets between repair buffers, each 28 to 83 um in span and routed 115 to 240 um, a detour of 2.8 to 5.8 times:

====================  ==========  ======  ========  ==========  ======  =======  ===============  =========================================
Pin                   Driver      Fanout  Span um   Routed um   Detour  Flow ps  Sign-off SS ps   Routed um by layer
====================  ==========  ======  ========  ==========  ======  =======  ===============  =========================================
rebuffer58882/A       BUFx8_R          1      38.6       202.8    5.25    307.7            292.0  M1 36, M2 32, M3 20, M4 15, M5 32, M6 14, M7 55
load_slew64717/A      BUFx12f_R        2      72.4       208.3    2.88    259.1            254.8  M2 10, M3 10, M4 25, M5 39, M6 23, M7 102
load_slew66873/A      BUFx12f_R        1      40.7       192.9    4.74    266.7            252.7  M2 17, M3 12, M4 29, M5 62, M6 26, M7 46
load_slew69747/A      BUFx12f_R        1      41.0       196.4    4.79    265.8            250.6  M2 24, M3 53, M4 23, M5 16, M6 23, M7 57
load_slew70070/A      BUFx12f_R        1      42.2       206.7    4.90    258.0            247.7  M2 19, M3 12, M4 20, M5 60, M6 19, M7 77
rebuffer21969/A       BUFx16f_R        2      83.4       239.3    2.87    235.2            242.6  M4 5, M5 3, M6 58, M7 173
load_slew70061/A      BUFx12f_R        1      41.8       156.0    3.73    253.2            235.7  M2 23, M3 26, M4 32, M5 45, M6 14, M7 15
load_slew57536/A      BUFx24_SL        1      40.3       222.7    5.52    240.7            232.4  M2 8, M3 14, M4 31, M5 94, M6 16, M7 59
load_slew34053/A      BUFx3_R          1      28.1       115.0    4.10    244.1            228.8  M2 27, M3 23, M4 13, M5 7, M6 23, M7 22
load_slew69694/A      BUFx12f_R        1      39.0       174.7    4.48    237.4            226.5  M2 19, M3 24, M4 21, M5 42, M6 22, M7 46
load_slew62933/A      BUFx12f_R        1      39.7       189.4    4.77    235.2            225.1  M2 16, M3 17, M4 43, M5 58, M6 7, M7 48
load_slew55884/A      BUFx12f_R        1      39.0       205.1    5.25    221.6            221.5  M1 5, M2 3, M3 8, M4 28, M5 43, M6 19, M7 97
====================  ==========  ======  ========  ==========  ======  =======  ===============  =========================================

Their drivers are strong and their own output transition is 17 to 45 ps, so the transition is made in the wire. The cells at both ends stand in two different macro channels, at the height of the macros: the placer had filled the channels with 19,018 cells of the band's logic (scorer registers among them), and a net from one channel to the next must either run over the macros on M6, the only horizontal layer they leave free, or leave through the channel mouth and enter the next one. The flow's last repair already read extracted wires, but the buffers it added stood in the channels again and their new wires detoured again. The flow's extraction reads these nets within 5% of sign-off's, so the difference between the two extractions is not the cause.

Fix
---

- Repair and the slew count in the flow run with the case analysis on scan_en and scan_mode lifted (``repair_limits`` and ``slew_violations`` in ``flow/stage.tcl``), in placement, in the global-route rounds and after detailed routing.
- Soft placement blockages over the eight macro channels keep global placement out of them, and legalization can still put the port registers and their hold buffers there (952 cells in the channels after placement, against 19,018).
- Extraction in the flow gives the cut layers the kit's via resistance (``extract_routed``), as sign-off does.
- After detailed routing the route stage repairs on the extracted wires, aiming 20% under the limit, and routes the changed nets again, for up to five rounds until no pin is over its limit.

Results
-------

===========================================  ==========================  ==========================
Figure                                       Before (d31769a)            After (fe655cd)
===========================================  ==========================  ==========================
sign-off data pins over 120 ps, SS / TT / FF  506 / 364 / 216             0 / 0 / 0
sign-off worst data transition, SS           300.9 ps                    under 120 ps
flow's count over 120 ps, scan case lifted   136 (with sign-off's SPEF)  0 (after the repair stage)
cells in the macro channels after placement  19,018                      952
repair rounds after detailed routing         1                           5 in the route stage, then 4 and one sizing in the repair stage
placed cells (sign-off)                      94,250                      91,085
setup / hold, sign-off                       +17.8 / +12.5 ps            +33.8 / +7.0 ps
===========================================  ==========================  ==========================

The route stage's five rounds left 2 pins over the limit on the flow's own extraction, the repair stage's rounds left one (net49096, 122.6 ps, a BUFx3 whose 8.7 um net was routed 107 um), and sizing its driver up one step cleared it.

For the B0 stepping, which holds data nets to 90 ps, the pins between 90 and 120 ps were counted on sign-off's parasitics of this A0 (the B0 ECO's first census, ``runs/b0_eco.rst``): 158 pins at SS, 1 at TT and 1 at FF, on 68 nets. The ECO fixed them with 54 larger drivers and 14 buffers, 68 instances against the budget of about 2,700 (3% of A0's cells), so A0's repair needs to aim no lower than its 20% margin. The flow's own extraction reads these transitions higher than sign-off does (948 pins over 90 ps at SS on the same database, with the scan case analysis lifted); it is conservative at 120 ps, where both count none, and the cause of the difference was not traced.
