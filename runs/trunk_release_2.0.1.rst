Clock trunk at release 2.0.1
============================

Release 2.0 (f7110ba) left 13 pieces of the clock trunk below M6 on its routed layout, which
``make check-trunk`` fails (run gating_record, the layout that the release build reproduced byte
for byte). Release 2.0.1 keeps release 2.0's RTL, outline and grid and changes only how the trunk
is routed and mended. This record reads every piece, gives each attempt with its figures, and
says what failed. ``check-trunk`` and its limits are as they were.

The 13 pieces on release 2.0's layout
-------------------------------------

``make trunk-pieces`` on gating_record's routed DEF lists, for each finding of the trunk check,
the two pins of the net nearest to it and every wire, via and supply strap of any net on the layer
above, in a window of 3 um along that layer at the nearest pin (M6 runs across the rows, M5
upright). The signal nets were routed after the trunk had been routed alone and held, so a signal
wire that stands there now did not stand there when the trunk took its way; the causes below are
the shapes that were there at that time: supply straps, pins and other trunk nets. Coordinates
are in um.

.. list-table::
   :header-rows: 1
   :widths: 14 5 8 20 35 18

   * - Net
     - Layer
     - Length
     - Cell and pin served
     - What stops the straight via stack
     - Class, fix
   * - ``_06903_``
     - M4
     - 0.111
     - ``u_packer.u_meta_data_gate`` (ICGx4, a register group gate), GCLK
     - The VDD strap of M5 (x 115.560 to 115.680) covers the west end of the output pin (115.632
       to 115.805). The stack rises from that end, under the strap's spacing, and steps east along
       M4 past two M5 tracks to the first free one. The clock tree and global-route steps slide
       trunk pins clear of the M5 straps (0.1 um margin), so the pin came there later; the trunk
       rounds mirror cells without looking at the straps, and a mirror flips a pin's place in
       its cell.
     - M5 strap at a gate's pin; a mirror that would put a trunk pin under an M5 strap becomes a
       slide along the row
   * - ``_06939_``
     - M5
     - 0.380
     - ``clkbuf_leaf_3__06939_`` (BUFx4), A at y 31.12
     - The M6 tracks over the pin lie within the trunk's double spacing of two other trunk nets,
       ``clknet_leaf_1_core_clk`` at y 31.232 to 31.264 (x 90.75 to 95.12) and
       ``clknet_2_0__f__06934_`` at y 31.040 to 31.072 with its V6 at x 92.405 to 92.459. The
       stack climbs 0.380 um on M5, past five M6 tracks, to the net's own M6 run at y 30.736.
     - Other trunk nets on the track above; route them again with the failing net
   * - ``_06945_``
     - M5
     - 0.092
     - ``clkbuf_leaf_1__06945_`` (BUFx24), A at y 31.626
     - ``clknet_5_27__f_core_clk`` runs on M6 at y 31.616 to 31.648 up to x 78.880, with its V6
       at 78.837 to 78.891, right over the pin (x 78.804 to 78.841). The stack steps one track
       south to y 31.504.
     - Other trunk net over the pin
   * - ``_06971_``
     - M5
     - 0.188
     - ``clkbuf_leaf_4__06971_`` (BUFx4), A at y 11.142
     - ``_06967_`` runs on M6 at y 11.136 to 11.168 from x 37.196 to 37.920, over the pin. The
       stack steps two tracks south to y 10.960.
     - Other trunk net over the pin
   * - ``clknet_1_0__f_core_clk``
     - M4
     - 0.093
     - ``clkbuf_leaf_5_core_clk`` (BUFx12f), A at y 14.175
     - The cell's own output net, ``clknet_leaf_5_core_clk``, runs on M6 at y 14.208 to 14.240
       over the cell from x 32.704 to 33.916 and so over its input pin. The input's stack rises
       one M5 track west, at x 32.892, and joins its M6 run at y 14.096.
     - Cell's own output wire over its input pin; the rounds mirror or move the cell
   * - ``clknet_2_0__f__06932_``
     - M5
     - 0.148
     - ``clkbuf_leaf_5__06932_`` (BUFx4), A at y 4.248
     - ``_06948_`` runs on M6 at y 4.224 to 4.256 from x 107.200 to 109.276, over the pin. The
       stack steps two tracks north to y 4.432.
     - Other trunk net over the pin
   * - ``clknet_2_0__f__06936_``
     - M5
     - 0.092
     - ``clkbuf_leaf_4__06936_`` (BUFx6f), A, y 30.814 to 31.016
     - The net comes from the west on M6 at y 30.736. West of the pin the tracks from y 30.848 up
       are held by ``_06945_`` (y 30.848 to 30.880, V6 at x 78.517 and 78.645) and
       ``clknet_2_0__f__06929_`` (y 30.912 to 30.944 up to x 78.304), so the net cannot come in
       higher; it lands at the pin's south end and steps one track.
     - Other trunk nets on the approach, in the crowd of tree cells at x 77 to 84, y 30.7 to 32.9
   * - ``clknet_5_26__f_core_clk`` (four findings)
     - M5, M4
     - 0.128, 0.240, 0.188
     - ``clkbuf_leaf_124_core_clk`` and ``clkbuf_leaf_121_core_clk`` (BUFx12f), A
     - In the same crowd. Westward on M6 at y 31.696 the net meets the V6 of
       ``clknet_5_27__f_core_clk`` (x 78.837 to 78.891, y 31.616 to 31.648) within the double
       spacing, so it drops to M5 at x 78.972 and rises again at y 31.824: a 0.128 um M5 bridge
       between two M6 runs, which is also the via stack that stands on no pin (it is the bridge's
       lower end, where no via goes down). At ``clkbuf_leaf_121_core_clk`` the M6 tracks over the
       pin are held by ``_06938_`` (y 31.104 to 31.136, V6 at x 81.461 to 81.515) and
       ``clknet_2_0__f__06927_`` (y 31.296 to 31.328, x 77.06 to 83.04), so the net passes under
       them: down on M5 at x 81.372 (0.188 um), along M4 through the pin's stack (0.240 um) and up
       at x 81.612.
     - Other trunk nets over the pins and on the way
   * - ``clknet_leaf_26_core_clk``
     - M5
     - 0.148
     - ``clkbuf_5_34__f_core_clk`` (BUFx6f), A, y 51.334 to 51.536
     - ``_06899_`` runs on M6 at y 51.456 to 51.488 over the pin, and the cell's own output net
       ``clknet_5_34__f_core_clk`` at y 51.264 to 51.296. The stack steps two tracks north to
       y 51.664.
     - Other trunk net and the cell's own output wire over the pin
   * - ``clknet_leaf_4_core_clk_twin1``
     - M4
     - 0.111
     - ``u_collector.g_entry[14].g_gated.u_value_gate`` (ICGx5p33DC, a register group gate), CLK,
       x 26.370 to 26.428
     - Nothing of the trunk or the supply stands on M5 over the pin. The router's access put V3
       at the pin's west end (x 26.397) and V4 two M5 tracks east (x 26.508); the signal wire
       now at x 26.300 to 26.332 came later.
     - Router's pin access; routed again, the net took a straight stack
       (in the ECO trial on this layout below)
   * - (all 13)
     -
     -
     -
     -
     - Six on nets behind register group gates, seven on the ungated tree; eleven on M5 or M4
       beside another trunk net, one at an M5 strap, one at the router's pin access

