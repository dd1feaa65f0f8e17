Every level in CI: strict read, early checks and D0's proof
============================================================

Three faults were found in release 1.3 (commit bc4efe8). D0's output interface read ``out_valid`` 32 lines above its declaration. CI ran the early check on A0's and C0's placed designs only, and nothing in CI or ``make signoff-d0`` proved D0's synthesized netlist against its RTL, although D0's ``[[retimed]]`` entry rested on that proof and took every register of the normalizer out of sign-off's register check. This record covers the fixes, commits 20b342f to b44db00.

Strict read
-----------

IEEE 1800 requires a declaration before any reference. The project's synthesis and simulator accept a use before the declaration, so no check saw it. ``make strict-read`` elaborates the RTL of A0 (B0 and C0 share it), C1's copy and D0's copy with yosys's ``read_slang``, which enforces the rule, the clock-gate cell and the macro read from Liberty as black boxes. It first reads ``tests/cases/strict_read/use_before_declaration.sv`` and fails unless that is refused for this reason. On D0's copy before the fix::

  FAIL D0 (design_d0.json)
  .../ffa_axis_out.sv:128:19: error: identifier 'out_valid' used before its declaration

The declaration now stands with the other output-stage signals, and the read passes for A0, C1 and D0. No other case was found. D0's synthesized netlist is byte for byte the frozen one (sha256 ``c3e28d09...`` before and after, synthesized at 4 threads), and D0's ``final.def`` rebuilt from the committed files is ``9d15577d...``, the routed database of release 1.3. No ECO or metal change was needed, so no script stays behind outside the build.

D0's waiver and its proof
-------------------------

A run of sign-off's ``rtl`` check on D0 with no ``[[retimed]]`` entry (``--only rtl``, 688 s) failed with 686 of 11,593 registers' next states unmatched or different, all in seven words of the normalizer:

==========================  =========================================
Word                        Points not proved
==========================  =========================================
``u_norm.product_sum``      144 differ
``u_norm.product_carry``    96 differ
``u_norm.rounded_low``      176 unmatched
``u_norm.rounded_high``     16 unmatched
``u_norm.ld_data``          160 unmatched
``u_norm.beat_words``       83 unmatched
``u_norm.clip_words``       11 unmatched
==========================  =========================================

The first four are the carry-save product and rounding words, whose constant bits synthesis drops. The load data, beat words and clip words are loaded from the rounding words. The entry now lists those seven words in place of ``u_norm.*``, and with it the check passes (7 of 7 items, 473 s), so the normalizer's control registers (``valid``, ``discard``, ``beat_count``, ``first_beat``, ``blk_end_ok``, ``blk_end_short``, ``blk_end_long``), its offset and gain copies and its block sums are compared register by register again. 11 of 36,627 compare points (``u_out.skid_data``) rest on sign-off's random cycles, as its note says.

``make equiv-d0`` proves D0's synthesized netlist equal to its RTL in about 25 s (``EQUIVALENT``, exit 0). It runs in CI and in ``make signoff-d0``, which fails when it fails. ``make equiv-d0-fault`` runs the proof on a copy whose normalizer takes the ok flag into ``blk_end_short``, without making the netlist again: ``NOT-EQUIVALENT`` (exit 1), a difference at ``s_axis_tready`` with ``u_norm.blk_end_short`` named as the suspect.

Early checks
------------

``make early-levels`` adds the three levels that CI does not place. B0's constraints are checked on A0's placed design, since B0's cells before its ECO are A0's. C1 and D0 are checked on their synthesized netlists, which have no scan ports yet, so the early check judges no taps there and leaves inputs that drive nothing unjudged. The inputs are made in turn (C1's and D0's source copies share a sum file) and the three runs go side by side on 4 threads each. ``make early-faults`` appends ``set_false_path -from [get_ports no_such_port]`` to a copy of each level's functional constraints and runs the same check on it. Each failed::

  b0 refused: FAIL  exceptions   2 of 3 items passed, 384 s
  c1 refused: FAIL  exceptions   2 of 3 items passed, 205 s
  d0 refused: FAIL  exceptions   2 of 3 items passed, 228 s

with ``sdc`` failing too (``port 'no_such_port' not found``).

CI
--

``.ci/run`` in a fresh clone of b44db00 with no HOME, beside D0's whole sign-off run on 4 threads, passed 16 of 16 steps in 2,210 s. The machine was shared, so the figures are upper bounds. The new steps took 23 s (``strict-read``), 105 s (``equiv-d0``, D0's synthesis included) and 317 s (``early-levels``: C1's synthesis, then B0 in 250 s beside C1 and D0 in about 140 s each). The steps of release 1.3 took 1,765 s of the total, against 660 s for the whole of release 1.3's CI on the CI machine. Scaled by the same ratio, CI would take about 830 s there (an estimate), within its 20-minute aim.

Not run
-------

``make signoff`` now builds and judges every level, but it was not run in one piece. Its builds match the released ones (A0 ``66c59cce...``, C0 ``7c1d5f4b...``, C1 ``b319ceb5...`` and D0 ``9d15577d...``, rebuilt here from the committed files), and D0's whole run is recorded in ``signoff.rst``.
