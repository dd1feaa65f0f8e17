Jember-FFA integration notes
============================

The engine ``ffa_engine`` is delivered as a flat hard block with one clock, one reset input, a 128-bit AXI4-Stream slave port for samples on its west edge, a 64-bit AXI4-Stream master port for candidates on its east edge, and 16 scan chains. The survey processor places 24 of them behind its dedispersion array. Port functions, beat layouts and registers are defined in the engine interface manual. These notes give what the chip needs around the block.

Clock
-----

``clk`` is the only clock. It runs at 943 ps (1.06 GHz) in functional mode and at 10 ns in scan shift. The engine's clock tree starts at the ``clk`` pin, and its insertion delay is inside the port budgets below. Root clock gates inside the block stop most of the logic when no block is in flight, and the block's load on the chip supply changes with the traffic. ``clk`` must keep running while the engine idles and while ``rst_n`` is low.

Reset
-----

``rst_n`` is active low and can be driven asynchronously to ``clk``. It is synchronized inside the block, and both its assertion and its release take effect at clock edges. The engine's outputs change only at edges.

``rst_n`` must stay low for at least two ``clk`` periods while ``clk`` runs, to give at least one edge that samples it cleanly. The internal reset asserts at the second rising edge after ``rst_n`` falls, or the third when the fall comes inside the setup window of the first synchronizer flop. From that edge on, ``s_axis_tready`` and ``m_axis_tvalid`` are low. A beat can still be transferred at the first two edges after ``rst_n`` falls, or three in the late case, and such a sample beat belongs to the block that the reset drops. The internal reset lasts at least four cycles, and at least until the second edge after ``rst_n`` rises. ``s_axis_tready`` rises within four cycles after the internal reset ends, and a beat offered then is taken as beat 0 of block 0 or as a configuration beat.

A reset drops the block being loaded, transformed or scored and every unsent candidate, clears block numbers and counters, and returns every register to its reset value. The first ``m_axis`` beat after a reset is the reset marker (``m_axis_tuser`` and ``m_axis_tlast`` set, type 0x04), which closes any packet that the reset cut short. The upstream does not need to be reset with the engine. A sample stream cut by the reset continues at the engine as a short block, which is dropped with a flagged summary at the upstream's next ``s_axis_tlast``, and the block after it is taken whole. Block 0 after such a reset is the dropped remainder, and the engine's block numbers then run one ahead of a count of whole upstream blocks.

The engine has one clock domain, and a reset always covers the whole block. In ``scan_mode`` the synchronizer is bypassed and ``rst_n`` drives the internal reset directly.

Flow control
------------

The engine never waits for ``s_axis_tvalid`` before raising ``s_axis_tready``. It refuses samples while the six transform stages of a block run, and while the next block would need a buffer that still holds an unscored block. In the planned schedule the stages take about 1,580 of the 2,100 cycles of a block. The specification's rate, with samples offered every cycle and ``m_axis_tready`` held high, is one block per 2,650 cycles at most, and the workload run of the testbench measures it.

Back-pressure on ``m_axis`` stalls the candidate list. The engine then holds at most three blocks (one in the list, one finished and waiting to be scored, one loading). With three blocks held, ``s_axis_tready`` stays low until the list drains. No beat or candidate is lost under back-pressure. Configuration beats are handled in stream order, and a configuration beat behind a waiting sample beat also waits. Replies go out only between packets.

Port timing
-----------

The budgets are the specification's limits, referred to the ``clk`` pin. The time left inside the engine is the period less the external delay and the 28 ps setup uncertainty. Minimum external delays are 0 ps on every port, and hold is checked with 5 ps of uncertainty (10 ps for B0).

============================================  =====  ==========================  ==================
Ports                                         Mode   External delay, in and out  Left in the engine
============================================  =====  ==========================  ==================
``s_axis_*`` (dedispersion array abuts)       func   380 ps                      535 ps
``m_axis_*`` (sifting unit across the die)    func   425 ps                      490 ps
``rst_n``, ``scan_*``                         func   40% of 943 ps, 377 ps       538 ps
every port                                    shift  40% of 10 ns, 4.0 ns        5.97 ns
============================================  =====  ==========================  ==================

Every input is characterized as driven by ``BUFx4_ASAP7_75t_R``. The ``m_axis_*`` outputs are characterized with 10 fF of load and the other outputs (``s_axis_tready``, ``scan_out``) with 4 fF. ``s_axis_tready`` and ``m_axis_tvalid`` are registers gated by the internal reset, which is itself a register, and the other ``m_axis`` outputs come straight from registers.

Pins
----

=======  ===============================================================  ======  ======
Edge     Pins                                                             Count   Layer
=======  ===============================================================  ======  ======
west     ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tready``,   132     M4
         ``s_axis_tuser``, ``s_axis_tlast``
east     ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tready``,    68      M4
         ``m_axis_tuser``, ``m_axis_tlast``
south    ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,                  36      M5
         ``scan_in[15:0]``, ``scan_out[15:0]``
=======  ===============================================================  ======  ======

The west and east pins lie within the span of the band between the two macro rows. The south pins lie at the foot of the two channels nearest the centre of the south edge. The exact pin locations are in the LEF view. Signals inside the engine use M1 to M7, and the engine's supply mesh uses M8 and M9. Chip routing can cross the engine only on M8 and M9, between the mesh stripes.

Power
-----

The engine has one supply, ``VDD`` and ``VSS``, with its pins on M9 as part of its M8 and M9 mesh. Its static IR drop is held within 3% per rail, measured from those pins to every cell and macro, with 3 mW for each of the 16 macros (48 mW, about 69 mA at 0.7 V) and the standard-cell power of the workload run. Drops at the chip and block levels add. The chip grid must therefore deliver the supply to the engine's M9 pins within the chip's own budget less the engine's 3%. A chip budget of 5% per rail, for instance, leaves 2% for the chip grid up to these pins.

The standard-cell power at full load and when idle comes from the power analysis of the routed database, with the activity of the workload run. The idle figure, with clocks running and no block in flight, is held to at most 15% of the full-load figure.

Scan
----

The engine has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, whose lengths differ by at most one flop. Every flop is on a chain except the two reset-synchronizer flops. The chain lengths come from the scan stitching run. The macros are not tested through the chains.

===========  ===========  =============  =========  ======================================
Mode         ``scan_en``  ``scan_mode``  ``clk``    Use
===========  ===========  =============  =========  ======================================
functional   0            0              943 ps     normal operation
shift        1            1              10 ns      load and unload the chains
capture      0            1              10 ns      one functional edge between shifts
===========  ===========  =============  =========  ======================================

``scan_en`` also opens the root clock gates, and all chains shift on each edge. In test, ``rst_n`` acts directly as a reset and must be held high during shift. Capture at the shift clock is not a mode of the specification's limits and is not timed on its own. Its setup paths are the functional paths at ten times the period.

Hand-off views
--------------

The build makes the views from the signed-off routed database of each release, A0 on the base limits and B0 after the hold and slew ECO. B0 keeps A0's outline, pins, macros, flops and clock tree, so its LEF is the same as A0's.

===============  ======================================================================
View             Content
===============  ======================================================================
GDS              the merged layout, macros included
LEF              outline, pins, and obstructions on the layers the engine uses
Liberty          timing at the slow and fast corners
netlist          Verilog with scan chains, lockup latches and clock gates
SPEF             parasitics of the routed design
SDC              functional and shift constraints, with the port budgets above
reports          timing, power and sign-off reports, with the run records
===============  ======================================================================

Timing figures at the macro pins rest on the macros' typical-only model and are estimates.
