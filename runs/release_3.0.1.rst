Release 3.0.1
=============

Release 3.0.1 mends the commit handshake in ``fbc_apb_regs``, so that the documented power-on
sequence writes its first frame at the committed bases. Because the RTL changed, the block was laid
out again with release 3.0's flow, outline, macro places, pin order and power grid, and signed off
in both speed grades. Three causes that the new layouts showed were fixed on the way. This record
gives the mend, the layout runs and the release build.

The mend
--------

With no commit since an APB reset, the APB side tells the core at once that it has seen a core
reset end, so the core comes up one ``apb_clk`` cycle early. A commit written in the next cycles
raised its request only from the registered ``commit_made``, one cycle after the write, while
CTRL.enable crossed from the write's own edge. The locked bench's power-on commit sweep showed it
(run pre-bench, the RTL of release 3.0 with the locked bench)::

  FAIL  bench        15 of 16 items passed, 53 s
        fail run/test=crossings: BENCH FAIL, after: 43213.50 ns: axi: AW 0: expected addr 4c30004e00 len 5, seen addr 0000000000 len 5

The request now rises from the write in that branch too. Reading the handshake for other places
where an enable could lead its commit found one more: a commit accepted while the acknowledge of
the set taken before is still seen waits for it to fall, up to two ``apb_clk`` cycles. The enable
therefore crosses from a register of its own, ``enable_to_core``, which follows CTRL.enable but,
while an accepted commit is pending, rises only once the commit's request has been up for a
cycle. A first version let the enable rise at the request's own edge. An own bench of the register
slave, written from the interface specification, showed that this still lets the enable lead by a
core edge in silicon, since the two cross through separate synchronizers: delaying the request by
0.6 ns into its synchronizer failed 22 of its cases. The cycle of margin is the fix for that.

=============================  ==================================================  ==========
Run                            RTL                                                 Bench
=============================  ==================================================  ==========
pre-bench                      release 3.0                                         15 of 16
fix-bench                      request from the write, enable at the request's     16 of 16
                               edge
fix2-bench                     request from the write, enable one cycle after it   16 of 16
=============================  ==================================================  ==========

``make check-commit-window`` passes its 45 cases on the RTL, and ``make check-commit-window-bad``
fails the RTL before the mend, the RTL with the enable crossing from CTRL.enable, and the first
version (design review, C1 to C4).

Layout runs
-----------

