Release 2.0
===========

The tree at commit f7110ba was cloned into an empty folder, with an empty build folder, and
``make release`` was run there (SIGNOFF_JOBS 8, the flow at four threads). It synthesized the
gated RTL, built the layout through its ECO round, the views, the hand-off set and the layout
picture, ran the whole sign-off under the release bars, then every own check and
``check-handoff``. It took 46 minutes (2,765 s) and exited 2, because two own checks failed, as
the README lists.

The routed DEF came out byte for byte as in gating_record (sha256 98edf598b62478c9...), so the
figures of runs/clock_gating are those of this release. The layout picture was written again
from it and committed.

Verdict
-------

Sign-off gave SIGNOFF PASS under the release bars::

  PASS  slack        42 of 42 items passed, 550 s
  PASS  electrical   13 of 13 items passed, 548 s
  PASS  power        4 of 4 items passed, 1062 s
  PASS  gatesim      24 of 24 items passed, 1107 s
  PASS  mutants      2 of 2 items passed, 1177 s
  PASS  clocks       16 of 16 items passed, 1251 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures: power at TT 65.41 mW (goal 70.9 mW), setup at SS +59.9 ps in func and +292.8 ps in
shift, hold +8.2 ps, clock skew 25.9 ps, insertion 204.0 ps, port skew 16.7 ps, IR drop 0.89%,
44,026 placed cells, coverage 100% of lines and 99.8% of branches, mutants 28 of 30, and 16.000,
17.000, 16.000 and 17.000 cycles a block on the workload, incompressible, ``palette_off`` and
both CODING bits. The lock check has nothing to compare in a folder outside the project's own
checkout. The pending list's one row, the ``tool:`` item on the clock-path slew limit, has nothing
failing under it, because sign-off's timer does not apply that limit; ``check-clock-slew`` stands
in for it.

The own checks::

  XPROP PASS after 455 watched cycles and 16 write beats
  check-xprop-bad: PASS, check-xprop fails on both patched groups
  check-gate-assertion: PASS
  check-gated-activity: PASS, 121 gates, every gated edge count equal to its enabled cycles
  SCAN PASS
  check-vt: PASS
  check-trunk: FAIL
  check-pipe: PASS
  check-clock: PASS
  check-clock-slew: PASS, 0 of 7964 clock network pins over 50 ps at SS, worst u_index.u_write_gate.u_cell/GCLK 45.7 ps
  check-grade-read: PASS
  check-entries: PASS

``check-trunk`` failed on 13 pieces below M6, the same as on gating_record::

  FAIL: _06939_: wire on M5 from (92.220, 30.736) to (92.220, 31.116), 0.380 um, past 5 M6 tracks
  FAIL: clknet_5_26__f_core_clk: via stack from M5 at (78.972, 31.696) stands on no pin of the net
  FAIL: clknet_5_26__f_core_clk: wire on M4 from (81.372, 31.116) to (81.612, 31.116), 0.240 um, past 4 M5 tracks, not from a via below to a via above

``check-handoff`` failed on the functional constraints at SS and passed the other three::

  func_ss: handoff-check: FAIL setup slack 61.15 ps, expected 59.93 ps within 1 ps
  func_ss: handoff-check: ok   hold slack 22.43 ps, expected 22.30 ps within 1 ps
  func_ff against sign-off: ok   setup slack 250.49 ps, expected 249.61 ps within 1 ps
  shift_ss against sign-off: ok   setup slack 292.79 ps, expected 292.79 ps within 1 ps
  shift_ff against sign-off: ok   hold slack 8.17 ps, expected 8.17 ps within 1 ps

Both are open items of the README, with their causes.

CI (``.ci/run`` with an empty HOME, in a clean clone of f7110ba) passed 9 of 9 steps.

Not run
-------

- Sign-off's DRC ran on 36 of the die's 150 windows, as in every release.
- The mutant proofs (``make mutant-proofs``, ``make mutant-proofs-apb``) are not part of ``make
  release``; they ran at commit c8e8b8d on the same RTL (runs/mutant_equivalence).
