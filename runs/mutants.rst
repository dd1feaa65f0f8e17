Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. The first run (``signoff run signoff/ffa_engine.toml --only mutants``, 346 s on 4 cores) passed both bars with five survivors. Each was studied from the RTL and applied by hand to a copy of it.

==========================================================  ===============================================  =================================
Survivor                                                    What it changes at the ports                     Answer
==========================================================  ===============================================  =================================
ffa_config: reply queue full level 4 read as 5              a fifth reply overwrites the oldest unsent one   review run, full reply queue
ffa_scorer: bit 29 of the S/N product stuck at 0            S/N of a width-32 row at the largest excess      extremes run, largest excess
ffa_candidates: head_valid stuck at 1 in pop                nothing found                                    none, see below
ffa_scorer: width-1 load of take_offset stuck at 1          nothing found                                    none, see below
ffa_control: score_tail[1] stuck at 0                       the scorer's gate closes two cycles earlier      none, see below
==========================================================  ===============================================  =================================

The second run (``--only bench,mutants``, 7.5 minutes) passed with 28 of 30 mutants caught over all modules (one proved equivalent) and 19 of 20 in control logic (one set aside by the tool's rule for RAM pins).

The three remaining survivors rest on reasoning from the RTL, not on a proof. The list's valid entries always sit at its front, so an extra pop with an invalid head shifts only invalid entries. The offset register of the S/N step is reloaded at edges whose results are never used, because only one width step is valid a cycle. The scorer's gate closing two cycles early freezes only settled registers or data read with a valid bit, and saves power. They are listed here as weaknesses of the mutant answer: no port-level test can catch them.

After the scorer rework the mutant run (``--only design,bench,coverage,mutants`` on the changed RTL, 593 s) passed both bars with four survivors: the unchanged ``ffa_candidates`` and ``ffa_control`` ones above, and two new ones in the scorer, ``take_best`` bit 8 stuck at 0 and ``tag_last[3]`` inverted as the condition in ``step_row``.

Survivors of the reworked scorer
--------------------------------

The mutant check was repeated on the RTL and bench of commit d9fd10d (``signoff run signoff/ffa_engine.toml --only design,bench,coverage,mutants --out build/mutants_tests/run1 -j 3``, 1,010 s on 3 cores). It passed both bars, with 28 of 30 mutants caught over all modules (one proved equivalent by the check) and 18 of 20 in control logic (one set aside by the rule for RAM pins), and left the same four survivors (numbers 6, 29, 97 and 106 of its draw). Every bench run passed on each of them. Each was applied by sed to a copy of the RTL and studied there. By the reasoning below none of them changes what reaches the engine's ports, so no testbench run can catch them, and no directed test was added.

``take_best`` bit 8 is cleared only on the register's hold path, that is, after an edge at which no width step loads it. The register feeds the S/N pipeline (``excess``, ``partial``, ``half``, ``product``, ``score``), and the width choice reads that pipeline only where ``step_valid[5]`` marks a width step, whose ``take_best`` was loaded five edges earlier. The cleared bit reaches only pipeline values that are never chosen.

The inverted ``tag_last[3]`` changes only the width-1 branch of the ``step_row`` load. ``step_row`` reaches the ports only through ``choice_row`` and ``off_row``, which take it at ``choice_done``, and ``choice_done`` follows a width-32 step, whose row is loaded by the width-32 branch in both designs.

In the candidate list the valid entries form a prefix of the list from reset on, whatever the offers, so a pop with an invalid head shifts only invalid entries, whose fields are never sent.

With ``score_tail[1]`` stuck at 0 the tail counter runs 4, 1, 0 in place of 4, 3, 2, 1, 0, and the scorer's gate closes two cycles earlier. By then ``score_done``, ``score_busy`` and ``off_valid`` have fallen, and the two lost edges would only load ``in_row``, ``in_index``, ``in_data`` and the group tags from idle inputs. These are written again before ``in_valid`` or ``tag_valid`` marks them, and the gate opens one cycle after the next job is accepted, before ``score_start`` is sampled, as in the RTL.

Proofs
~~~~~~

The target ``make mutant-proofs`` (rules in ``tools/``) applies each mutant to a copy of the RTL, synthesizes the copy's unit, proves the netlist against the copy's own reference so that the netlist stands for the mutant, and then proves it against the reference of the unchanged RTL from a reset, with registers free (the control mutant's exception follows below). A proof of a unit covers every input sequence of that unit, and so every use of it in the engine. Every netlist matched its mutant (exit 0, 13 to 40 s). The candidate list's claim passed in 192 s and the ``step_row`` claim in 326 s. The fault run, with the list's pop stuck at 0, gave exit 1 within 3 s, so the claim can fail.

The ``take_best`` claim found no answer in its 900-s budget (exit 2). The mutant's ``take_best`` and S/N pipeline differ from the RTL's in states that the scorer reaches and agree only where ``step_valid`` marks them, and the equivalence checker found no relation between the registers that shows this. Three further 900-s runs, made by hand with the same job, gave it hint lines with these conditional equalities (``step_valid[k]`` implies an equal pipeline stage k, every other register paired), and one more compared the scorer with its boxcar peaks as boxes. All four ended undecided, so this survivor stays open and its answer rests on reading the RTL.

The control mutant needs the whole engine, because it changes the gate enable that ``ffa_control`` puts out. A claim from a reset can't decide it: it gave exit 1, and so did the RTL's own netlist against the RTL, with a trace whose only difference is the power-up value of ``m_axis_tdata`` while ``m_axis_tvalid`` is low, since that register has no reset. The target therefore makes the one-way claim that the synthesis proof makes (mode replace). Run with a 600-s budget, it found no relation between the registers (exit 2). This survivor stays open as well.

A claim that compares ``m_axis_tdata`` only while ``m_axis_tvalid`` is high was tried next, on the RTL of commit d76a8ac at 16 lanes. The equivalence checker has no condition on an output, so a wrapper (``tests/cases/ffa_engine_valid_data.v``) holds the data at zero while valid is low, in the reference and in the netlist alike. The wrapper is synthesized together with the engine, because the synthesis stages that guide the search serve only for the top that they were written for, and around the plain netlist they were set aside.

From a reset of eight cycles the two-way claim (mode reset) did not decide even the RTL's own netlist. Five runs by hand, each with a 600-s budget, took the power-up of the registers without reset at the checker's default, coupled by name or chosen after the reset, with and without the stages. All ended in exit 2. With the stages the relation was found to step, but the checker could not show that every power-up of the RTL has a start of the netlist that leads into it. The likely cause is that synthesis merged registers without reset (585 register bits of the RTL have no partner in the netlist), which can power up unlike each other in the RTL. The targets therefore make the one-way claim from the same reset (mode replace with a reset). It states that every run of the netlist from the reset is a run of the RTL from the reset, for some power-up of the RTL's registers without reset. This is the earlier one-way claim confined to the states that the reset leads to. Note that the mask is not what lets this claim be met. Without the wrapper the same claim also held for the RTL's own netlist (exit 0 in 17 s, by hand), since the RTL's power-up of ``m_axis_tdata`` can be chosen to match.

The targets ran with ``PROOF_DIR=build/mutants_valid PROOF_THREADS=4`` and a 1,200-s budget for the claim (``VALID_BUDGET``). Every netlist matched its own wrapped reference (exit 0, 22 to 30 s). The claim held for the unchanged RTL and failed on a new fault in the output stage, the reset marker sent with code 05 in place of 04, at ``m_axis_tdata[56]`` in the first beat after reset, so it can be met and can fail. The list's pop stuck at 0, applied to the whole engine, ended undecided. The search found runs in which the list's registers differ, but none that reaches a port, since the first packet that holds candidates leaves only after a whole block. That fault run is a listed miss, and it shows that the claim's search does not reach differences that take a block to show.

On the control mutant the claim ended undecided as well (exit 2). The search for a relation used up its share at 1,004 s, with ``score_tail[1]`` the only point that differs from the RTL and no run found in which a port differs. Exit 2 is no answer, and the missed list fault shows that the search would not have found a difference that takes a block to appear. This survivor stays open, and its answer still rests on the reasoning above.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Answer
     - Command
     - Result
   * - ffa_scorer: ``take_best[8]`` stuck at 0 on the hold path
     - S/N pipeline values of cycles without a width step
     - open, proof undecided
     - ``make proof-scorer_take_best``
     - exit 2 after 845 s of search (900-s budget)
   * - ffa_scorer: ``tag_last[3]`` inverted in the ``step_row`` load
     - ``step_row`` of steps other than width 32
     - proved equivalent (unit ``ffa_scorer``)
     - ``make proof-scorer_step_row``
     - exit 0 in 326 s
   * - ffa_candidates: ``head_valid`` stuck at 1 in pop
     - fields of invalid entries
     - proved equivalent (unit ``ffa_candidates``)
     - ``make proof-candidates_pop``
     - exit 0 in 192 s
   * - ffa_control: ``score_tail[1]`` stuck at 0
     - the scorer's gate closes two cycles early
     - open, proof undecided (engine)
     - ``make proof-control_score_tail``
     - exit 2 after 548 s of search (600-s budget)
   * - fault run: pop stuck at 0 in the list
     - every packet that holds candidates
     - must differ
     - ``make proof-candidates_no_pop``
     - exit 1 in 3 s
   * - ffa_control: ``score_tail[1]`` stuck at 0, data compared while valid
     - the scorer's gate closes two cycles early
     - open, proof undecided (engine from a reset, one way)
     - ``make proof-control_score_tail_valid``
     - exit 2 after 1,004 s of search (1,200-s budget)
   * - unchanged RTL, data compared while valid
     - nothing
     - must hold
     - ``make proof-engine_valid``
     - exit 0 in 26 s, 17 s on a repeat
   * - fault run: reset marker code 04 sent as 05
     - the first beat after reset
     - must differ
     - ``make proof-out_marker_valid``
     - exit 1 in 134 s, 93 s on a repeat
   * - fault run: pop stuck at 0 in the list, whole engine
     - every packet that holds candidates
     - must differ, listed miss
     - ``make proof-candidates_no_pop_valid``
     - exit 2 after 995 s of search (1,200-s budget)

The check was run again with the bench unchanged (``--out build/mutants_tests/run2``, 986 s on 3 cores) and gave the same figures: 28 of 30 caught over all modules with one proved equivalent, 18 of 20 in control logic with one set aside, the same four survivors, and ``bench_block_cycles`` 2,088. The check still counts the list and ``step_row`` mutants as survivors, because its own proof, about 20 s of solver time on the whole engine, did not decide them.
