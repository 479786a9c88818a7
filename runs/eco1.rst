ECO 1: coding restriction on release 1.2's routed database
===========================================================

ECO 1 adds the CODING register (0x034) and the per-frame coding restriction of the specification
to release 1.2 as a functional ECO. Release 1.2's RTL, constraints and flow scripts are untouched,
so make rebuilds its database first. ``eco/`` holds the RTL and bench patches, the scripts and the
make rules, and ``signoff/fbc_eco1.toml`` judges the result.

How the ECO is made
-------------------

make copies ``rtl/`` and ``tb/`` to ``build/eco1``, applies ``eco/rtl.patch`` and
``eco/tb.patch``, and synthesizes the copy with the release's script and settings (34,108 cells,
6,530 registers; the release has 34,071 and 6,522). An equivalence run between the release's
netlist and the patched synthesis, register by register, lists the compare points that differ:

=====================================================  ======
Compare point                                          Count
=====================================================  ======
New registers (CODING shadow and committed, the two    8
generation pairs)
Descriptor queue entries, coding, beats and coding     156
information bits (4 entries of 39 bits)
``apb_prdata[1:0]`` (the CODING read-back)              2
=====================================================  ======

Every point was decided. Their fan-in cones in the patched synthesis, back to registers, macros,
ports and the cells that the RTL instantiates by name, hold 519 cells, counted before the ECO
runs (``build/eco1/cones.log``). The cones are larger than the 40 cells of new function because
each queue bit's cone holds the whole choice logic. The old copy of that logic is left driving
nothing and is removed.

``eco/eco1.tcl`` then works on a copy of release 1.2's routed database:

1. Fill out (41,596 cells), every start cell fixed.
2. The cone cells in under new names, their inputs on the database's nets of the same registers,
   ports (behind their port buffers) and named cells. 158 compare points (156 register data pins
   and the two ``apb_prdata`` port buffers) move to the new cones.
3. Gates that drive nothing after the move are removed a level at a time: 350 cells, the old
   choice logic, the old read-back multiplexer and their repair buffers.
4. The eight new registers as scan flops. Each hangs on the leaf net of the nearest release
   register that shares its clock net in the patched synthesis, so below the same gate, which is
   none for all eight: the APB flops on ``clknet_leaf_1_apb_clk`` and ``clknet_leaf_5_apb_clk``,
   4 to 6 um from their neighbours, and the core flops on ``clknet_leaf_271_core_clk``, 5 to 8 um.
   No leaf buffer was needed.
5. The APB flops join chain 15 and the core flops chain 13, whose last register lies 10 um from
   them, each group ahead of the chain's last register. A chain may not end on a register that
   takes data from the other clock, and the generation flops take the committed value.
6. New cells are placed at the mean of their pins and legalized around the fixed start cells,
   and the changed nets are routed with the clock trunk held.
7. Repairs of slew, setup and hold on extracted wires, in rounds, with start cells fixed and
   untouchable: new cells are sized and buffers added, no cell moves and the tree is left alone.
   Then fill, the final report and the GDS.

The ECO run takes about two minutes. Its ``[frozen]`` table is written by the run itself
(``eco/frozen_toml.py``), with every removed cell and new register excepted, and sign-off's
rebuilt check holds the committed ``signoff/fbc_eco1_frozen.toml`` to it.

Result
------

The ECO's first whole sign-off, run eco1_record (``signoff run signoff/fbc_eco1.toml --record -j
8`` at commit ada0d8a, 23 minutes), gave SIGNOFF PASS::

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS fbc_eco1: 30 passed; not applicable: antenna, levels, faults, record

Its frozen figures: ``cells_added`` 633 (the 519 cone cells, 8 registers and 106 buffers of the
slew repair, against a goal of 1,054; fill is not counted, and 766 fill cells gave way while 559
new ones took their names from their new places), ``cells_removed`` 350 (all listed), ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 1,704. The router's session took the wires off 267 nets
whose pins changed, summed over its rounds; the others were moved by the router to make room, and
were not broken down further. Every own check passed on the ECO's database (``make checks-eco1``
and ``make check-handoff``)::

  XPROP PASS after 455 watched cycles and 16 write beats
  scan chains: PASS, 6524 registers in 16 chains
  SCAN PASS
  ok    SLVT 2.9% of cells, at most 32%
  ok    hold buffers 2.16% of cell area, under 8%
  check-clock-slew: PASS, 0 of 7286 clock network pins over 50 ps at SS, worst clkbuf_0_core_clk/A 46.5 ps
  check-floorplan: 100 passed, 0 failed

