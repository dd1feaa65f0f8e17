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

After the scorer rework the mutant run (``--only design,bench,coverage,mutants`` on the changed RTL, 593 s) passed both bars with four survivors: the unchanged ``ffa_candidates`` and ``ffa_control`` ones above, and two new ones in the scorer, ``take_best`` bit 8 stuck at 0 and ``tag_last[3]`` inverted as the condition in ``step_row``. These two have not been studied yet, and stand as open survivors that need a better test or a reasoned answer.
