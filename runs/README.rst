Runs
====

Each row is one run of the flow or of synthesis alone. Slack is setup at SS with the grade's
derates and 30 ps of uncertainty, read from the flow's report of that stage with ideal clocks
before the tree, or from sign-off's slack check on extracted parasitics for a routed run. Hold is
at FF. DRC counts markers of the kit's deck outside the rules that stock blocks break too. Area is standard-cell area from the synthesis report, or the flow's
design area (cells and the six register files) after placement. A record of each run that decided
something is beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `trial_synthesis`_
     - 32 entries, balanced
     - synthesis
     - 0 (estimate)
     - n/a
     - not read
     - n/a
     - n/a
     - 35,722
     - 4,511 cells, 1,275 macros
   * - `first_placement`_
     - 32 entries, balanced
     - detailed placement
     - -60.5
     - -2,736
     - -15.5 (before the tree)
     - 9% of the die over capacity (estimate)
     - not run
     - 49,090 placed
     - 7,554
   * - `cell_choice`_ (a)
     - 32 entries, balanced, no fractional drives
     - detailed placement
     - -238.7
     - -22,542
     - not read
     - not read
     - not run
     - 46,656 placed
     - 7,982
   * - `cell_choice`_ (b)
     - 32 entries, speed, no fractional drives
     - detailed placement
     - -61.7
     - -944
     - not read
     - not read
     - not run
     - 48,387 placed
     - 8,201
   * - `palette_size`_
     - 28 entries, speed, no fractional drives, port paths fixed
     - detailed placement
     - +23.1
     - 0
     - not read
     - not read
     - not run
     - 45,058 placed
     - 7,765
   * - `first_route`_
     - 28 entries, speed
     - GDS, whole sign-off
     - +26.1
     - 0
     - +9.7
     - none left after detailed routing
     - 8 (M6.W.2)
     - 52,774 placed
     - 7,203 cells
   * - `routed_24`_
     - 24 entries, speed, after the ECO round
     - GDS, whole sign-off
     - +26.7
     - 0
     - +9.4
     - none left after detailed routing
     - 6 (M6.W.2)
     - 47,733 placed
     - 6,582 cells, 1,319 macros

   * - `final_24`_
     - 24 entries, denser grid over the register files, after the ECO round
     - GDS, whole sign-off (SIGNOFF PASS)
     - +92.7
     - 0
     - +10.2
     - none left after detailed routing
     - 0
     - 46,954 placed
     - 6,525 cells, 1,319 macros

   * - `skew_trial`_
     - 24 entries, clock-gate move changed (not taken)
     - GDS, sign-off clocks, slack, electrical
     - met
     - 0
     - -17.5 (SS), -16.6 (FF)
     - none left after detailed routing
     - not run
     - not read
     - not read

   * - `skew_closed`_ (run B)
     - 24 entries, clock-gate move fixed, wider input stage region, test_mode free in the flow
     - GDS, sign-off clocks, slack, electrical
     - +26.7
     - 0
     - +10.2
     - none left after detailed routing
     - not run
     - not read
     - not read

   * - `final_24b`_
     - as skew_closed run B, from an empty build folder
     - GDS, whole sign-off (SIGNOFF PASS), every own check
     - +26.7
     - 0
     - +10.2
     - none left after detailed routing
     - 0
     - 46,003 placed
     - 6,410 cells, 1,319 macros

   * - `slew_margin_trial`_
     - as final_24b, ECO slew repair with a 10% margin (not taken)
     - ECO round, sign-off parasitics, electrical, slack, clocks
     - +24.3
     - 0
     - +4.1
     - none left after detailed routing
     - not run
     - not read
     - not read

   * - `closure_margins`_ (trial A)
     - 24 entries, setup margin 60 ps, route-stage design repair, clock split at the tree step,
       M5 slide
     - GDS, sign-off clocks, slack, electrical
     - +72.8
     - 0
     - +10.3
     - none left after detailed routing
     - not run
     - not read
     - not read

   * - `closure_margins`_ (trial B)
     - as A, root never split
     - GDS, sign-off clocks, slack, electrical
     - +88.2
     - 0
     - +10.0
     - none left after detailed routing
     - not run
     - not read
     - not read

   * - `closure_margins`_ (trial C)
     - as B, collector in a region (not taken)
     - global route failed
     - not read
     - not read
     - not read
     - 2,644 tracks over capacity
     - not run
     - not read
     - not read

   * - `closure_margins`_ (trial D)
     - as B, clock drivers judged on global routes, BUFx24 SLVT
     - GDS, sign-off slack, electrical
     - +80.3
     - 0
     - not read
     - none left after detailed routing
     - not run
     - not read
     - not read

   * - `closure_margins`_ (trial E)
     - as D, two free sites beside trunk cells (not taken)
     - GDS, sign-off slack, electrical
     - +69.4
     - 0
     - not read
     - none left after detailed routing
     - not run
     - not read
     - not read

   * - `closure_margins`_ (closure_record)
     - trial D, views, hand-off and whole sign-off with --record
     - GDS, whole sign-off (SIGNOFF PASS), own checks (check-trunk and check-clock fail)
     - +80.3
     - 0
     - +5.8
     - none left after detailed routing
     - 0
     - 45,835 placed
     - 6,447 cells, 1,319 macros

   * - `release_1.0`_
     - closure_record's flow at commit 99cb0be, fresh clone, empty build folder, ``make release``
     - GDS, hand-off set, whole sign-off under the release bars (SIGNOFF PASS), own checks
       (check-trunk and check-clock fail)
     - +80.3
     - 0
     - +5.8
     - none left after detailed routing
     - 0
     - 45,835 placed
     - 6,447 cells, 1,319 macros

   * - `trunk_first`_ (trials 1 to 12)
     - release_1.0's netlist; trunk routed before the signal nets, cells at trunk pieces moved
       or mirrored, trunk held through the ECO round
     - route stage (trial 1) or GDS and ECO round (trials 2 to 12), ``make check-trunk``
     - flow only (+60.9 to +80.0 after the ECO round)
     - 0
     - flow only
     - none left after detailed routing
     - not run
     - not read
     - not read

   * - `skew_rebalance`_ (trials 2 to 12)
     - release_1.0's netlist; tree buffers balanced by Vt on global routes and in the ECO round
     - GDS and ECO round
     - flow only
     - 0
     - flow only
     - none left after detailed routing
     - not run
     - not read
     - not read

   * - closure_record_1.1 (`trunk_first`_, `skew_rebalance`_)
     - trial 12 of both, sign-off's slack, clocks, power, routing, size and placement checks with
       --record
     - GDS, those checks, own checks (check-trunk, check-clock, check-clock-slew and check-vt pass)
     - +99.5
     - 0
     - +4.3
     - none left after detailed routing
     - not run
     - 45,721 standard cells
     - 6,447 cells, 1,319 macros

   * - `release_1.1`_
     - closure_record_1.1's flow at commit fcdaddf, fresh clone, empty build folder,
       ``make release``
     - GDS, hand-off set, whole sign-off under the release bars (SIGNOFF PASS), every own check
       passes
     - +99.5
     - 0
     - +4.3
     - none left after detailed routing
     - 0
     - 45,721 placed
     - 6,447 cells, 1,319 macros

   * - `collector_placement`_ (trials 1 to 9)
     - release_1.0's netlist and flow; collector held together by a region, a cluster or a fence
     - global route (trial 8 also GDS, ECO round, sign-off slack, electrical and clocks)
     - own reading on global routes, -296.3 to +89.9; trial 8 at sign-off +88.6
     - 0 (trial 8)
     - trial 8 at sign-off +6.1
     - 3 to 1,090 tracks after the route stage (trial 2 stopped at first routes)
     - not run
     - 44,058 to 47,781
     - not read

   * - `power_recovery`_ (attempts 1 and 3, tree run)
     - release_1.1's flow with the collector region and setup margins by stage; 3 adds power
       recovery on global routes; the tree run adds larger leaf clusters
     - GDS, ECO round, sign-off power and slack
     - +75.7, +74.4, +73.2
     - 0
     - +6.5, +3.8, +9.0
     - none left after detailed routing
     - not run
     - 45,905 (attempt 3), 44,094 (tree run)
     - 6,392 cells (attempt 3), 6,591 (tree run)

   * - `power_recovery`_ (attempt 2)
     - attempt 1 with power recovery in the ECO round, on extracted wires
     - ECO round stopped with 80,943 router violations
     - +49.8 (flow)
     - 0
     - +6.1 (flow)
     - 80,943 router violations
     - not run
     - not read
     - not read

   * - closure_record_1.2 (`power_recovery`_)
     - attempt 3 with the trunk rounds searching up to eight rows, sign-off's slack, power,
       routing, size and placement checks with --record
     - GDS, those checks, own checks (check-trunk and check-vt pass)
     - +75.4
     - 0
     - +6.3
     - none left after detailed routing
     - not run
     - 45,907 standard cells
     - 6,392 cells, 1,319 macros

   * - `release_1.2`_ (stopped)
     - closure_record_1.2's flow at commit dfcaf6d, fresh clone, empty build folder,
       ``make release``
     - GDS and views; stopped at the hand-off read-back of the shift mode's SDC at SS, before
       sign-off
     - not run
     - not run
     - not run
     - none left after detailed routing
     - not run
     - not read
     - not read

   * - `release_1.2`_
     - closure_record_1.2's flow at commit 2c4c432, with the hand-off SDC resolved in OpenSTA
       and the hand-off SPEF from the open extractor; fresh clone, empty build folder,
       ``make release``
     - whole sign-off under the release bars (SIGNOFF PASS), own checks, ``check-handoff``
     - +75.4
     - 0
     - +6.3
     - none left after detailed routing
     - no marker in the judged rules
     - 45,907 placed
     - 6,392 cells, 1,319 macros
   * - `eco1`_ (eco1_record)
     - release 1.2's database with ECO 1, the coding restriction, at commit ada0d8a: patched
       synthesis, 166 compare points, 519 cone cells and 8 registers copied in, 350 dead gates
       removed, ``make eco1``
     - ECO routed and repaired, whole sign-off of ``fbc_eco1`` (SIGNOFF PASS), own checks,
       ``check-handoff``
     - +64.1
     - 0
     - +6.3
     - none left after detailed routing
     - no marker in the judged rules
     - 46,190 placed
     - 6,413 cells, 1,319 macros
   * - `release_1.3`_
     - eco1_record's flow at commit dd38081, release 1.2's database and ECO 1 on it; fresh
       clone, empty build folder, ``make release``
     - whole sign-off of both configurations under the release bars (SIGNOFF PASS), own checks
       on both databases, ``check-handoff`` on the ECO's views
     - +64.1
     - 0
     - +6.3
     - none left after detailed routing
     - no marker in the judged rules
     - 46,190 placed
     - 6,413 cells, 1,319 macros
   * - `clock_gating`_ (rtl-gating)
     - the gated RTL, 121 clock gates, at commit c8e8b8d
     - synthesis
     - +255.8 (estimate)
     - n/a
     - not read
     - n/a
     - n/a
     - 30,533
     - 5,718.0
   * - `clock_gating`_ (try-a to try-d)
     - the gated RTL, four clock tree schemes, commits e26fa42 to 4d3c797
     - routed through the ECO round; sign-off clocks, slack and electrical, try-d whole
     - +69.9 to +86.4
     - 0
     - +5.0 to +7.9
     - none left after detailed routing
     - not run (try-d: no marker in the judged rules)
     - 44,094 placed (try-d)
     - 6,271 cells, 1,319 macros (try-d)
   * - `clock_gating`_ (gating_record)
     - the gated RTL with the buffer behind each register group gate taken out, commit 8934c71
     - routed through the ECO round, whole sign-off with ``--record`` (SIGNOFF PASS), own checks
     - +59.9
     - 0
     - +8.2
     - none left after detailed routing
     - no marker in the judged rules
     - 44,026 placed
     - 6,306 cells, 1,319 macros
   * - `release_2.0`_
     - gating_record's flow at commit f7110ba; fresh clone, empty build folder, ``make release``
     - whole sign-off under the release bars (SIGNOFF PASS), own checks (``check-trunk`` and
       ``check-handoff`` fail), ``check-handoff``
     - +59.9
     - 0
     - +8.2
     - none left after detailed routing
     - no marker in the judged rules
     - 44,026 placed
     - 6,306 cells, 1,319 macros

   * - `trunk_release_2.0.1`_ (trunk-a, trunk_record)
     - release 2.0's RTL, outline and grid; trunk rounds that route again only the nets at the
       pieces, trunk ECO round, the written reference rule in the constraints, commits 1373a8a
       and later
     - routed through the ECO round (0 trunk pieces), whole sign-off with ``--record`` (SIGNOFF
       PASS), own checks and ``check-handoff`` (all pass)
     - +67.4
     - 0
     - +7.8
     - none left after detailed routing
     - no marker in the judged rules
     - 44,266 placed
     - 6,351 cells, 1,319 macros

   * - `release_2.0.1`_
     - trunk_record's flow at commit 6ef5d6b; fresh clone beside the project's checkout, empty
       build folder, ``make release``
     - whole sign-off under the release bars with the lock check (SIGNOFF PASS), own checks,
       ``check-handoff`` (all pass)
     - +67.4
     - 0
     - +7.8
     - none left after detailed routing
     - no marker in the judged rules
     - 44,266 placed
     - 6,351 cells, 1,319 macros

   * - `speed_grade`_ (before-909)
     - release 2.0.1's layout, rebuilt from commit 6ef5d6b (DEF d31662f1...), timed at 909 ps
     - ``signoff run signoff/fbc_1100.toml --only timing`` (setup in func at SS fails)
     - -23.6 (909 ps)
     - -283.5
     - +7.8
     - none left after detailed routing
     - not run
     - 44,266 placed
     - 6,351 cells, 1,319 macros

   * - `speed_grade`_ (t1)
     - layout built for 909 ps (``CORE_PERIOD`` 909 in the flow and synthesis)
     - clock tree stage, stopped by the legalizer's placement check (three compare array gates
       moved out of their region)
     - not read
     - n/a
     - n/a
     - n/a
     - not run
     - not read
     - 6,913 um2 placed

   * - `speed_grade`_ (t1b)
     - t1 with tree cells kept in their regions and ``scan_en``'s setup over the whole period
     - routed through the ECO round (1 trunk piece), sign-off timing of both grades (t1-909,
       t1-1000, all slack items pass)
     - +58.7 (909 ps), +149.7 (1,000 ps)
     - 0
     - +6.0
     - none left after detailed routing
     - not run
     - 44,028 standard cells
     - 6,278 cells

   * - `speed_grade`_ (t2)
     - t1b with the failing trunk net routed alone from its second try
     - routed through the ECO round (0 trunk pieces), whole sign-off of both grades with
       ``--record`` (sdc fails on the APB ports in both)
     - +60.9 (909 ps), +151.9 (1,000 ps)
     - 0
     - +6.2
     - none left after detailed routing
     - no marker in the judged rules
     - 44,029 placed
     - 6,278 cells, 1,319 macros

   * - `speed_grade`_ (grade_record)
     - t2 with the reference rule's 0.9% bound; the same routed DEF as t2 (b7879f91...)
     - whole sign-off of both grades with ``--record`` (SIGNOFF PASS in both), own checks,
       ``check-handoff`` for both grades (all pass)
     - +60.9 (909 ps), +151.9 (1,000 ps)
     - 0
     - +6.2
     - none left after detailed routing
     - no marker in the judged rules
     - 44,029 placed
     - 6,278 cells, 1,319 macros

   * - `release_3.0`_
     - grade_record's flow at commit 36892f6; fresh clone beside the project's checkout, empty
       build folder, ``make release``
     - whole sign-off of both grades under the release bars with the lock check (SIGNOFF PASS in
       both), own checks, ``check-handoff`` for both grades (all pass)
     - +60.9 (909 ps), +151.9 (1,000 ps)
     - 0
     - +6.2
     - none left after detailed routing
     - no marker in the judged rules
     - 44,029 placed
     - 6,278 cells, 1,319 macros

   * - `release_3.0.1`_ (power_on_1)
     - release 3.0's flow with the mended commit handshake
     - routed through the ECO round (1 trunk piece), whole sign-off of both grades with
       ``--record`` (sdc fails on the APB ports in both)
     - +55.5 (909 ps), +146.5 (1,000 ps)
     - 0
     - +6.6
     - none left after detailed routing
     - no marker in the judged rules
     - 44,925 placed
     - 6,298 cells, 1,319 macros

   * - `release_3.0.1`_ (power_on_2)
     - power_on_1 with the port budgets moved by the reference's distance from the mean
     - routed through the ECO round (0 trunk pieces), whole sign-off of both grades with
       ``--record`` (SIGNOFF PASS in both); ``check-clock-slew`` fails (56.8 ps)
     - +55.9 (909 ps), +146.9 (1,000 ps)
     - 0
     - +7.0
     - none left after detailed routing
     - no marker in the judged rules
     - 44,355 placed
     - 6,272 cells, 1,319 macros

   * - `release_3.0.1`_ (record_3.0.1)
     - power_on_2 with a twin for the packer's constants gate (power_on_3's layout)
     - whole sign-off of both grades with ``--record`` (SIGNOFF PASS in both), own checks (all
       pass), ``check-handoff`` for both grades after the hand-off's shift fix (handoff_3.0.1)
     - +58.4 (909 ps), +149.4 (1,000 ps)
     - 0
     - +8.0
     - none left after detailed routing
     - no marker in the judged rules
     - 44,349 placed
     - 6,272 cells, 1,319 macros

   * - `release_3.0.1`_ (release_3.0.1)
     - record_3.0.1's flow at commit ad7c7d9; fresh clone beside the project's checkout, empty
       build folder, ``make release``
     - whole sign-off of both grades under the release bars with the lock check (SIGNOFF PASS in
       both), own checks, ``check-handoff`` for both grades (all pass)
     - +58.4 (909 ps), +149.4 (1,000 ps)
     - 0
     - +8.0
     - none left after detailed routing
     - no marker in the judged rules
     - 44,349 placed
     - 6,272 cells, 1,319 macros

