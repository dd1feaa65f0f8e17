Stepping C1: model and testbench under both threshold rules
===========================================================

Stepping C1 offers a row to the candidate list only when its S/N is greater than the block's threshold (version 2, ID 0x46464102). A0, B0 and C0 offer it when the S/N is at least the threshold (version 1, ID 0x46464101). The rule is defined in the engine interface manual, section Scoring. C1's model and testbench are patches applied to a copy of ``tb/`` by ``make c1-source`` (``eco/c1_model.patch``, then ``eco/c1_bench.patch``), so the released bench and model stay as they are.

Model and bench
---------------

The patched model takes the threshold rule and the ID of either version. The bench reads the version from ``+version=N`` and gives it to the model, and without the plusarg both take version 2. Any version other than 1 or 2 fails the run. A second plusarg, ``+model_version=N``, gives the model the other rule than the bench's own expectations. It serves only to show that those expectations catch a rule fault that the model shares with the engine, and no run of ``design_c1.json`` sets it.

The model check (``ffa_model_check``) now reads the ID under both versions, checks the compare at the threshold, one above and one below, at 0 and 0x7FFF and at two negative thresholds, and scores a block of zeros at threshold 0 under both rules (16 candidates of rows 0 to 15 at S/N 0 under version 1, the summary alone under version 2).

Every existing bench run is kept as it was. The new run ``+test=threshold +seed=1`` is the eleventh of ``design_c1.json``. Its expectations are written in the bench as counts, rows, width and S/N values, and they are checked against the packets as received, after the usual beat-by-beat comparison with the model. Every entry is expected at width 1 (code 0). The pulse row and phase are drawn from the seed, with the row between 1 and 63.

=====  =======================================================  =========  ==================================  ==================
Block  Samples and S/N                                          Threshold  Version 1                           Version 2
=====  =======================================================  =========  ==================================  ==================
0      every sample -7, so every row scores 0                   0          rows 0 to 15, S/N 0, phase 0        summary alone
1      one sample of 100, every row scores 99 (at most 67 at    99         rows 0 to 15, S/N 99                summary alone
       the other widths)
2      as block 1                                               98         rows 0 to 15, S/N 99                rows 0 to 15, S/N 99
3      a pulse of 2 that folds to 128 at one phase of one       126        that row, S/N 127, its phase        the same
       profile, S/N 127, every other row at most 86
4      as block 3                                               127        that row, S/N 127, its phase        summary alone
5      as block 3                                               128        summary alone                       summary alone
6      the pulse at 40, width-1 gain 0xFF and the other gains   0x7FFF     that row, S/N 32,767, its phase     summary alone
       0, S/N 40,481 clamped to 32,767, other rows at most
       20,081
7      as block 6                                               0x7FFE     that row, S/N 32,767, its phase     the same
=====  =======================================================  =========  ==================================  ==================

The ID read at the start of the run must reply 0x46464101 under version 1 and 0x46464102 under version 2. Blocks 1 and 2 fill the list with 16 entries of equal S/N, and the other 48 rows are refused as equal to the last entry. Blocks 2, 3, 5 and 7 lie where both rules agree, on either side of the compare's edge.

Runs
----

C1's RTL under version 2 (run a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C1's RTL was run with the patched bench under version 2 in the sign-off's own build, with ``signoff run signoff/ffa_engine_c1.toml --only lock,design,bench -j 4 --out build/c1_bench/signoff_bench``. It passed, with all eleven runs at ``BENCH PASS`` and 0.97 s of simulation for all runs together (``rtl_simulation_s``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        14 of 14 items passed, 104 s
    SIGNOFF PARTIAL ffa_engine_c1 (not signed off): 3 passed; not run: coverage, mutants, ...

Both RTLs under both rules (runs b, c and d)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 c1-bench-rules SIM_THREADS=4`` builds the patched bench with Verilator against the released RTL and against C1's patched copy (about 13.5 minutes each, in parallel), runs the patched model check, and then every run of ``design_c1.json`` for each case below. A case that must fail passes only when the threshold run fails with a check's message, and a run that ends without a verdict fails every case. The target passed (``C1 BENCH RULES PASS``, exit 0), after ``MODEL CHECK PASS``.

