Release 2.0.1
=============

Release 2.0.1 keeps release 2.0's RTL, outline and grid. It routes the clock trunk anew
(runs/trunk_release_2.0.1) and names the port budgets' reference register by a written rule, so
that the hand-off constraints match sign-off. This record gives the hand-off findings, the
retried ``tool:`` item, the record run and the release build.

Reference register of the port budgets
--------------------------------------

Sign-off's rule is its helper's ``at_mean_arrival`` (``signoff help timing``, and the helper that
the constraints source): the register whose mean of early and late clock arrival lies nearest the
mean over the clock's sinks, at every corner, ties going to the name that sorts first; the
register files, as macros of the layout database, and the clock gates are no sinks. Sign-off
reads the layout database. The session that resolves the hand-off files reads the netlist, where
the helper cannot tell the register files from other cells, so it counted their six clock pins
among the sinks.

Both sessions were repeated on gating_record's layout, with sign-off's SS parasitics, listing the
helper's ranking (mean of early and late arrival, distance from the mean in ps)::

  hand-off session (netlist), 6,275 sinks, mean 203.97844 ps
    0.00057  u_palette_encoder.palette_value[142]$_DFF_P_/CLK
    0.00085  u_axi_writer.g_base_set[0].set_palette_base[28]$_SDFF_PP0_/CLK
    0.00088  u_packer.meta_write_data[35]$_DFF_P_/CLK
  sign-off's session (database), 6,269 sinks, mean 203.97748 ps
    0.00009  u_packer.meta_write_data[35]$_DFF_P_/CLK
    0.00028  u_delta_encoder.delta_widths[7]$_DFF_P_/CLK
    0.00073  u_palette_encoder.palette_value[72]$_DFF_P_/CLK

The six register-file pins moved the mean by 0.001 ps, which was enough to change the pick; the
two picks' late arrivals differ by 1.2 ps, which is what ``check-handoff`` saw at func SS in
release 2.0 (61.15 ps against 59.93 ps). The parasitics were not the cause: the hand-off SPEF and
sign-off's equal each other line for line but for the date.

The rule in ``constraints/port_reference.tcl`` (doc/integration.rst, "Standalone constraints")
leaves the register files and gates out by their cells, takes candidates within 0.5 ps of the
least distance and the first of them by name. On the same layout both sessions then gave::

  at_reference_register: core_clk, 6269 sinks, mean 203.9775, 1019 candidates, reference u_apb_regs.axi_error_flag$_SDFFE_PP0P_/CLK
  at_reference_register: apb_clk, 261 sinks, mean 117.1737, 7 candidates, reference u_apb_regs.committed_data_base[10]$_DFF_P_/CLK

A register pin without a finite arrival is no sink. The first version of the rule stopped on an
infinite arrival in the hand-off session of shift mode, whose timer passes no edge through a gate
with its test enable held at 1; there it now counts 2,796 sinks of ``core_clk``, against 6,269 in
sign-off's session, so in shift the two may still name different registers (README, open items).

On trunk_record's layout ``check-handoff`` passes in all four pairs, equal to 0.01 ps::

  func_ss against sign-off: ok   setup slack 67.41 ps, expected 67.41 ps within 1 ps
  func_ss against sign-off: ok   hold slack 16.45 ps, expected 16.45 ps within 1 ps
  func_ff against sign-off: ok   setup slack 254.52 ps, expected 254.52 ps within 1 ps
  func_ff against sign-off: ok   hold slack 7.80 ps, expected 7.80 ps within 1 ps
  shift_ss against sign-off: ok   setup slack 162.12 ps, expected 162.12 ps within 1 ps
  shift_ss against sign-off: ok   hold slack 16.45 ps, expected 16.45 ps within 1 ps
  shift_ff against sign-off: ok   setup slack 586.88 ps, expected 586.88 ps within 1 ps
  shift_ff against sign-off: ok   hold slack 7.80 ps, expected 7.80 ps within 1 ps
  check-handoff: PASS

The check was seen failing with the old pick in release 2.0 (runs/release_2.0, func SS, 1.22 ps).
``make handoff-old-pick`` resolves the functional SS file again with the helper's pick in place
of the rule and reads it back against the same sign-off run. On trunk_record's layout the old
pick names other registers than the rule, but the read-back still agrees, because no port path
is among the worst at func SS on this layout::

  old pick: reference_pin [get_pins {u_apb_regs.committed_meta_base[10]$_DFF_P_/CLK}] reference_pin [get_pins {u_collector.sample_pixel[1][7]$_DFF_P_/CLK}]
  rule:     reference_pin [get_pins {u_apb_regs.axi_error_flag$_SDFFE_PP0P_/CLK}] reference_pin [get_pins {u_apb_regs.committed_data_base[10]$_DFF_P_/CLK}]
  func_ss with the old pick against sign-off: ok   setup slack 67.41 ps, expected 67.41 ps within 1 ps
  func_ss with the old pick against sign-off: ok   hold slack 16.45 ps, expected 16.45 ps within 1 ps