Records of work that was not a run of the flow: `power_split`_ (where release 1.1's power goes),
`trunk_pieces`_ (the trunk pieces below M6 and the
check's tolerances), `handoff_views`_ (the hand-off set and its SDC) and `mutant_equivalence`_
(proofs of the surviving mutants).

.. _trial_synthesis: trial_synthesis.rst
.. _first_placement: first_placement.rst
.. _cell_choice: cell_choice.rst
.. _palette_size: palette_size.rst
.. _first_route: first_route.rst
.. _routed_24: routed_24.rst
.. _final_24: final_24.rst
.. _skew_trial: skew_trial.rst
.. _skew_closed: skew_closed.rst
.. _final_24b: final_24b.rst
.. _slew_margin_trial: slew_margin_trial.rst
.. _closure_margins: closure_margins.rst
.. _release_1.0: release_1.0.rst
.. _release_1.1: release_1.1.rst
.. _release_1.2: release_1.2.rst
.. _collector_placement: collector_placement.rst
.. _power_recovery: power_recovery.rst
.. _power_split: power_split.rst
.. _trunk_pieces: trunk_pieces.rst
.. _trunk_first: trunk_first.rst
.. _skew_rebalance: skew_rebalance.rst
.. _handoff_views: handoff_views.rst
.. _mutant_equivalence: mutant_equivalence.rst
.. _eco1: eco1.rst
.. _release_1.3: release_1.3.rst
.. _clock_gating: clock_gating.rst
.. _release_2.0: release_2.0.rst
.. _trunk_release_2.0.1: trunk_release_2.0.1.rst
.. _release_2.0.1: release_2.0.1.rst
.. _speed_grade: speed_grade.rst
.. _release_3.0.1: release_3.0.1.rst
.. _release_3.0: release_3.0.rst