The via stack that stands on no pin is the lower end of an M5 bridge: ``clknet_5_26__f_core_clk``
leaves M6 at (78.972, 31.696) with a V5 down and comes back up at (78.972, 31.824), so the group
of pieces between those two V5s has no via below and lands on nothing. It is not a stack to a pin
at all but a way past another trunk net's V6.

So eleven of the 13 have the same cause: the track above the pin, or the way to it, is held by
another trunk net routed at the same time. Release 2.0's rounds moved the cells at the pieces and
then routed the whole trunk again, so each round drew every net anew and the count wandered
between 13 and 29 from the fifth round on (runs/clock_gating). The fixes go at that.

What changed
------------

In the routing stage (``flow/trunk_route.tcl``, sourced before detailed routing):

- A round routes again only the nets at the pieces: each failing net, every other trunk net with
  wire on the layer above within 0.2 um of a piece, and the trunk nets of every tree cell whose
  place changed. The other trunk nets keep their wires.
- A round that leaves more pieces than it found is taken back, moves and wires, and the spots that
  its cells were moved to are not tried again.
- A mirror that would put a trunk pin under an M5 strap pair (with the 0.1 um margin that the tree
  steps use) is taken back and the cell slides along its row instead.
- Up to 24 rounds, then what is left is routed again one net at a time, with the nets on the layer
  above within 0.2, 0.5 and then 0.8 um taken up with it; a try that does not leave fewer pieces
  is taken back.

In the ECO stage (``flow/eco.tcl``, ``make eco``), after the timing repairs: the same one net at a
time on the routed block, where the signal nets on the layer above within reach are taken up as
well. The trunk nets are routed first with every other net held, then the signal nets around the
trunk held in place. A try is kept only if it leaves fewer pieces and the router's own check finds
no violation.

The tree cells follow the tree buffers' rules already, gates included: the clock tree and
global-route steps move every cell with a pin on a trunk net off the M6 straps and slide its
trunk pins clear of the M5 straps (``clear_tree_cells_of_straps``,
``clear_trunk_pins_of_m5_straps``), and the register file gates are sized and placed at their
macro pins before those steps. The gate at the strap above (``u_meta_data_gate``) reached the
strap in the trunk rounds, which is what the mirror rule now stops.

