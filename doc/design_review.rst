Jember-FFA design review
========================

The plan was reviewed on the requirements and the plan alone, by working concrete cases through it and recomputing its budgets. Findings R1 to R9 came from the first review. Cases (a) to (d) came from a second review of the corrected plan. Every finding was accepted and the plan was changed, and each row names the testbench run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Stage t writes rows 62 and 63 to both banks until about cycle 261. Starting stage t+1 at cycle 256 reads the same 8 macros, and each gets a read and a write in one cycle, at 5 boundaries of every block.
     - high
     - A stage starts only after the last write of the one before it, a drain of about 7 cycles and about 2,100 cycles a block.
     - SRAM wrapper assertion, ``+test=workload`` (all 64 profiles of every block against the model)
   * - R2
     - With the held first B segment, output segments 6 and 7 of a pair complete in its eighth read cycle and none in the next pair's first, so a bank needs two writes in one cycle.
     - high
     - Output segment h is formed in read slot h+1 and segment 7 in the next pair's first slot. The 6-cycle bound from T read address to bank write holds.
     - SRAM wrapper assertion, ``+test=workload`` and ``+test=extremes`` (full-scale blocks through every pair shift, compared in full)
   * - R3
     - Reset closes the root gates, and the candidate count, scorer and normalizer flops never see a reset edge. They hold X after power-up or stale entries after a reset in mid-output.
     - high
     - Every root gate is open while the internal reset is asserted, and the internal reset lasts at least 4 cycles.
     - four-state reset run (all X, reset, one block, every control output known), ``+test=resets`` (reset during candidate output, then a block with no candidate gives the summary alone)
   * - R4
     - ``s_axis_tready`` stays high for about 3 edges after ``rst_n`` falls, and the beats taken are lost. A beat count restarted at reset misaligns every later block against the upstream's TLAST.
     - medium
     - The internal reset forces ``s_axis_tready`` and ``m_axis_tvalid`` low, as changed by (c). Blocks are framed by TLAST, and an early or missing TLAST drops the block with a flagged summary.
     - ``+test=resets`` (reset alone at load beat 200 with the upstream streaming, no beat taken after the ports fall, later blocks against the model), ``+test=framing`` (TLAST early, late and missing)
   * - R5
     - A reset while candidate 3 waits on ``m_axis_tready`` removes the rest of the packet and its summary, and the receiver joins it to the next packet.
     - medium
     - The first ``m_axis`` beat after every reset is the reset marker, with tuser and tlast set.
     - ``+test=resets`` (reset with ``m_axis_tready`` low in mid-packet, packet parser checks closure and the marker)
   * - R6
     - The scorer works on block n while block n+1 loads. A block sum or setting that changes at the boundary reaches block n's scoring.
     - medium
     - Each block carries a record (number, settings at beat 0, block sum at its last beat), kept with its buffer, and each unit uses only its block's record.
     - ``+test=review`` (back-to-back blocks with different offsets, and a threshold and gain change between them)
   * - R7
     - Groups 6 and 7 of row d are scored while row d+1's first two segments overwrite the two kept segments, and phases near 127 wrap into the next row.
     - medium
     - The plan fixed it with ping-pong registers for two rows (1,024 bits). The scorer instead copies each kept segment into the wrap window before the next row's segment overwrites it, which needs one set (512 bits).
     - ``+test=review`` (pulse across phases 127 and 0 of one profile, different data in the next row)
   * - R8
     - With 2 um halos a 15 um channel leaves 11 um rows, which get no taps, and its read-data flops lie up to 44 um from a tap against the 30 um rule.
     - high
     - Channels of at least 18 um, pairs abutting at their pinless backs with a blockage over any sliver, a row of 206 um in the 242 um core.
     - floorplan tap check (every channel row within 30 um of a tap), tap rule of the early sign-off run on the placed design
   * - R9
     - At 8 lanes the scorer takes 1,032 cycles and is no longer hidden under the load. A block takes about 4,140 cycles, not 3,620.
     - low
     - The plan states 4,140 and keeps 16 lanes. At 8 lanes the 2,650-cycle rate would be a listed miss.
     - LANES = 8 cycle count (testbench build at 8 lanes, recorded with the trial synthesis)
   * - \(a)
     - A long output stall lets later blocks reuse the buffer and its record while the list still sends a block, so its candidates carry a later block's number.
     - high
     - The candidate list keeps a copy of the block record until the block's summary is accepted.
     - ``+test=review``, ``+test=stalls`` (long ``m_axis`` stalls with later blocks queued)
   * - \(b)
     - After an early TLAST the engine discarded beats up to the next TLAST, and so dropped the next good block too.
     - medium
     - The beat after an early TLAST is beat 0 of a new block. Beats are discarded only after a missing TLAST.
     - ``+test=framing``
   * - \(c)
     - The asynchronous assertion of the synchronizer changed ``m_axis_tvalid`` and ``s_axis_tready`` inside the neighbours' setup window.
     - high
     - The assertion is synchronized too, and both ports change only at edges. This narrows the fix of R4. A beat can still be transferred at the first two edges after ``rst_n`` falls, before the ports fall, and it belongs to the dropped block.
     - ``+test=resets``, clock-domain crossing check
   * - \(d)
     - Summaries of dropped blocks had no storage and no defined order against earlier packets.
     - medium
     - After a drop no new block is taken until its summary has entered the output interface behind every earlier packet.
     - ``+test=framing``

