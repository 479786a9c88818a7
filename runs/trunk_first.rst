Clock trunk routed first
========================

Release 1.0 left 33 pieces of the clock trunk below M6 in the routed layout: 30 wires and three
patches 2 nm over their least-area length (``make check-trunk`` on its DEF, md5 e8d1e68b...). The
README and the pending list had said one patch, because the check prints 30 findings and then
``and 3 more``. runs/trunk_pieces sorted them by kind. This record follows the third attempt, which
goes at the causes: the trunk is routed before the signal nets and held while they are routed,
pins of one trunk net are kept apart, the tree cells are cleared of the straps again once the
drivers are final, and the cells at any piece that is still found are moved or mirrored before
the trunk is routed again. The check and its tolerances are unchanged.

Every trial ran in the project's build folder at four threads, from the tree stage or from the
global routes of release_1.0, and was judged by ``make check-trunk`` on the routed DEF and by the
router's own count of violations.

How the trunk is routed
-----------------------

Before detailed routing, every signal net that is not a trunk net is marked special, so that the
router routes the trunk nets alone, with their layer range and spacing rule. Their wires are then
copied as fixed shapes onto the nets, the nets are marked special, and the router routes the rest
around them. Afterwards the fixed shapes are removed and the trunk's own wires are put back. The
router does not apply the trunk rule's second spacing, nor the end-of-line rules of the via pads,
to fixed shapes, so blockages one spacing wider than each held shape stand in for them while the
rest is routed.

After the trunk has been routed alone, the trunk check runs on a DEF of the block. A piece that
runs along M3 or M5 passes tracks of the layer above that cross the row, so its cell moves to
another row. A piece along M2 or M4 moves its cell along the row. When the piece lies at a cell's
input and the cell's own output wire runs over that pin towards its loads, the cell is mirrored
instead. The trunk is then routed alone again, for up to five rounds, and a round that leaves more
pieces than the best one so far is taken back.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Trial
     - Change
     - Pieces below M6 (wires, patches)
     - Router violations with the trunk put back
   * - --
     - release_1.0
     - 33 (30, 3)
     - 0
   * - 1
     - release_1.0's global routes, trunk routed alone first and held, blockages on M6 and M7 only
     - 16 (14, 2)
     - not counted
   * - 1b
     - as 1, with blockages around the held via pads on M2 to M5
     - not read
     - 0
   * - 2
     - from the tree stage: pins of a trunk net kept 2 um apart, strap clearing again after the
       drivers are sized on global routes, held pads without blockages
     - 9 (9, 0)
     - 92 (end-of-line and corner spacing at held pads on M4 and M5), repaired by the ECO round
   * - 3
     - 2 with blockages around the held pads and three rounds of moves
     - 2 (2, 0)
     - 0
   * - 4
     - 3, every trunk driver mirrored to face its loads
     - rounds gave 8, 11, 8 and 5; stopped
     - not read
   * - 5
     - 3, only clock gates mirrored, a worse round taken back
     - 1 (1, 0)
     - 0
   * - 6
     - 5, moves keep a mirrored cell mirrored
     - 1 (1, 0)
     - 0
   * - 7
     - 6, a cell whose output wire runs over the found pin is mirrored, five rounds
     - 1 (0, 1)
     - 0
   * - 8
     - 7, a cell found again is tried the other ways in turn, six rounds
     - 1 (1, 0)
     - 0
   * - 9
     - 8, the other tree cells held while the legalizer runs
     - tree stage stopped: a moved leaf buffer overlapped a held one (DPL-0033)
     -
   * - 10
     - 9, spots clear of the held tree cells, earlier spots not taken again
     - 1 (1, 0), the same pin in rounds 1 to 8
     - not read
   * - 11
     - 10, mirrored cells keep their outline (the database places a mirrored cell by its
       unturned origin, so trials 5 to 10 shifted every mirrored cell by its width), and a cell
       found three times moves two rows or more
     - 0 after the route stage, 3 after the ECO round
     - 0
   * - 12
     - 11, the ECO round holds the trunk nets as they are while it routes its repairs
     - 0 after the route stage and after the ECO round
     - 0

Trial 10 went round in circles on one pin, the input of ``clkbuf_5_19__f_core_clk``: its finding
stayed at y = 59.344 um whatever the round did, because each mirror shifted the cell by its own
width and brought the pin back beside its old place. Once mirroring kept the outline, the same cell
needed a move of two rows (trial 11).

In trial 11 the route stage ended with no piece, but the ECO round rerouted two trunk nets beside
its repairs and left three: a 0.072 um M2 wire on ``clknet_1_1_0_core_clk_twin1`` and two pieces
of 0.096 and 0.084 um on ``clknet_5_11__f_core_clk``. The router leaves a net that is marked special
as it is, and extraction still reads it, which we checked on the ECO round's own layout: the clock
arrival and worst slack came out the same to the femtosecond with the trunk marked. Blockages
around the held trunk cannot be used here, since they would overlap its own wires, and the router
counts that as a short (7,816 of them in a first try, after which the repair took its changes
back).

Result
------

Trial 12 is the committed flow. Its route stage found 8 pieces after the trunk was routed alone,
then 2, 1, 1 and none in the rounds that followed. ``make check-trunk`` on the final layout of the
run closure_record_1.1 (the trial 12 build, judged by sign-off with ``--record``)::

  430 via stacks below M6, pieces by layer and kind (count, longest um):
    layer               via pad               patch         access step                wire
    M2               859, 0.028          200, 0.036          226, 0.027                   0
    M3               864, 0.034          185, 0.018          432, 0.045                   0
    M4               865, 0.046          432, 0.050          431, 0.033                   0
    M5               866, 0.054          556, 0.042          432, 0.060                   0
  check-trunk: PASS

=====================================  =================  =================
Figure                                 release_1.0        closure_record_1.1
=====================================  =================  =================
Trunk pieces below M6                  33 (30 wires,      none
                                       3 patches)
Router violations after the ECO        0                  0
Routed wire length (sign-off)          322,507 um         321,020 um
Setup at SS, func (sign-off)           +80.3 ps           +99.5 ps
Hold at FF (sign-off)                  +5.8 ps            +4.3 ps
=====================================  =================  =================

What was not checked
--------------------

The rounds judge the trunk with the project's check on a DEF of the block, so they meet that
check's tolerances and no others. The trunk is routed at double spacing by its rule, but the
router does not keep that spacing beside held wires, so in the ECO round a repaired signal net
may pass a trunk wire at the least spacing. We did not count such places. The moves of the rounds
are small (a row or a few sites) and were not timed one by one; the flow's repairs run after them.