Attempts
--------

The first five rows ran the routing stage's trunk steps alone, outside the flow, on gating_record's
global routes (its ``5_1_grt.odb``, four threads), or the ECO steps on its routed block; they give
pieces only, since nothing else was routed. The last row is the flow from the floorplan with the
changes above, whose sign-off figures are in runs/release_2.0.1.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Attempt
     - What it changed
     - Pieces and what failed
   * - h1
     - Rounds route again only the nets at the pieces; no trial
     - 51 after the first trunk route, 2 after 16 rounds, but 3 at round 6 rose to 15 at round 10:
       the router moves sound wires of other trunk nets to make way, so a round could add pieces
       elsewhere
   * - h3
     - h1, and a round that adds pieces is taken back
     - 2 after round 18 (from 51); rounds 8 to 17 were taken back and repeated the same moves,
       since the cells went to the same spots each time
   * - h4, h5
     - h3, spots of a round taken back not tried again, the mirror rule; h5 also held every other
       trunk net as fixed shapes during a round
     - 4 after round 12 (h4) and 4 after round 18 (h5); holding the other nets made the early
       rounds worse (51 to 52 and 55, both taken back) and was dropped. Both were stopped once
       the flow run began
   * - e1
     - ECO on gating_record's routed block: all failing nets and the nets above them at once, in
       rounds
     - 13 to 12 in the first round; the next three rounds each left 17 and were taken back
   * - e2
     - ECO one net at a time, reach 0.2, 0.5, 0.8 um, signal nets after the trunk
     - 13 to 3 in 208 s, router violations 0 after every try kept; ``_06903_`` (M5 strap),
       ``_06945_`` and ``clknet_5_26__f_core_clk`` (the crowd) were left
   * - trunk-a (flow), trunk_record
     - All of the above but holding, from the floorplan (the constraints had changed, see the
       hand-off), four threads; trunk_record is the same flow run again from the floorplan after
       a fix to the constraints that the flow does not reach (an infinite arrival in shift), with
       sign-off's whole run
     - 86 after the first trunk route, 42, 26, 26, 19, 12, 9, 6, 5, (7 taken back), 4, 2 and 1
       after round 12; rounds 13 to 24 moved no cell and the three tries at the trunk stage left
       the last piece (``clknet_leaf_26_core_clk`` at (115.884, 54.396), M5). The ECO's first
       try (2 trunk nets, reach 0.2 um) removed it with no router violation: 0 pieces,
       ``check-trunk`` passes. The routed DEF was the same byte for byte in both runs (sha256
       d31662f1cecbc37b...). Sign-off (trunk_record): setup +67.4 ps at SS in func, hold +7.8 ps,
       skew 26.1 ps, insertion 203.0 ps, power 65.70 mW at TT, against +59.9 ps, 25.9 ps, 204.0 ps
       and 65.41 mW on gating_record

Lines of ``make check-trunk`` on trunk-a's routed DEF::

  layout .../eco/6_final.def: 178 trunk nets and 535 leaf nets under core_clk and apb_clk
  887 via stacks below M6, pieces by layer and kind (count, longest um):
    layer               via pad               patch         access step                wire
    M1               732, 0.022                   0                   0                   0
    M2              1619, 0.028          356, 0.018          377, 0.036                   0
    M3              1774, 0.034          311, 0.012          887, 0.045                   0
    M4              1774, 0.046          887, 0.050          887, 0.033                   0
    M5              1774, 0.054         1129, 0.042          887, 0.060                   0
  check-trunk: PASS

The ECO's lines (``build/flow/eco.log``)::

  ECO: setup 57.7 ps, hold 5.8 ps, 0 slew and load violations, 0 router violations before
  Trunk ECO: 1 pieces below M6 before mending one net at a time
  Trunk ECO: clknet_leaf_26_core_clk, try 1 (reach 0.2 um): 2 trunk and 0 signal nets routed again, 0 pieces and 0 router violations, kept
  ECO: setup 57.7 ps, hold 5.5 ps, 0 slew and load violations, 0 router violations, 0 trunk pieces at the end

What was not done
-----------------

The signal nets were routed with one trunk piece still standing, so detailed routing did not
start from a clean trunk as planned; the ECO round removed the piece afterwards, and setup was
+57.7 ps in the ECO's own extraction before it. The last piece of the routing stage was not read
on its layout, since the ECO removed it; why no round moved its cell is not known. The attempts outside the flow judged the trunk alone, not
timing. The window of ``make trunk-pieces`` is 3 um along the layer above and 0.3 um across; a
blocking shape outside it would not be listed.