The review also recomputed the core size at 47% utilization, the exact 16-bit range of the profiles, the bank rule for reads (p, p+32) and writes (2p, 2p+1), the drift order after the bit-reversed load, the 256 read cycles of a stage and the 1,184 macro input pins, and found them right.

Stepping C0
-----------

The plan for stepping C0 (the same engine laid out again on A0's footprint, with less power and area) was reviewed against the released records. Five faults were found and the plan was changed before work began.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Goals of a tenth of power and area were not backed by what the listed changes can save: the 11,063 scan registers alone hold about 4,030 um2 of the 11,492 um2 of standard cells.
     - high
     - Goals of 128.5 mW (A0's 131.1 mW less about 7% of its standard cells' 35.0 mW) and 10,900 um2 (about 5% less, spare cells included), derived from the breakdown of A0's power and area by group.
     - runs/power_area.rst; C0's whole sign-off run (goals), runs/c0_trials.rst
   * - C2
     - A lower clock insertion delay means the chip must rebalance its tree, so C0 is not a swap of views alone.
     - medium
     - The integration notes give the difference between C0's and A0's insertion delay at SS and FF, by which the chip's tree is rebalanced.
     - C0's whole sign-off run (clocks), doc/integration.rst
   * - C3
     - Most repair cells are added at placement on estimated parasitics, which a change of the routed extraction alone does not reach, and the 90 ps limit with A0's 20% margin would add buffers.
     - high
     - Estimates calibrated before routing against sign-off's extraction, the routed stages extracting as sign-off does, and the routed margin set from that correlation (5%). Placement's repair cells were traced to their causes (the scan chain order above all).
     - runs/c0_trials.rst (trials 1 to 3, placed and routed counts), ``final.spef`` equal to sign-off's SPEF
   * - C4
     - The repair counts of release 1.0 were made on an earlier placed design and in two classes only.
     - medium
     - ``scripts/repair_cells.py`` counts A0's and C0's placed and routed designs on one basis, with hold, port and clock-tree cells apart from the slew and setup classes, and their areas.
     - runs/power_area.rst, runs/c0_trials.rst
   * - C5
     - The ``rst_n`` arc of the shift models was taken for a wire effect, where it comes from the model writer.
     - medium
     - Traced to the writer giving a gate no transition from its input held by case analysis. The shift models take the arcs of ``rst_n`` from a second writing with ``scan_mode`` cut.
     - ``make handoff-flat`` (model check at every pin, both modes, SS and FF), ``make handoff-reset-fault``, runs/handoff.rst


Stepping C1
-----------

The plan for stepping C1 (a functional change of C0 in metal only, on C0's spare cells) was reviewed by reading, against C0's records. Five faults were found and the plan was changed before work began.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Routed as the B0 ECO routes its changed nets (each whole wire destroyed and routed again), the patch would move neighbours and clock trunks and the held layers M5 to M7, under C0's 5.6 ps of hold margin.
     - high
     - The patch is routed in a scratch design from C0's DEF with every other wire held as special wiring, only new wire on M2 to M4, and spliced into a copy of C0's DEF. M5 to M9 and their vias are held from the first run; the stage fails if a net outside the patch or a held shape changes. A patch net's branches to pins that left it were wired on M5 and M6 in places, so the wire that they hold from V4 up stays as a stub (C1 design note below).
     - ``make c1`` (the splice's checks), sign-off frozen (16 of 16, ``nets_rerouted`` 55 for 55 patch nets), sign-off routing
   * - E2
     - A rebuilt compare taps each score and threshold bit with new gates and up to 18 um of wire, which SDFHx1 outputs cannot drive within 90 ps.
     - medium
     - The compare's operands are exchanged and its result inverted under the offer enable. Each operand pin joins an existing buffered net of the other operand, or a spare inverter on one; no flop output takes a new load.
     - ``eco/c1_patch.txt``; sign-off electrical (0 pins over 90 ps), the transitions on the patch's nets in ``make c1``'s report
   * - E3
     - The locked bench does not cover C1's patched copy, so a patch that drops a model comparison would pass, and one author would write both sides.
     - medium
     - The model and bench patches were written from the revised specification by someone other than the RTL patch's author. They add checks only, and the directed checks state their own expectations.
     - ``make c1-bench-rules``, runs/c1_bench.rst
   * - E4
     - A second design file's function run would double CI's function time.
     - medium
     - CI runs the lock, design and bench checks of C1 (about two minutes); its coverage and mutants run in its whole sign-off run.
     - ``make function-c1`` in CI; C1's whole sign-off run (coverage, mutants)
   * - E5
     - The checks that tell the rules apart must avoid cases that pass under both (the S/N is never negative), and the change reaches nine registers, not three.
     - low
     - Threshold 0 on a block of zero rows, a threshold equal to a row's S/N, 0x7FFF with a saturated row and a full list at the threshold; the comparison with C0 names the nine registers.
     - ``+test=threshold`` (runs/c1_bench.rst); ``make c1-diff-synth`` and ``make c1-equiv-c0`` with its fault run

Design note: stubs on held layers. Twelve of the patch's nets lose pins that their wire reached over M5 or M6. When such a pin leaves its net, the branch that led to it serves nothing, but its part on M5 and up cannot be removed without changing held masks. The branch is cut on M4 and below, its part from V4 up stays in place on its net, and each V4 cut keeps a pad on M4 of the layer's least area. The stubs add wire to their nets and end open, which the router's own check lists as dead ends; sign-off's routing check passes them.

Speed grade D0
--------------

The plan for D0 (C1 closed at 833 ps in C1's outline) was reviewed by reading, against C1's records. Five faults were found and the plan was changed before work began.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A beat is held until it is taken, so m_axis_tready steers the enables of about 67 output flops in its cycle, and registering it first would repeat or drop a beat. The plan left out the 28 ps uncertainty: 380 ps remain inside the block on the candidate interface at 833 ps, not 408.
     - high
     - m_axis_tready's 380 ps are budgeted as pin buffer, buffer tree and enable multiplexer, with the skid register loaded on every beat. tdata, tuser and tlast come straight from registers. tvalid and s_axis_tready keep one gate behind their registers, the reset's port gate, because the next cycle's reset that their inputs would need is known only from the synchronizer's first stage (runs/d0_trials.rst, trial 1's crossing check).
     - runs/d0_paths.rst (the port paths), sign-off crossings and slack, the bench's reset and stall runs, the four-state reset check
   * - F2
     - Neither butterfly cut closes: the path already starts at the rotator's registers, and a register after the adders removes only the select.
     - high
     - A register after the adders and a Brent-Kung carry in each of the 32 adders, the stage grown to 7 cycles and the drain to 6 a stage, rule R1 kept.
     - the bench (ffa_sram's single-port assertion, which a stage one cycle shorter fires), runs/d0_trials.rst, sign-off slack
   * - F3
     - The area goal had no count: one addition a scorer stage adds 1,878 register bits and the butterfly register 512.
     - high
     - Registers and carries counted, a goal of 12,500 um2 with the registers at their upper bound, and a trial synthesis and placement at 833 ps judged against it before D0's RTL is frozen, with a faster carry as the first recovery.
     - runs/d0_trials.rst, sign-off goals (cell_area_um2)
   * - F4
     - A beat-for-beat comparison with C1 fails a correct D0: the bench's stall gaps follow s_axis_tready, and a reply and a packet that meet may leave in either order.
     - medium
     - D0 is judged by the locked bench and model alone, every run at 833 ps under version 2's rule.
     - ``make function-d0`` in CI, D0's whole sign-off run (bench, coverage, mutants)
   * - F5
     - C1's pins came from the pin placer on A0's netlist; on D0's netlist the placer can order the 132 west and 68 east pins differently, which the frozen check would find only after a whole layout.
     - medium
     - D0's floorplan places every port at the layer, place and size of C1's routed DEF (``flow/d0_pins.tsv``, made again and compared by ``make d0-pins``) and runs no pin placer.
     - ``make d0-pins``, sign-off frozen (ports, pins, pin order, outline against C1's routed DEF)
