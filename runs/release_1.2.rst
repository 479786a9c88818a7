Release 1.2 (stopped)
=====================

The tree at commit dfcaf6d, the flow of runs/power_recovery with its record closure_record_1.2,
was cloned into an empty folder with an empty build folder, and ``make release`` was run there
(SIGNOFF_JOBS 8, the flow at four threads). The flow, the ECO round and the views were built,
and the trunk rounds went as in closure_record_1.2 (19, 5, 2, 1 and no piece). The target then
stopped after 850 s, while building the hand-off set, before sign-off ran::

  handoff-check: ok   setup slack 106.17 ps, expected 106.17 ps within 1 ps
  handoff-check: FAIL hold slack 22.27 ps, expected 21.10 ps within 1 ps
  Error: handoff_check.tcl, 27 worst slack of fbc_shift_ss.sdc differs from the expected

There is therefore no release 1.2. Release 1.1 (commit fcdaddf, runs/release_1.1) stays the
signed-off release.

Cause
-----

The check reads the standalone SDC of shift mode at SS back in OpenSTA with the hand-off views,
and compares its worst slack with the block's own constraints read by OpenSTA on the same views.
The own constraints take each port's delay from the register whose clock arrival lies nearest
the mean, and the standalone file names that register as the ``-reference_pin``. The file is
written by the layout tool's timer, which picks the nearest register by its own arrivals, and
those lie up to 1.4 ps from OpenSTA's, as the integration notes say. Here the two timers picked
different registers, and the hold slack of the port paths in shift mode moved by 1.17 ps, past
the check's 1 ps. The standalone file reads hold 1.17 ps better than the block's own
constraints, so a parent would see that port's hold slightly too good. In release 1.1 the same
comparison gave 21.03 against 21.03 ps.

We did not confirm which port and register the two timers chose. The standalone files are now
resolved in OpenSTA itself, from the hand-off netlist, so that the reference register is the one
that the own constraints take. With that change ``make handoff`` on closure_record_1.2's layout
passed, and every file read back with the same worst slacks as the own constraints, shift mode at
SS included (hold 21.10 against 21.10 ps).

``make check-handoff``, which holds the same files to sign-off's worst slacks on sign-off's own
parasitics, then failed on that layout against the record run closure_record_1.2 (a partial
sign-off, whose FF figures are those of its slack check)::

  func_ss against sign-off: ok   setup slack 75.40 ps, expected 75.40 ps within 1 ps
  func_ss against sign-off: ok   hold slack 20.00 ps, expected 19.33 ps within 1 ps
  handoff-check: FAIL setup slack 253.24 ps, expected 254.26 ps within 1 ps
  handoff-check: ok   hold slack 6.96 ps, expected 6.27 ps within 1 ps

A file that names its reference register carries the choice of the timer and parasitics that
resolved it, while sign-off picks its own on its own parasitics, so the two can still differ by
about a picosecond, here 1.02 ps at FF. We did not run the check with the layout tool's files on
this layout, so we do not know whether they would have passed it. Writing the resolved port
delays as plain numbers from the mean arrival, without a reference register, would take the
choice out of both comparisons. That, and the release from a fresh clone, remain to do.

Figures of the flow
-------------------

What the flow of this commit gives comes from closure_record_1.2 (sign-off's slack, power,
routing, size and placement checks only): 79.038 mW at TT, setup +75.4 ps at SS, hold +6.3 ps at
FF, SLVT 2.7% of cells, ``check-trunk`` passing. Its clocks, electrical, IR and DRC checks have not
run on it.
