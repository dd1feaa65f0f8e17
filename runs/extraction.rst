Extraction against sign-off
===========================

The flow extracts its routed wires in the route, repair and finish stages with ``extract_routed`` (``flow/stage.tcl``), which the layout tool runs. Sign-off extracts the DEF with OpenROAD's OpenRCX. On the released A0 (``final.def`` sha256 66c59cce..., ``final.odb`` 31968648..., the flow's ``final.spef`` 61801410...) the flow's extraction reads 12.2% more capacitance on the median net than sign-off's, and 948 data pins over 90 ps at SS against 158. No setting or rule differs. The layout tool's own extraction engine reads the same rules as more ground capacitance where a wire has metal below or above it. The same commands run by OpenROAD give sign-off's parasitics, and extracting with OpenROAD in ``extract_routed`` is proposed for the next layout. A0's flow stays as released.

The README gives 787 pins for the flow's extraction on A0. That was the ECO's own extraction of its first round's database (the B0 ECO record, B0 on the signed-off A0). On A0 itself the flow's extraction reads 948. The "about 12%" of the hand-off record stands, as the median of the per-net ratios is 1.122 over 95,431 nets.

Method
------

Every figure below comes from runs on the released A0 at commit 5657f02, with the scripts committed with this record, in ``build/extraction_study/rerun``. ``scripts/extract_def.tcl`` runs the finish stage's extraction commands on a DEF, in OpenROAD or in the layout tool. ``scripts/spef_layers.py`` compares SPEF files net by net, per um on nets with 90% of their wire on one layer, and by a least-squares fit of each net's C on its wire per layer, its vias and its pins, without clock nets and nets of a non-default rule. ``scripts/extraction_probe.tcl`` extracts short wires crossed on the layers next to them. The layout tool's timer counts the pins at SS in the finish stage's set-up, with the scan case analysis lifted as the finish stage lifts it (``tools/extraction_study.tcl``). It reads the macros' typical-only model at SS as well, so the slews and slack of the macros' own paths are estimates in every row.

Cause
-----