Each run below is ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder, unless
given otherwise. The figures are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Run
     - Change
     - Result
     - What it showed
   * - power_on_1
     - the mend (commit cfcb99b)
     - ``sdc`` failed in both grades on every APB port; 1 trunk piece after the ECO round;
       setup +55.5 ps at 909 ps
     - ``apb_clk``'s 262 sinks had none within 1.544 ps of their mean at SS, over sign-off's 1%
       (1.08 ps)
   * - power_on_2
     - port budgets moved by the reference's distance from the mean (7aebd4d)
     - SIGNOFF PASS in both grades (28 checks each); ``check-clock-slew`` failed 11 of 7,993 pins,
       worst 56.8 ps
     - the packer's constants gate, already ``ICGx8DC``, drove ten leaf buffers at 61 ps on global
       routes, which sizing could not mend
   * - power_on_3
     - a twin for a largest gate over the 45 ps aim (9d8edb2), built in a second worktree of
       the same commit with its own build folder
     - ECO round from 18 to 0 slew and load violations, 0 trunk pieces
     - the judged layout
   * - record_3.0.1
     - power_on_3's build, copied into the checkout's build folder, whose stamps found every
       stage up to date; sign-off, own checks and hand-off at 9d8edb2 and the timing report fix
     - SIGNOFF PASS in both grades, every own check passed, ``check-handoff`` failed the 1.0 GHz
       shift pair at SS on hold (19.40 ps against sign-off's 17.23 ps), and the run was stopped
     - the hand-off session counted 2,796 sinks of ``core_clk`` in shift, against sign-off's
       6,269
   * - handoff_3.0.1
     - ``make handoff check-handoff`` on the same build, with scan enable held at the flops
       before the constraints are read (fb5369c)
     - ``check-handoff`` passes in all eight pairs
     - the hand-off shift files count sign-off's 6,269 sinks and name its reference register

In power_on_1 the trunk piece sat at a leaf buffer of the palette encoder's entry 4 value gate,
with the M6 wires of three other trunk nets and two signal nets within 0.25 um of its pin, in rows
full but for gaps of one to four sites. The ECO round's three tries routed up to eight trunk nets again and left 16 to
23 pieces each. A move of the cell was tried in a scratch copy of the ECO round and found no free spot within
4 um at which its pin would be clear of other M6 wires.
The later runs routed without a piece, so nothing of that trial was committed. The weakness stays
listed in the README.

The port budgets are written against a reference register, and sign-off restates them against the
mean clock arrival. On power_on_1's layout at SS::

  at_reference_register: apb_clk, 262 sinks, mean 108.4798, 1 candidates, reference u_apb_regs.core_down_seen$_SDFF_PP0_/CLK, 1.5442 from the mean
  fail input_delay/func: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 45 more: [0.001544, 4.002] ns against the mean clock arrival at SS (min at most 0, max at least 4)

Each delay is now moved by that distance, so the written APB delays are -1.5442 and 3998.4558 ps
against the same register and restate at the mean. In power_on_2, ``sdc`` passed 23 of 23 items
in both grades.

On power_on_2's layout sign-off's electrical check passed every pin (13 of 13 items) while::

  check-clock-slew: FAIL, 11 of 7993 clock network pins over 50 ps at SS, worst clkbuf_leaf_7__06907_/A 56.8 ps

That is the ``tool:`` item in ``signoff/pending`` again, now on sign-off's own run with the
specification's 50 ps limit in the SDC. The slew came from ``u_packer.u_constants_gate``: on
global routes its ten leaf buffers saw 61.0 ps, and the routed net 54.6 ps in the layout session.
The gate was already the kit's largest, so the sizing loop could do nothing. A gate at the
largest size that is still over the buffers' 45 ps aim now gets a twin on the same clock, enable
and test enable, which drives the five leaf buffers furthest along the net. It was the only one in
power_on_3. ``check-gated-activity`` counts 122 gates with every gated edge count equal to its
enabled cycles, the twin judged against its gate's RTL count, and sign-off's equivalence and RTL
checks pass with it.

Sign-off of record_3.0.1, both configurations (excerpt)::

  signoff 1.6d: fbc (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 321 s
  PASS  slack        42 of 42 items passed, 322 s
  PASS  power        4 of 4 items passed, 397 s
  PASS  clocks       16 of 16 items passed, 639 s
  PASS  sdc          23 of 23 items passed, 642 s
  SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff 1.6d: fbc_1100 (block, asap7)
  PASS  slack        42 of 42 items passed, 303 s
  PASS  sdc          23 of 23 items passed, 709 s
  SIGNOFF PASS fbc_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on it (excerpt)::

  check-gated-activity: PASS, 122 gates, every gated edge count equal to its enabled cycles
  SCAN PASS
  check-trunk: PASS
  check-clock-slew: PASS, 0 of 7995 clock network pins over 50 ps at SS, worst u_index.u_write_gate.u_cell/GCLK 45.8 ps
  check-commit-window: PASS
  check-commit-window-bad: PASS, the bench fails on every patched copy

CI on the record commit (``.ci/run`` with an empty HOME in a clean clone) passed 9 of 10 steps:
its early sign-off of both grades failed every port in ``sdc``. Sign-off's early check keeps the
clocks ideal after the tree and judges the delays as written, while the move to the mean had
taken the estimated arrivals on the placed block, 11 ps from the mean for ``core_clk`` and 42 ps
for ``apb_clk``::

  fail input_delay/func: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 45 more: [0.04163, 4.042] ns as written at SS (min at most 0, max at least 4)

A session whose clocks stay ideal now gets the budgets from the clock's edge, as before the tree
(ad7c7d9). The early check then passed on the same placed design (23 of 23 ``sdc`` items), and a
routed session still gave the same reference and move. The release build below rebuilt the
layout from that commit, and its routed DEF is byte for byte record_3.0.1's (sha256
b9a4e3750df8ecd6...). CI at that commit passed 10 of 10 steps (462 s in the steps).

In handoff_3.0.1 the shift SS read-back of the 1.0 GHz file gave::

  handoff-check: ok   setup slack 305.89 ps, expected 305.89 ps within 1 ps
  handoff-check: ok   hold slack 17.23 ps, expected 17.23 ps within 1 ps

Figures
-------

record_3.0.1, on power_on_3's routed layout:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.1 GHz (``fbc_1100``)
     - 1.0 GHz (``fbc``)
     - Release 3.0 (grade_record), 1.1 GHz
   * - Setup at SS, func
     - +58.4 ps
     - +149.4 ps
     - +60.9 ps
   * - Worst gating check at SS, func
     - +58.7 ps
     - +149.7 ps
     - +71.7 ps
   * - Setup at SS, shift
     - +214.9 ps
     - +305.9 ps
     - +305.3 ps
   * - Hold at FF
     - +8.0 ps
     - +8.0 ps
     - +6.2 ps
   * - Power at TT on the workload
     - 71.97 mW
     - 65.64 mW
     - 71.72 mW
   * - IR drop, worst rail
     - 0.99%
     - 0.90%
     - 1.14%
   * - Data slew at SS (sign-off electrical)
     - 74.4 ps
     - 74.4 ps
     - 74.2 ps
   * - Clock slew at SS (``check-clock-slew``)
     - 45.8 ps
     - 45.8 ps
     - 45.4 ps
   * - Skew, insertion, port skew at SS
     - 38.8, 209.4, 23.4 ps
     - the same
     - 27.6, 205.9, 13.8 ps
   * - SLVT share, hold buffers
     - 5.0% of cells, 3.70% of cell area
     - the same
     - 4.7%, 3.87%
   * - Placed cells, synthesized cells
     - 44,349, 30,154
     - the same
     - 44,029, 30,449
   * - Trunk via stacks below M6
     - 926, 0 pieces
     - the same
     - 957, 0 pieces

The worst setup path at 909 ps is the write master's W buffer from ``m_axi_wready``, and the worst
gating check the collector's entry 11 count gate, as in release 3.0. Skew rose from 27.6 to
38.8 ps, within the 40 ps target, and is the thinnest margin of the release. Mutants: 29 of 30
caught; the survivor is ``idle_busy`` (sign-off's survivor 17), which ``make mutant-proofs`` proved
equal on this RTL ("Networks are equivalent", 20 s). Release 3.0's other survivor,
``access_clear``, is not in this draw. Coverage is 100% of lines and 99.8% of branches.

A copy of the constraints with the clock-path limit set to 30 ps, run through sign-off's
electrical check alone on power_on_1's layout (run toolretry-3.0.1), passed 13 of 13 items; its
effective SDC held ``set_max_transition -clock_path 0.030000`` on both clocks, and every item
reported the 0.08 ns data limit alone. Clock network pins at SS reach 45.8 to 56.8 ps on the
layouts of this release (``check-clock-slew`` on record_3.0.1 and power_on_2), so a 30 ps limit
applied to the propagated tree would have failed pins. ``check-clock-slew`` was not run on
power_on_1 itself.

Release build
-------------

The tree at commit ad7c7d9 was cloned beside the project's checkout, its build folder a link to an
empty folder, and ``make release`` was run there (SIGNOFF_JOBS 8, the flow at four threads). It
synthesized the RTL at 909 ps, built the layout through its ECO round, the views, the hand-off set
for both grades and the layout picture, ran the whole sign-off of ``signoff/fbc.toml`` and then of
``signoff/fbc_1100.toml`` under the release bars, then every own check and ``check-handoff`` in
its eight pairs. It took about 46 minutes and ended with no error (run release_3.0.1). The ECO
round logged the same last line as the trial::

  ECO: setup 50.5 ps, hold 6.0 ps, 0 slew and load violations, 0 router violations, 0 trunk pieces at the end

The routed DEF is byte for byte record_3.0.1's (sha256 b9a4e3750df8ecd6...), and the layout
picture came out equal to the committed one. Both configurations gave SIGNOFF PASS under the
release bars, the lock check among them::

  signoff 1.6d: fbc (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 421 s
  PASS  sdc          23 of 23 items passed, 764 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff 1.6d: fbc_1100 (block, asap7)
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        42 of 42 items passed, 449 s
  PASS  sdc          23 of 23 items passed, 782 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fbc_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed as in record_3.0.1 (``check-clock-slew: PASS, 0 of 7995 clock network pins
over 50 ps at SS, worst u_index.u_write_gate.u_cell/GCLK 45.8 ps``, ``check-commit-window: PASS``),
and ``check-handoff`` passed in all eight pairs with the record's figures to 0.01 ps (58.39 ps
setup in 1.1 GHz func SS, 149.39 ps in 1.0 GHz func SS, 17.23 ps hold at SS).

Not run
-------

- The bench's twelve runs ran at 1.0 ns in both configurations; only the power workload ran at
  0.909 ns, on the final netlist in ``fbc_1100``.
- ``check-commit-window`` runs the register slave alone in RTL simulation with a core that takes
  every offer at once. Its one-edge margin stands in for the synchronizers' uncertainty; no
  gate-level or timing simulation of the crossing was run.
- ``make mutant-proofs-apb`` was not run, since ``access_clear`` is no longer drawn. The mutant
  proof of ``idle_busy`` is not part of ``make release``; it ran at commit 9d8edb2, whose RTL is
  the release's.
- The exit status of ``make release`` was not captured, since it ran in the background; its log
  holds no make error and both verdicts and every check passed.
- Sign-off's DRC ran on 36 of the die's 150 windows, as in every release.