==============  =======  =============  ==========  =====================================================
RTL             Version  Model version  Must        Result
==============  =======  =============  ==========  =====================================================
C1              2        2              pass        11 of 11 runs pass
released        1        1              pass        11 of 11 runs pass (run b)
released        2        2              fail        workload, extremes, review and threshold fail (run c)
C1              1        1              fail        workload, extremes, review and threshold fail (run d)
released        2        1              fail        threshold fails, 10 runs pass
C1              1        2              fail        threshold fails, 10 runs pass
==============  =======  =============  ==========  =====================================================

In run c the first failing check of the threshold run is the model comparison of the ID reply, and the uniform block of the extremes run is the first packet that differs::

    FAIL test=threshold,seed=1: BENCH FAIL: cycle 15 (13.7 ns): got reply status 0 opcode 1 address 0
      value 46464101 (tuser 1 tlast 1), expected reply status 0 opcode 1 address 0 value 46464102 (tuser 1 tlast 1)
    FAIL test=extremes,seed=1: BENCH FAIL: cycle 2640 (2489.0 ns): got candidate block 0 row 0 phase 0 width 0
      sn 0 (tuser 0 tlast 0), expected summary block 0 long 0 short 0 count 0 clips 0 (tuser 0 tlast 1)

Run d fails at the same places, the other way round. In both, the threshold run reaches its tenth error within its first three packets and ends before its own expectations are checked. The last two cases give the model the engine's rule, so only the bench's own expectations can fail. They failed at exactly the four blocks where the rules part and at the ID, and nowhere else (released RTL with version 2 expected)::

    BENCH FAIL: cycle 17271 (16286.6 ns): threshold 0, every row at S/N 0: block 0 gave 17 beats ending in
      summary block 0 long 0 short 0 count 16 clips 0 (tuser 0 tlast 1), expected 0 candidates and the summary
    BENCH FAIL: cycle 17271 (16286.6 ns): threshold 99, every row at S/N 99: block 1 gave 17 beats ...
    BENCH FAIL: cycle 17271 (16286.6 ns): threshold 127, one row at S/N 127: block 4 gave 2 beats ...
    BENCH FAIL: cycle 17271 (16286.6 ns): threshold 0x7FFF, one row at S/N 32767: block 6 gave 2 beats ...
    BENCH FAIL: cycle 17271 (16286.6 ns): ID reads 46464101, expected 46464102 for version 2
    BENCH FAIL: 5 errors in threshold

The model check was also seen to fail on a copy of the patched model whose version-1 compare was turned from ``>=`` into ``>`` (built by hand in ``build/c1_bench/model_fault``). It gave ``MODEL CHECK FAIL: 5 errors``, at the S/N equal to the threshold, at 0 and 0x7FFF, and in the zero block under version 1.

