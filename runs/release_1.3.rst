Release 1.3
===========

The tree at commit dd38081 was cloned into an empty folder, with an empty build folder, and
``make release`` was run there (SIGNOFF_JOBS 8, the flow at four threads). It built release 1.2's
flow and ECO round, then ECO 1 on that database, the views and the hand-off set from the ECO's
database and the layout picture, ran the whole sign-off of both configurations under the release
bars, then every own check on both databases and ``check-handoff`` on the ECO's views. It took 80
minutes (4,787 s) and exited 0.

Release 1.2's routed DEF came out byte for byte as in release_1.2 (sha256 07a4f7a884d4bed8...),
and the ECO's DEF as in eco1_record (sha256 faacd562586e83e0...), so the figures of runs/eco1
are those of this release, and the layout picture is the one committed.

Verdict
-------

Both configurations gave SIGNOFF PASS under the release bars, and every own check passed, so
release 1.3 is signed off by the project's rule::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  frozen       9 of 9 items passed, 330 s
  PASS  electrical   13 of 13 items passed, 578 s
  PASS  slack        42 of 42 items passed, 580 s
  PASS  mutants      2 of 2 items passed, 1226 s
  PASS  clocks       16 of 16 items passed, 1530 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fbc_eco1: 30 passed; not applicable: lock, antenna, levels, faults

CI (``.ci/run`` with an empty HOME, in a clean clone of dd38081) passed 10 of 10 steps in 625 s.
Its new step, the bench of the patched copy, took 85 s.

The lock check has nothing to compare in a folder outside the project's own checkout. Each
configuration has one pending row, the ``tool:`` item on the clock-path slew limit, with nothing
failing under it, because sign-off's timer does not apply that limit; ``check-clock-slew`` stands
in for it on each database.

Figures
-------

=============================  ==================  ==================
Sign-off figure                fbc (release 1.2)   fbc_eco1
=============================  ==================  ==================
Setup at SS, func              +75.4 ps            +64.1 ps
Setup at SS, shift             +113.8 ps           +97.0 ps
Hold at FF                     +6.3 ps             +6.3 ps
Worst data slew at SS          73.5 ps             65.9 ps
Clock skew, insertion at SS    17.8 ps, 168.5 ps   17.7 ps, 169.2 ps
Port skew                      8.4 ps              8.4 ps
Power at TT                    79.038 mW           78.783 mW
IR drop, VDD and VSS           0.90%, 1.07%        0.88%, 1.07%
Placed cells                   45,907              46,190
Cell area                      6,391.7 um2         6,413.5 um2
Wire length                    318,444 um          323,135 um
Cells added, removed, moved    n/a                 633, 350, 0
Nets rerouted                  n/a                 1,704
=============================  ==================  ==================

The two power figures rest on different workload runs, since the patched bench's workload run
ends with the coding cases (runs/eco1).

Own checks
----------

On release 1.2's database::

  scan chains: PASS, 6516 registers in 16 chains
  ok    SLVT 2.7% of cells, at most 32%
  ok    hold buffers 2.17% of cell area, under 8%
  check-clock-slew: PASS, 0 of 7278 clock network pins over 50 ps at SS, worst clkbuf_0_core_clk/A 46.0 ps
  check-entries: PASS

On the ECO's database::

  XPROP PASS after 455 watched cycles and 16 write beats
  scan chains: PASS, 6524 registers in 16 chains
  SCAN PASS
  ok    SLVT 2.9% of cells, at most 32%
  ok    hold buffers 2.16% of cell area, under 8%
  check-clock-slew: PASS, 0 of 7286 clock network pins over 50 ps at SS, worst clkbuf_0_core_clk/A 46.5 ps
  check-floorplan: 100 passed, 0 failed
  check-handoff: PASS

``check-handoff`` on the ECO's views against this run's parasitics::

  func_ss against sign-off: ok   setup slack 64.08 ps, expected 64.08 ps within 1 ps
  func_ss against sign-off: ok   hold slack 19.51 ps, expected 19.72 ps within 1 ps
  shift_ff against sign-off: ok   hold slack 5.75 ps, expected 6.32 ps within 1 ps

Not run in this release: the patched bench at 48 palette entries (``make check-entries`` runs the
release's bench), and ``make mutant-proofs`` and ``make mutant-proofs-eco1``, which run outside
``make release`` (runs/mutant_equivalence).
