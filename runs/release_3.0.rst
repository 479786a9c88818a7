Release 3.0
===========

Release 3.0 adds the 1.1 GHz speed grade to release 2.0.1's RTL, outline, macro places, pin order
and power grid, on one routed layout built for 909 ps (runs/speed_grade). This record gives the
release build and what it left unchecked.

Release build
-------------

The tree at commit 36892f6 was cloned beside the project's checkout, its build folder a link to
an empty folder, and ``make release`` was run there (SIGNOFF_JOBS 8, the flow at four threads). It
synthesized the RTL at 909 ps, built the layout through its ECO round, the views, the hand-off set
for both grades and the layout picture, ran the whole sign-off of ``signoff/fbc.toml`` and then of
``signoff/fbc_1100.toml`` under the release bars, then every own check and ``check-handoff`` in
its eight pairs. It took 58 minutes (3,463 s) and exited 0.

The routed DEF came out byte for byte as in t2 and grade_record (sha256 b7879f91e7130dbd...). The
ECO round logged the same last line as in grade_record::

  ECO: setup 52.6 ps, hold 2.1 ps, 0 slew and load violations, 0 router violations, 0 trunk pieces at the end

Both configurations gave SIGNOFF PASS under the release bars, the lock check among them, which
compared the clone with the locked files, both limits files included::

  signoff 1.6d: fbc (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 447 s
  PASS  power        4 of 4 items passed, 564 s
  PASS  sdc          23 of 23 items passed, 862 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff 1.6d: fbc_1100 (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 555 s
  PASS  power        4 of 4 items passed, 675 s
  PASS  sdc          23 of 23 items passed, 1006 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fbc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each record check compared its own configuration's rows of ``runs/signoff.csv``. Every own check
passed as in grade_record (``SCAN PASS``, ``XPROP PASS``, ``check-trunk: PASS``,
``check-clock-slew: PASS, 0 of 8092 clock network pins over 50 ps at SS, worst
u_index.u_write_gate.u_cell/GCLK 45.4 ps``), and ``check-handoff`` passed in all eight pairs with
grade_record's figures to 0.01 ps (60.85 ps setup in 1.1 GHz func SS, 151.85 ps in 1.0 GHz func
SS). The layout picture came out equal to the committed one.

CI (``.ci/run`` with an empty HOME, in a clean clone of 36892f6) passed 9 of 9 steps in 580 s,
early sign-off of both configurations on the placed design included (230 s).

Not run
-------

- Sign-off's DRC ran on 36 of the die's 150 windows, as in every release.
- The mutant proofs (``make mutant-proofs``, ``make mutant-proofs-apb``) are not part of ``make
  release``; the RTL is release 2.0's, on which they ran (runs/mutant_equivalence).
- ``make handoff-old-pick`` and ``make power-split`` ran on grade_record's build, not in the
  release build.
- The bench's twelve runs ran at 1.0 ns in both configurations; only the power workload ran at
  0.909 ns, on the final netlist in ``fbc_1100``.