Both extract with the platform's ``rcx_patterns.rules``, which has one model, the cut resistances of ``setRC.tcl`` (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8) and a coupling threshold of 0.1 fF. Run by OpenROAD on ``final.def``, the finish stage's commands write sign-off's ``SS.spef`` byte for byte apart from the date line. Run by the layout tool on the same DEF, they give the figures of ``final.spef``. Only the engine differs, and none of its switches gives sign-off's figures (the layout tool's extraction, Switches).

Resistance agrees within about 1% on the single-layer nets. The excess is capacitance to ground. With a coupling threshold of 0.001 fF the layout tool's coupling capacitance sums to 147.0 pF against sign-off's 147.3 pF and its ground capacitance to 121.0 pF against 100.9 pF, while its total stays at 268.0 pF. The timer grounds couplings, so the counts do not move with the threshold. The extra ground capacitance comes from metal next to the wire:

- The layout tool counts the obstructions of the cells' LEF (inner M1 wiring, and M2 in the flip-flops, latches and clock gates) as metal under the routing. OpenRCX sees only routed and supply wires. With every ``OBS`` section taken out of the cell LEFs, the layout tool reads 778 pins instead of 948, a median net 1.101 times sign-off's instead of 1.122, and +12.0% on M2 instead of +14.8%. The obstructions account for about a fifth of the excess pins.
- The two engines weigh a partly filled layer next to the wire differently. On the probe wires they agree within 0.3% on every layer from M2 to M7 when the wire stands alone, or when one neighbouring layer is empty and the other full. With crossings on every 2nd or 4th track of one neighbouring layer they differ by −14% to +14%, with a sign that depends on the layer, and with both neighbouring layers used by −12% to +24%.

Some probe wires, C in fF (``probe_compare.txt``):

=====  ==================  ==================  ========  ============
layer  crossings below     crossings above     OpenROAD  layout tool
=====  ==================  ==================  ========  ============
M2     none                none                0.627     0.628
M2     every 2nd track     none                0.802     0.873 (+9%)
M2     every track         every track         1.368     1.694 (+24%)
M2     every 2nd track     every 2nd track     1.367     1.290 (−6%)
M3     every track         none                1.195     1.197
M3     every 2nd track     none                1.193     1.037 (−13%)
M5     none                every 2nd track     1.354     1.162 (−14%)
=====  ==================  ==================  ========  ============

With the layout tool's context cut to the next layer only, the median net comes to 1.043 times sign-off's and the count to 345 (the layout tool's extraction, Switches). The share of the partly filled layers was seen on the probes and not split out on A0.

Size, by layer
--------------

The flow's ``final.spef`` against sign-off's ``SS.spef`` (``layers.txt``), in fF/um. "Nets" have 90% of their wire on the layer and 5 um or more. The fit covers 94,909 signal nets. The flow's ground C is at the 0.001 fF threshold, whose coupling sum equals sign-off's. M1 carries no signal wire.

=====  ====  =============  =========  =========  =======  ===========  =====================
layer  nets  sign-off C/um  flow C/um  dC, nets   dC, fit  fit dC (pF)  ground C/um,
                                                                        sign-off / flow
=====  ====  =============  =========  =========  =======  ===========  =====================
M2     329   0.2099         0.2428     +14.8%     +13.3%   +5.37        0.0969 / 0.1206
M3     976   0.1483         0.1606     +7.8%      +5.2%    +1.62        0.0795 / 0.0857
M4     1354  0.2022         0.2164     +6.5%      +5.0%    +2.41        0.0699 / 0.0862
M5     365   0.1809         0.1907     +6.1%      +6.6%    +1.89        0.0659 / 0.0774
M6     249   0.1947         0.1978     +0.4%      −0.2%    −0.07        0.0693 / 0.0827
M7     82    0.1917         0.1889     −1.3%      −4.0%    −0.84        0.0680 / 0.0735
=====  ====  =============  =========  =========  =======  ===========  =====================

Of the +19.4 pF on the fitted nets, the fit puts 10.4 pF on wire, 9.9 pF on vias (+0.0007 fF per V1 via to +0.019 fF per V5 or V6 via) and −1.2 pF on pins.

Before and after
----------------

"After" is the finish stage's extraction commands run by OpenROAD on the same DEF, timed by the layout tool as above.

======================================  ===========  ============  ========  ==============  ========  ========
parasitics of A0                        median C fF  median ratio  sum C pF  data pins > 90  worst ps  setup ps
======================================  ===========  ============  ========  ==============  ========  ========
sign-off ``SS.spef``                    0.565        1.000         248.2     158             106.5     +33.8
before: the flow's extraction           0.649        1.122         268.0     948             111.8     +23.8
after: the flow's commands in OpenROAD  0.565        1.000         248.2     158             106.5     +33.8
======================================  ===========  ============  ========  ==============  ========  ========

The finish stage's summary of the released build, the count session and the ``diff`` of the two SPEF files:

::

    slow  setup    23.8 ps, hold    27.2 ps
    pins over 90 ps 948

    COUNT signoff               158 data pins over 90 ps at SS, worst 106.5 ps, setup 33.8 ps
    COUNT final                 948 data pins over 90 ps at SS, worst 111.8 ps, setup 23.8 ps
    COUNT openroad_def          158 data pins over 90 ps at SS, worst 106.5 ps, setup 33.8 ps
    COUNT no_obstructions       778 data pins over 90 ps at SS, worst 111.5 ps, setup 25.2 ps

    3c3
    < *DATE "03:07:24 Tuesday December 22, 2026"
    ---
    > *DATE "15:28:56 Monday December 21, 2026"

Proposed change for the next layout
-----------------------------------

Not made. ``extract_routed`` would write the DEF of the current wires, run OpenROAD on it with the commands of ``scripts/extract_def.tcl`` up to ``write_spef``, and read the SPEF into both corners as now. The comments on ``extract_routed`` and in ``flow/repair.tcl`` and the tools' notes on which tool runs each step would change with it.

OpenROAD wrote A0's SPEF 2 min 54 s after it started on one thread, reading the views and the DEF included. Each of the layout tool's 13 extractions in A0's build took 6 to 11 s (6 in route, 6 in repair and 1 in finish, by their logs). OpenROAD in every call would add about 35 minutes to a build, and in repair and finish alone about 20. Once the flow reads sign-off's capacitance, the repair stage's 20% slew margin and the ECO's sign-off parasitics for each round can be looked at again.

Not checked
-----------

- Only SS was counted, in the functional mode with the scan case analysis lifted. Sign-off's TT and FF files equal its SS file, since the rules have one model.
- The layout tool's engine is a closed binary. Whether it counts the M1 pins of connected cells was not measured, because taking the pins out of the LEF opens the nets. Whether the via terms of the fit are the vias' own capacitance or the crowded places where such nets run was not measured either.
- On the probe wires, which are given no layer resistance, the layout tool reads 14 to 33% less resistance per um than OpenROAD (``probe_layers.txt``) and warns that it guesses the resistance (the layout tool's extraction). On A0 the two agree within about 1%. This was not traced further, and the probes are used for capacitance only.
- Which extractor is nearer the silicon is not known, since no field solver was run. Sign-off's is the one that judges.
- Nothing was rebuilt. The effect of the change on the next layout's repair (cells, area, run time) and on B0 was not measured, nor the time to write the DEF in each call.

Commands
--------

From the repository's root, with ``R=build/extraction_study/rerun``. The layout tool's runs (its DEF extractions, the platform copy without obstructions, the count session and its half of the probe) are given in the layout tool's extraction, Commands.

::

    VT_TAGS="R L SL" DEF_FILE=build/ffa_engine/final.def SPEF_FILE=$R/openroad.spef \
      openroad -threads 1 -no_splash -exit scripts/extract_def.tcl > $R/openroad.log 2>&1
    diff $R/openroad.spef build/signoff/ffa_engine/parasitics/SS.spef

    mkdir -p $R/probe_openroad
    OUT_DIR=$R/probe_openroad openroad -threads 1 -no_splash -exit scripts/extraction_probe.tcl > $R/probe_openroad/log 2>&1
    join <(grep ^PROBE $R/probe_openroad/log | cut -d' ' -f2- | sort) \
      <(grep ^PROBE $R/probe_layout/log | cut -d' ' -f2- | sort) \
      | awk '{printf "%s %.3f %.3f %+.0f%%\n", $1, $2, $3, 100 * ($3 / $2 - 1)}' > $R/probe_compare.txt

    python3 scripts/spef_layers.py --def build/ffa_engine/final.def \
      --spef signoff=build/signoff/ffa_engine/parasitics/SS.spef --spef flow=build/ffa_engine/final.spef \
      --spef flow_0.001=$R/switches/threshold_0.001.spef --spef flow_depth_1=$R/switches/depth_1.spef \
      --spef flow_def=$R/layout_kit.spef --spef no_obstructions=$R/layout_no_obstructions.spef \
      --spef openroad_def=$R/openroad.spef --out $R/layers.txt
    python3 scripts/spef_layers.py --def $R/probe_openroad/probe.def --spef openroad=$R/probe_openroad/probe.spef \
      --spef layout=$R/probe_layout/probe.spef --out $R/probe_layers.txt

The OpenROAD extraction took 6 min 13 s in all, the second half reading the SPEF back into both corners. ``spef_layers.py`` took 170 s and 0.5 GB, and each probe a few seconds.