``check-floorplan`` first failed on chains 0 and 1 of the routed databases, release 1.2's too: it
followed a scan net back through at most eight buffers, and the hold repair of shift mode put more
than that on those chains. It now follows up to 64.

=============================  ==================  ==================
Figure (sign-off)              release_1.2         eco1_record
=============================  ==================  ==================
Setup at SS, func              +75.4 ps            +64.1 ps
Setup at SS, shift             +113.8 ps           +97.0 ps
Hold at FF, both modes         +6.3 ps             +6.3 ps
Worst data slew at SS          73.5 ps             65.9 ps
Clock network slew at SS       46.0 ps             46.5 ps
Clock skew, insertion at SS    17.8 ps, 168.5 ps   17.7 ps, 169.2 ps
Port skew                      8.4 ps              8.4 ps
Power at TT                    79.038 mW           78.783 mW
IR drop, VDD and VSS           0.90%, 1.07%        0.88%, 1.07%
Placed cells                   45,907              46,190
Cell area                      6,391.7 um2         6,413.5 um2
Wire length                    318,444 um          323,135 um
=============================  ==================  ==================

Setup at SS fell by 11 ps. The ECO's repairs aim at +50 ps, and the layout tool's own extraction,
on which they time, read 56.1 ps where sign-off reads 64.1 ps. The power figures are not on the
same activity: the ECO's workload run carries about 3,800 more cycles of coding traffic at its
end, and the per-cycle power of that traffic was not separated.

.. image:: eco1.png
   :width: 600
   :alt: ECO 1's added cells in red and removed cells in blue on the routed block

The new cones (red) stand beside the old choice logic that they replace (blue), east of the block
centre, and the CODING register and read-back sit at the east edge with the APB registers. The
scattered red cells are repair buffers.

Failed attempts
---------------

* Trial 1 (to global route only) stitched the core flops ahead of the first register of chain 0.
  The chain walk followed the functional loads of each flop's output through buffers as well as
  its scan input, so it stopped after one register. It now traces scan inputs and repeaters only,
  as the scan check does, and fails unless one path is found.
* Trial 2 used the layout tool's routed repair, which the release's own ECO round uses. It moved
  four leaf buffers of the core clock tree (``clkbuf_leaf_10``, ``_23``, ``_131``, ``_240``) and
  left four trunk nets open, and the final report stopped on them. The repairs are now the plain
  setup and hold repairs with cell moves and tree changes switched off.
* Trial 3 still moved the same four buffers. The router's edit session legalizes placed cells
  when it opens, and these four were ``PLACED``. Every start cell is now fixed before the session
  opens, and that run had no router violation and no moved cell.
* Trial 4 (run eco1-try4) failed sign-off in three ways. The new flops' names had bare bus
  brackets where the database escapes them, so 25 nets read as open in extraction and power and
  drop could not start. ``apb_pwdata[1:0]`` met new logic directly, because their port buffers are
  hold buffers, which the cone inputs did not follow. The frozen placement and clock tree listed
  the 350 removed cells and 8 new flops, which had no exception yet. All three were fixed.
* Trial 5 (run eco1-try5) passed frozen, electrical, parasitics, slack, power and drop, but the
  worst data slew at SS was 78.9 ps, over the ECO's 76 ps target. The first repair round now
  repairs slew with the flow's 20% margin (run eco1-exp: 69.7 ps).
* The cones of the generation flops' resets had copied the core reset synchronizer's test
  multiplexer, since a cone ran back to registers and ports only. It now also stops at cells that
  the RTL instantiates by name (525 cells became 519).

After release 1.3
-----------------

Design review E6, a commit still pending when an APB reset asserts, had no directed bench case in
release 1.3. A case was added to the ``apb_reset`` run (``coding_pending``): six steps each commit
new bases and CODING, assert an APB reset alone while the commit is pending, and let the next frame
start at an offset from the fall of ``apb_rst_n``. Written from the specification's statement that
the core still sees the offer for two core cycles, it failed on the design::

  frame 13 started 2.40 core cycles after the APB reset: expected the kept set, seen the committed one

The design took the commit at +2.4 and +5.4 cycles and kept the old set from +6.4 on, every frame at
one whole set. The first ``apb_clk`` edge after the fall came at +5.15 cycles. The APB side clears
its commit request at that edge, as release 1.2's commit logic does for the bases, and the core
sees the request fall two edges later, so the statement had counted the window from the wrong
point. The specification now counts it from the reset's first ``apb_clk`` edge, and the case checks
that a frame starting at the third ``core_clk`` edge after it, or later, keeps its set. The design
is unchanged; the bench, coverage and mutant checks of the patched copy pass with the case (runs
eco1-tb3-bench, eco1-tb3-coverage and eco1-tb3-mutants).
