Floorplan check on placed and routed designs
============================================

The floorplan check (``scripts/check_floorplan.py``) holds a DEF and the layout settings to the engine's floorplan and scan targets: outline and utilization, macro places, keep-outs, taps, pins, routing layers, scan chains and lockup latches. CI runs it on A0's placed design (``make check`` and its fault run ``make check-faults``). ``make check-routed`` runs it on a routed DEF, by default the build's ``final.def`` with its synthesized netlist (``CHECK_ROUTED_DEF``, ``CHECK_ROUTED_NETLIST``), and ``make check-routed-faults`` runs its fault run on the same DEF. Both pass ``--routed``, under which the DEF must hold a clock tree.

Cause
-----

Release 1.2's check was written for the placed design, and on C0's and C1's routed DEFs it failed two items:

* The utilization counted every cell but the macros. The routed DEF holds 531,614 fill cells (38.1% of the core), so it read 94.0% against the limit of 70%.
* The lockup check compared the nets on the clock pins of neighbours in a chain. Before the tree that net is the clock port's or a clock gate's output. After it, the flops of one gate stand on many leaf nets. Of the 2,032 faults it read, 2,028 were neighbours on different leaves of one gate, taken as crossings without a lockup latch, and 4 were the lockup latches themselves, taken as clocked apart from the flops before them.

Fix
---

Fill cells (class ``CORE SPACER`` in the kit's LEF, which holds the fill and decap cells) and taps (``CORE WELLTAP``, the tap and row-end cells) stay out of the utilization on every DEF. The item now gives their count and share beside the figure. On a placed design this takes the taps' 0.4% out of the figure it gave before.

The clock tree is read from the DEF's connections. Its buffers are found down from the clock port and the six gates' outputs. A buffer that drives a buffer of the tree is a branch, and one that drives only flops, latches, gates or macros is a leaf. Every clock pin (``CLK``, and ``clk`` of the macros) is followed up through buffers to a root net, and a new item, ``clock tree``, fails if any root is neither the port's net nor a gate's output, or if a routed DEF holds no tree. The lockup check compares these roots, so two flops under one gate need no latch between them, whichever leaves drive them.

A routed net's wiring follows its connections in the DEF, and its points (``( 65745 101835 )``) were read as connections too. The reader now stops at the net's first ``+`` keyword.

Results
-------

The check was run on the placed and routed DEFs below, with the release's script and with this one. The routed DEFs are those of C0's and C1's release builds (``build/ffa_engine_c0/final.def``, ``build/ffa_engine_c1/final.def``), with each level's synthesized netlist for the starting utilization.

================  =============================================  ==========================================
DEF               Release 1.2                                    This check
================  =============================================  ==========================================
A0 placed         83 passed, utilization 55.5% with taps         84 passed, utilization 55.1%
C0 placed         83 passed, utilization 55.2% with taps         84 passed, utilization 54.7%
C0 routed         81 passed, 2 failed (utilization 94.0%,        84 passed, utilization 55.5%
                  2,032 lockup faults)
C1 routed         81 passed, 2 failed (the same two items)       84 passed, utilization 55.5%
================  =============================================  ==========================================

The lines of ``make check-routed STEPPING=C0`` that changed::

    PASS  placed utilization: 55.5% with buffers and scan, without 531614 fill cells (38.1%) and 5721 taps (0.4%)
    PASS  clock tree: 363 buffers (289 leaves, 72 branches, 2 unloaded ['clkbuf_leaf_2_clk', 'clkbuf_leaf_4_clk']),
      11089 clock pins under 7 roots, 0 off the port and gates []
    PASS  lockup latches: 0 faults []
    84 passed, 0 failed

C1's routed DEF (``make check-routed STEPPING=C1``) gives the same lines, since C1's patch changes metal only, and a starting utilization of 46.9% from C1's netlist (7,310 um2 of cells). On both routed DEFs every one of the 11,089 clock pins reaches the same root as its net in C0's placed DEF, as a one-off comparison of the two readings showed (it is not kept as a target). The utilization grows from 54.7% placed to 55.5% routed with the tree's buffers and the repair cells. The check takes 4 to 5 s on a placed DEF and 11 to 13 s on a routed one.

Fault runs
----------

The fault run spoils a copy of the DEF one way at a time, and every copy must fail an item that the DEF itself passes. Three spoils are new:

======================  ===========================================================  =================
Spoil                   Change                                                       Item that fails
======================  ===========================================================  =================
``logic_doubled``       every logic cell placed a second time                        placed utilization
``flop_to_other_gate``  the clock pin of a flop moved to a net under another root,   lockup latches
                        with its neighbour on the chain left where it was
``leaf_to_other_gate``  a leaf whose flop follows a flop of another leaf under the   lockup latches
                        same root, moved under another gate
======================  ===========================================================  =================

``make check-faults`` on A0's placed design caught 12 of 12 spoils in 37 s. The leaf spoil is not built there, because a placed design has no tree, and the run says so on its first line. ``make check-routed-faults`` caught 13 of 13 on C0's routed DEF (96 s) and on C1's (90 s)::

    caught  logic_doubled: placed utilization
    caught  flop_to_other_gate: lockup latches
    caught  leaf_to_other_gate: lockup latches
    13 passed, 0 failed

The check was also seen to fail on a spoiled file. A copy of C0's routed DEF with the leaf buffer ``clkbuf_leaf_30_clk`` moved from ``clknet_6_4__f_clk`` under the gate ``u_cg_cand.u_icg`` (net ``_012088_``) was made with::

    sed -e '/^    - clknet_6_4__f_clk /s/ ( clkbuf_leaf_30_clk A )//' \
        -e '/^    - _012088_ /s/( u_cg_cand.u_icg GCLK )/& ( clkbuf_leaf_30_clk A )/' final.def > leaf_moved.def

``make check-routed`` on that copy ended with exit status 1 from the check::

    FAIL  lockup latches: 26 faults ['no latch before u_ctrl.cand_tail\\[0\\]$_DFF_P_', ...]
    83 passed, 1 failed

Weaknesses and what was not run
-------------------------------

* Two buffers of C0's tree drive nothing (``clkbuf_leaf_2_clk`` and ``clkbuf_leaf_4_clk``), and C1 keeps them. The check lists them and does not fail them.
* The tree is read through buffers alone. An inverter or any other cell on a clock path ends the walk there, and the ``clock tree`` item then fails.
* The routed check was run on C0's and C1's routed DEFs only. A0's and B0's routed DEFs were not read, and D0 has no layout yet.
* The sign-off of C1 (``make signoff-c1``) still runs the floorplan check on C0's placed design. CI has no routed design, so ``check-routed`` and its fault run stay outside CI.
