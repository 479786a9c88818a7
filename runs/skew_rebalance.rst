Clock skew balanced with the final drivers
==========================================

Release 1.0 had 43.8 ps of clock skew at SS against the plan's 40 ps design target. runs/closure_margins
found the cause: the trunk drivers that are sized up, made SLVT or given a twin on global routes
change after the tree builder has balanced the tree, so the subtrees below them arrive early. This
record balances the tree again once those drivers are final, and takes the delay where the early
subtrees leave the trunk.

Where the spread came from
--------------------------

Sign-off's skew is the spread of the arrivals at the registers' clock pins, 142.7 to 186.5 ps at
SS in release_1.0. We read the tree of that layout on sign-off's own SS parasitics, driver by
driver. The earliest registers hang below the level-three buffers ``clkbuf_5_13`` to
``clkbuf_5_16``, which with their BUFx24 SLVT parents and the parent's twin took 59 to 73 ps from
their input to the registers. The latest sit behind the clock gates of the write master's base
sets, 95 ps after their gate's input, and below ``clkbuf_5_8``, a BUFx8 LVT that takes 89 to 91 ps.
So the spread comes from the sizes and Vt that the slew repair gave single drivers, not from the
trunk's wires.

Fix
---

After the drivers are judged on global routes, and again in the ECO round on extracted wires, the
flow walks the tree from the registers up. The leaf buffer of the earliest registers goes one Vt
slower (SLVT to LVT to RVT), or the buffer above it where the leaf can go no further, as long as
the subtree below it stays under the latest arrival and its clock slew stays under the aim (45 ps
on global routes, 47 ps on extracted wires). The latest registers take a faster Vt in the same
way. This repeats until neither end can move. A Vt swap keeps the cell's footprint and pins, so
it needs no new routing, and it leaves the trunk as it is. Clock gates are not swapped.

Taken at the leaves alone, the balance stopped once the extreme leaves had no Vt left: on
release_1.0's layout it brought the spread of our reading from 49.8 to 37.3 ps, with 41 swaps.
Going up the path it came to 15.8 ps with 163 swaps. Our reading includes the grade's derates,
which sign-off's skew figure leaves out, so it is about 9% larger.

Trials
------

Each trial ran the flow from the tree stage in the project's build folder at four threads. The
spread is our reading at SS with derates, at the end of the route stage's global routes and after
the ECO round's balance.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Trial
     - Change
     - Spread on global routes (ps)
     - Spread after the ECO round (ps)
     - Flow's setup and hold after the ECO round (ps)
   * - 2
     - leaf buffers only, one Vt step each way
     - 50.8 to 37.8
     - 44.5 to 38.8
     - +65.6, +5.1
   * - 3
     - as 2, with the trunk routed first
     - 50.8 to 37.8
     - 45.0 to 39.7
     - +63.8, +2.7
   * - 5
     - as 3, with the clock gates mirrored
     - 56.2 to 44.1
     - 44.3 to 43.1
     - +66.0, +2.6
   * - 6
     - the walk goes up the path to the buffers above the leaf
     - 49.8 to 17.0
     - 26.7 to 16.8
     - +60.9, +2.3
   * - 12
     - 6 with the trunk routed first and the cell moves of runs/trunk_first (the committed flow)
     - 53.1 to 16.7
     - 26.4 to 23.5
     - +80.0, +2.8

The spread grows between global routes and the ECO round because the routed trunk and leaf wires
differ from their estimates. The ECO round's balance then stops at 23.5 ps in our reading, where
the extreme leaves have no Vt left in the direction they need.

Result
------

Sign-off on the committed flow (run closure_record_1.1, ``--only slack,clocks,power,routing,size,placement --record``):

=====================================  =================  =================
Figure (sign-off at SS unless noted)   release_1.0        closure_record_1.1
=====================================  =================  =================
Clock skew                             43.8 ps            21.7 ps
Insertion (mean arrival)               170.6 ps           171.6 ps
Port skew                              27.8 ps            13.3 ps
Worst clock network pin                46.3 ps            45.4 ps
(check-clock-slew)
Worst clock pin of a register (TT)     30.0 ps            31.5 ps
Setup, func                            +80.3 ps           +99.5 ps
Hold at FF                             +5.8 ps            +4.3 ps
Clock power at TT                      3.76 mW            3.84 mW
SLVT share (check-vt)                  4.4%               5.0%
=====================================  =================  =================

Hold at FF is 1.5 ps lower than in release_1.0. The ECO round's hold repair aims at 2 ps on the
flow's extraction, and sign-off read 4.3 ps. SLVT cells went from 2,005 to 2,267. Of the 378 tree
buffers (``clkbuf_*``), 136 are now SLVT and 42 RVT, against 9 SLVT and none RVT in release_1.0.
