Closure margins: data slew, clock slew and setup at SS
======================================================

final_24b signed off with nothing pending, but with a data pin at 79.94 ps against the 80 ps limit,
four faults left in the flow's own count after its ECO round, and +26.7 ps of setup where final_24
had +92.7 ps on the same RTL. This record takes each to its cause. All trials below ran the flow
in a build folder of their own, at four threads, from the stage that changed, and were judged by
sign-off's slack, electrical and clocks checks (``signoff run ... --only``) and by an OpenSTA
session that loads sign-off's own libraries, layout, SS parasitics and constraints, which gave
sign-off's worst slack and worst slew to the digit. The RTL and netlist are the frozen ones
throughout.

Both reference layouts were rebuilt first. The flow of final_24b from an empty build folder wrote
the same DEF as that run, byte for byte, and the flow at the commit of final_24 gave sign-off's
+92.7 ps again.

Data slew
---------

The ten worst data pins at SS in final_24b lie on four nets:

.. list-table::
   :header-rows: 1
   :widths: 26 26 8 10 30

   * - Pins (slew at SS)
     - Driver
     - Loads
     - Routed
     - Cause
   * - ``load_slew64628/A`` (79.9 ps)
     - ``load_slew65757``, BUFx2 LVT
     - 1
     - 57.0 um
     - ECO repeater on the read-return bus; its ends are 21.6 um apart, and the route goes round
       the top of the compare array on M3 to M7, 19 um of it on M3
   * - ``_42359_/B2`` and ``B3``, ``palette_value[18][1]/SI``, ``_43972_/A``,
       ``load_slew53066/A`` (72.3 ps)
     - ``palette_value[18][3]``, SDFHx1 RVT
     - 5
     - 6.3 um
     - an RVT flop driving five loads on M2 to M4
   * - ``rebuffer59275/A`` (71.7 ps)
     - ``load_slew54022``, BUFx5 RVT
     - 1
     - 54.8 um
     - long net, 20.7 um of it on M6
   * - ``_59295_/A2`` and ``A3``, ``_59141_/A2`` (71.4 ps)
     - ``rebuffer60111``, BUFx2 LVT
     - 10
     - 27.3 um
     - ten loads on a BUFx2

``load_slew65757`` and the two buffers before it were added by the ECO round, whose repair of slew
and load aims at the limit itself. The nets that it had to repair came from the route stage: its
design repair runs first, with a fifth of the limit in hand, and its setup and hold repairs then
remove buffers from long nets with slack to spare and add hold buffers, with no design repair
after them. At the tree stage's end 227 data pins were over 64 ps on the placement estimate.

The flow's own count after the ECO round, four faults, was read pin by pin in a session at the slow
corner alone, which gave the same four, so loading both corners was not the reason:

=================================  ======  =====  ==============================================
Pin                                Limit   Flow   Sign-off (SS, its own parasitics)
=================================  ======  =====  ==============================================
``clkbuf_5_13__f_core_clk/A``      50 ps   61.2   62.3 ps, not flagged
``clkbuf_5_14__f_core_clk/A``      50 ps   56.2   56.8 ps, not flagged
``clkbuf_5_11__f_core_clk/A``      50 ps   50.5   50.9 ps, not flagged
``load_slew64628/A``               80 ps   85.5   79.9 ps, passes
=================================  ======  =====  ==============================================

The last one differs by extraction: the flow's extraction of that net is 7% slower than sign-off's.
The three clock pins are over the specification's 50 ps clock limit in both. Sign-off's
electrical check reads the SDC's ``set_max_transition -clock_path 50``, which the timer applies
only to ideal clocks, so on the propagated tree it held these pins to the 80 ps data limit
(``report_check_types -max_slew -violators`` empty, ``slew_max`` 62.26 ps on the first pin). This
is listed under ``tool:`` in the pending list, and ``make check-clock-slew`` now holds every clock
network pin to 50 ps on sign-off's layout and SS parasitics. On final_24b it fails::

  over clkbuf_5_13__f_core_clk/A                  62.3 ps
  over clkbuf_5_14__f_core_clk/A                  56.8 ps
  over clkbuf_5_11__f_core_clk/A                  50.9 ps
  check-clock-slew: FAIL, 3 of 7300 clock network pins over 50 ps at SS, worst clkbuf_5_13__f_core_clk/A 62.3 ps

