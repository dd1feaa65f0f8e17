DRC
===

The whole sign-off run on the first routed 47% design (commit d31769a) failed ``drc`` with one marker of rule V0.M1.AUX.3 at (186.98, 97.61) um, which stock blocks do not break. The deck judged 85 of the die's 425 windows of 10 um, as the sign-off command does for a die of this size; the other 340 windows were not checked.

Trace
-----

The design was rebuilt from the same commits, and the routed DEF read at the marker. The marker lies inside XOR2x2_ASAP7_75t_SL instance _070090_ (placed at 186.84, 97.47 um), on the M1 pin that net _015190_ enters. There the router had drawn two M1 segments of that net, at x = 186.957 and 186.993 um from y = 97.587 um, 36 nm apart, with three VIA12 cuts. Together with the cell's own M1 they make the metal over the cell's V0 wider than the V0, which is what V0.M1.AUX.3 forbids. The route stage had called detailed routing with ``-bottom_routing_layer M1``, which lets the router run wires on M1 beside cell pins; the platform's own flow starts routing at M2.

Fix
---

Detailed routing now starts at M2 (``set_route_options`` in ``flow/stage.tcl``), so M1 carries only the cells' own pins and the router reaches them by vias. At the first call the router then left 74 markers over the east edge of u_buf_a.u_sram_3 (cut spacing on V5 and V6), which a second call, going on from those wires, cleared; the route stage now calls detailed routing again while markers are left, up to three times. With the soft blockages over the channels, the first call leaves none.

The whole sign-off run at commit fe655cd passed ``drc`` with no marker beyond the rules that stock blocks break (drc_violations 0, 104,340 stock markers), on 85 of the die's 425 windows; the other 340 windows were not checked.