Coverage and mutants (run e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ffa_engine_c1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/c1_bench/function`` passed. Its checks took 1,182 s in all (bench 322 s with its build, coverage 323 s, mutants 521 s).

===================  ===============================  =====================================================
Check                Bar                              C1 with the patched bench
===================  ===============================  =====================================================
coverage, lines      at least 90%                     100% (701 of 701)
coverage, branches   at least 90%                     99.07% (320 of 323)
mutants, all         at least 85%                     93.3% (28 of 30 caught, 1 proved equivalent)
mutants, control     at least 70%                     90.0% (18 of 20 caught, 1 set aside by the RAM rule)
===================  ===============================  =====================================================

The three branches not reached are those of the released design, among them the negative clamp of the S/N (``ffa_scorer.sv`` line 306), which no input reaches because the S/N is never negative. The four survivors are the four of the released design, with the same numbers in the draw: ``ffa_candidates`` ``head_valid`` stuck at 1 in pop (6), ``ffa_scorer`` ``take_best[8]`` stuck at 0 (29), ``ffa_scorer`` ``tag_last[3]`` inverted in ``step_row`` (97) and ``ffa_control`` ``score_tail[1]`` stuck at 0 (106). The record of the mutant runs shows that none of them changes what reaches the ports, proved for 6 and 97 and argued from the RTL for 29 and 106, whose proofs ended undecided. No new test was added for them.

Threshold run at seeds 1 to 40 (run f)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off judges the threshold run at seed 1 alone. ``make c1-threshold-seeds`` runs it at seeds 1 to 40 (``C1_SEEDS``) on the patched bench built with Verilator against C1's RTL, with ``+version=2``, and judges each run as ``sim-bench`` does: the last line must be ``BENCH PASS`` and no line may hold ``BENCH FAIL``, so a run that ends without a verdict fails. A run must also exit with status 0 and name its own seed and version in the bench's first line, because a seed that the bench cannot read runs as another seed. ``C1_SEEDS_BUILD=released`` runs the bench built against the released RTL, and ``C1_SEEDS_VERSION`` sets the rule. The target reuses the builds of ``c1-bench-rules`` (``C1_BENCH_DIR``).

The target was run as ``make c1-threshold-seeds SIM_THREADS=4 C1_BENCH_DIR=build/findings/c1_bench``, with the released build made beside it in parallel. All 40 seeds passed. The build and the runs took 14 min 42 s, of which the 40 runs took 4 s::

    PASS seed 1
    PASS seed 2
    ...
    PASS seed 40
    40 of 40 seeds passed on the c1 build under version 2 in 4 s
    C1 THRESHOLD SEEDS PASS

The released RTL under version 1, run with ``C1_SEEDS_BUILD=released C1_SEEDS_VERSION=1``, passed at all 40 seeds as well (3 s). The target was seen to fail on four bad inputs, each with a make error:

=========================================  =====================================================================
Input                                      Result
=========================================  =====================================================================
released RTL under version 2               0 of 40 seeds passed, each failing at the ID read
seed list ``3 x``                          seed 3 passed, and seed x ran as seed 0, ended ``BENCH PASS`` and was
                                           refused because the bench named seed 0
empty seed list (``C1_SEEDS=``)            ``0 of 0 seeds passed``, failed with no seed run
a stand-in bench without a verdict         seeds 1 and 2 refused with the last line ``cycles 100`` (the stand-in,
                                           a shell script, prints the bench's first line and no verdict)
=========================================  =====================================================================

On the released RTL every seed fails at the first check of the run::

    FAIL seed 1: BENCH FAIL: cycle 15 (13.7 ns): got reply status 0 opcode 1 address 0 value 46464101
      (tuser 1 tlast 1), expected reply status 0 opcode 1 address 0 value 46464102 (tuser 1 tlast 1)
    0 of 40 seeds passed on the released build under version 2 in 2 s
    C1 THRESHOLD SEEDS FAIL, seeds missed: 1 2 3 ... 40

Weaknesses and what was not run
-------------------------------

* No mutant of the draw lies in the scorer's threshold compare or in the ID constant. The compare is tested by the rule cases above, because the released RTL differs from C1's in exactly that compare and that constant. Other faults of the compare (for example an unsigned compare) were not applied.
* The sign-off runs the threshold run at seed 1 only. Seeds 1 to 40 are run by ``make c1-threshold-seeds`` (run f), outside the sign-off and CI, and all passed on both builds (C1's RTL under version 2, the released RTL under version 1). The bench does not print the pulse row and phase that each seed draws, so the rows that the 40 seeds reached are not recorded.
* The bounds on the other rows' S/N in blocks 3 to 7 (86 and 20,081) rest on an argument that at most 32 samples of the pulse meet at one phase of any other profile. The bench states only the pulse row, and the model comparison covers the other rows.
* The phases of the 16 entries of blocks 1 and 2 are checked against the model only.
* In runs c and d the threshold run stops at its tenth error before its own expectations are checked. Those expectations are shown failing by the two cases with the other model version.
* The model takes version 2's rule for any version other than 1. Only the bench refuses other versions.
* Not run for C1: gate-level simulation, the four-state reset run (``tb/ffa_reset_x_tb.sv`` is copied into C1's source unchanged and compiled against the patched package by nobody), and the eight-lane workload.