The three are inputs of level-2 buffers on ``clknet_1_1_0_core_clk``, which a BUFx24, already the
largest size, drives over 150.8 um of M6 and M7 (its pins span 68.8 x 34.8 um). The tree step sizes
drivers on the placement estimate, which had them at 45 ps, and could not go past BUFx24 anyway. On
the global routes the same pins read 76, 70 and 64 ps.

Fixes, all before detailed routing:

- The route stage runs its design repair again after its setup and hold repairs, at the same
  64 ps aim.
- Clock drivers are judged again on the global routes, against 45 ps. The sizes go on to BUFx24 in
  SLVT, and a driver at that size, other than the root, gets a twin on its own input net that
  takes the far half of its loads.
- The ECO round keeps its margin of zero, since a margin there was tried and made neighbours
  worse (runs/slew_margin_trial).

Setup
-----

The worst setup path of final_24b ran from ``u_collector.entry_count[463]`` to
``candidate_key[118]``, the first search stage. The same endpoint in final_24 had +170.5 ps.
Taking the two paths apart:

============================================  ============  ============
Item (ps)                                     final_24      final_24b
============================================  ============  ============
Launch clock at the register                  198.1         203.0
Capture clock, less CRPR                      154.2 + 20.1  169.4 + 8.9
Clock difference against the path             23.8          24.7
Data, launch clock to D                       740.5         896.6
Slack                                         +170.5        +26.7
============================================  ============  ============

The clock took the same share, so the clock-gate move of the skew fix was not the cause. The data
path grew by 156 ps. The netlist was the same, byte for byte, and the placements differ:

=============================  ==================  ==================
Registers, mean x (um)         final_24            final_24b
=============================  ==================  ==================
``entry_value`` (table)        23.5                28.0
``entry_count``                39.0                107.1
``candidate_key``              38.3                109.0
``entry_valid``                32.3                49.4
=============================  ==================  ==================

In final_24b the placer put the collector's table in the west and its counts and search about
70 um east, where the plan has the mode select, so that every lookup-and-count crossed the block.
The skew fix had widened the read-return input strip on the west edge, and global placement,
which the plan leaves free for the collector, came out the other way. Setup repair then stopped at
zero slack on its own estimate, with the path mostly in RVT.

Two fixes were tried:

- A placement region for the collector, its 1,606 registers and the 10,317 cells that feed only
  them, west of the compare array at a cell density of 0.65 (trial C). Global routing failed with
  2,644 tracks over capacity and 37% of the die over what detailed routing can fill, next to the
  array. It was not taken.
- A setup margin of 60 ps in the repairs after the tree and on the global routes, and in the ECO
  round (trials A, B, D). Sign-off's setup at SS came out at +72.8, +88.2 and +80.3 ps.

In trial D the path to ``candidate_key[118]`` has +94.7 ps. Its data part is 113 ps shorter than in
final_24b, with 10 of its 28 gates in SLVT and 5 in RVT, where final_24b had 12 of 29 in RVT and none
in SLVT, while its clock difference is 31 ps worse. The gain therefore came from the repair's sizing and Vt choice on the collector's
paths, not from placement. The collector still lies split across the block, which the README lists.

Worst 20 setup paths at SS, by unit of the endpoint:

==================  ==========================  ==========================
Unit                final_24b                   trial D
==================  ==========================  ==========================
``u_collector``     19 (+26.7 to +45.4 ps)      3 (+94.7 to +96.9 ps)
``u_input``         1 (+29.4 ps, from           6 (+80.3 to +98.7 ps, from
                    ``s_axis_tvalid``)          ``s_axis_tvalid``)
``u_axi_writer``    0                           11 (+96.3 to +101.1 ps, from
                                                ``m_axi_wready`` and ``bvalid``)