So on this layout the old pick would not have failed the check; the rule matters where a port
path is among the worst, as in release 2.0.

The ``tool:`` item, tried again
-------------------------------

The pending list's one ``tool:`` row says that sign-off's electrical check holds a propagated
clock tree to the 80 ps data limit instead of the SDC's 50 ps clock-path limit. It was tried again
with signoff 1.6d, the version on this machine, on release 2.0's trial try-b, whose five clock gate
output pins at 54.9 to 62.9 ps ``check-clock-slew`` fails (run toolretry-2.0.1,
``signoff run --only electrical -D results=build/signoff/try-b/layout -D stage=final``)::

  PASS  electrical   13 of 13 items passed, 203 s
          note: nothing fails under the pending row fbc:electrical:slew/func/SS in signoff 1.6d: remove the row if its fault is mended

The check still passes pins over the clock limit, so the row stays and ``check-clock-slew``
stands in (45.9 ps at most on trunk_record).

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` at commit 58c4107 (the flow from the floorplan, four
threads, SIGNOFF_JOBS 8) built the layout of trunk-a again byte for byte and gave::

  PASS  slack        42 of 42 items passed, 681 s
  PASS  electrical   13 of 13 items passed, 680 s
  PASS  power        4 of 4 items passed, 816 s
  PASS  routing      6 of 6 items passed, 871 s
  PASS  clocks       16 of 16 items passed, 1338 s
  PASS  sdc          23 of 23 items passed, 1340 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check ran and passed in the project's own checkout. The own checks all passed::

  XPROP PASS after 455 watched cycles and 16 write beats
  check-xprop-bad: PASS, check-xprop fails on both patched groups
  check-gate-assertion: PASS
  check-gated-activity: PASS, 121 gates, every gated edge count equal to its enabled cycles
  SCAN PASS
  check-vt: PASS
  check-trunk: PASS
  check-pipe: PASS
  check-clock: PASS
  check-clock-slew: PASS, 0 of 7964 clock network pins over 50 ps at SS, worst u_index.u_write_gate.u_cell/GCLK 45.9 ps
  check-grade-read: PASS
  check-entries: PASS
  check-handoff: PASS

The figures are in the README's targets table. The worst functional setup path at SS is a
register path, and in shift the worst is the 1 ns bound on ``core_rst_n`` through the test-mode
reset bypass (+162.1 ps; +292.8 ps was the worst in shift in release 2.0).

Release build
-------------

The tree at commit 6ef5d6b was cloned beside the project's checkout, its build folder a link to
an empty folder, and ``make release`` was run there (SIGNOFF_JOBS 8, the flow at four threads). It
synthesized the RTL, built the layout through its ECO round, the views, the hand-off set and the
layout picture, ran the whole sign-off under the release bars, then every own check and
``check-handoff``. It took 42 minutes (2,542 s) and exited 0.

The routed DEF came out byte for byte as in trunk-a and trunk_record (sha256
d31662f1cecbc37b...), and the layout picture equal to the committed one. The trunk stage and the
ECO round logged the same lines as in trunk_record (1 piece after the rounds, 0 after the ECO's
first try). Sign-off gave SIGNOFF PASS under the release bars, now with the lock check, which
compared the clone with the locked files::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  slack        42 of 42 items passed, 710 s
  PASS  electrical   13 of 13 items passed, 709 s
  PASS  power        4 of 4 items passed, 713 s
  PASS  clocks       16 of 16 items passed, 1182 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed as in trunk_record (``check-trunk: PASS``, ``check-clock-slew: PASS, 0 of
7964 clock network pins over 50 ps at SS, worst u_index.u_write_gate.u_cell/GCLK 45.9 ps``), and
``check-handoff`` passed in all four pairs with the same figures to 0.01 ps. The pending list's
``tool:`` row has nothing failing under it, as sign-off notes, because its timer does not apply
the clock-path limit; ``check-clock-slew`` stands in.

CI (``.ci/run`` with an empty HOME, in a clean clone of 6ef5d6b) passed 9 of 9 steps in 558 s.

Not run
-------

- Sign-off's DRC ran on 36 of the die's 150 windows, as in every release.
- The mutant proofs (``make mutant-proofs``, ``make mutant-proofs-apb``) are not part of ``make
  release``; the RTL is release 2.0's, on which they ran (runs/mutant_equivalence).
- ``make handoff-old-pick`` ran on trunk_record's build, not in the release build.