==================  ==========================  ==========================

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 7 45 10 8 10 10 10

   * - Trial
     - Change over final_24b
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst data slew (ps)
     - Worst clock slew (ps)
     - Trunk wires below M6
   * - --
     - none (final_24b rebuilt)
     - +26.7
     - +10.2
     - 79.9
     - 62.3
     - 50
   * - A
     - setup margin, route-stage design repair, split at the tree step, M5 slide
     - +72.8
     - +10.3
     - 71.1
     - 66.8
     - 34
   * - B
     - A, but no split of the root
     - +88.2
     - +10.0
     - 69.1
     - 51.0
     - 33
   * - C
     - B with the collector region
     - global routing failed
     - 
     - 
     - 
     - 
   * - D
     - B, drivers judged on global routes at 45 ps, BUFx24 SLVT as the last size
     - +80.3
     - n/r
     - 72.6
     - 46.3
     - 30
   * - E
     - D with two free sites beside trunk cells
     - +69.4
     - n/r
     - 71.0
     - 46.3
     - 35

Trial A split the root buffer at the tree step, which put a second BUFx24 input on the clock
pin's net and raised both to 66 ps, so B never splits the root. In B the clock skew was 39.4 ps
against the 40 ps target. Trial D is the committed flow; trial E's padding made the trunk's pin
access no cleaner and was not taken. n/r: sign-off's clocks check was stopped before it wrote
the figure; the whole run of the committed flow below has it.

Trunk pieces
------------

The slide of tree cells off the M5 straps took the trunk's M4 runs from 18 to 5. The rest are the
router's ways into pins on M2 and M3 and short M5 runs to a free M6 track. The layer range that
the router keeps for trunk nets (M6 and M7) does not govern the way into a pin, and two free sites
beside every trunk cell (trial E) did not reduce them. They stay open in the pending list
(runs/trunk_pieces has the classification).

Vt
--

The plan had every flop in LVT. Synthesis maps them so, and setup repair then changes the
threshold voltage of each cell by its slack, so 5,716 of the 6,522 flops ended in RVT in
final_24b. The cycle budget allows for an RVT scan flop (about 90 ps clock-to-output at SS, against
about 69 ps in LVT), and with the setup margin the repair keeps or returns LVT and SLVT cells where
a path needs them. The plan now gives the budget with RVT flops.

Whole run
---------

The committed flow (trial D) then ran through views, hand-off and the whole sign-off with
``--record`` (``make signoff SIGNOFF_ARGS=--record``, run closure_record, in the build folder of
trial D, so the flow stages were not rerun). The verdict was ``SIGNOFF PASS fbc: 28 passed``, with
frozen, antenna, rebuilt, levels, faults and record not applicable, and ``runs/signoff.csv``
holds its figures. The own checks gave::

  check-clock-slew: PASS, 0 of 7302 clock network pins over 50 ps at SS, worst clkbuf_1_0_0_core_clk/A 46.3 ps
  ok    SLVT 4.4% of cells, at most 32%
  ok    hold buffers 2.43% of cell area, under 8%
  FAIL: clock_skew_ns 43.8 ps, over 40 ps
  ok    clock_latency_ns 170.6 ps, at most 300 ps
  check-trunk: FAIL

with scan, pipe, grade-read, four-state reset and 48-entry checks passing.

=============================  ==============  ==============
Figure (sign-off)              final_24b       closure_record
=============================  ==============  ==============
Setup at SS, func              +26.7 ps        +80.3 ps
Setup at SS, shift             +237.9 ps       +264.0 ps
Hold at FF                     +10.2 ps        +5.8 ps
Worst data slew at SS          79.9 ps         72.6 ps
Worst clock net slew at SS     62.3 ps         46.3 ps
Clock skew, insertion at SS    34.0, 181.4 ps  43.8, 170.6 ps
Port skew at SS, core_clk      19.2 ps         27.8 ps
Placed cells, cell area        46,003, 6,410   45,835, 6,447
SLVT share, hold buffers       3.4%, 2.28%     4.4%, 2.43%
Power at TT on the workload    78.9 mW         79.2 mW
IR drop VSS                    1.07%           1.07%
Trunk wires below M6           50, one patch   30, one patch
=============================  ==============  ==============

The skew rose past the plan's 40 ps design target. The twin of ``clkbuf_1_1_0_core_clk`` and the
SLVT drivers, all added on the global routes after the tree was balanced, move their subtrees
earlier than the rest. That target is the plan's own, which the cycle budget uses; the
specification sets none, and setup at SS keeps +80.3 ps with it. It is listed as open in the
pending list, together with the trunk wires. What was not checked: sign-off's DRC ran on its
sample of windows as before, and no trial was judged by the whole sign-off but this one.
