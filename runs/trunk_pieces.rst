Clock trunk pieces below M6
===========================

On final_24b's layout the trunk layer check passed with 1,560 wire pieces below M6. It accepted
them because each lay within 0.3 um of a cell or pin of its net, and that distance had been chosen
so that the layout passed. We sorted every piece of the 49 trunk nets below M6 by kind and
replaced the distance with limits taken from the PDK (plan, Clock tree, Pieces below M6). On the
same layout the check now fails, because 50 pieces are routed wires and one patch is longer than
the least area needs.

The layout is the flow's final DEF in the build folder (``eco/6_final.def``). The committed check
gives the same figures on it as in final_24b (``1560 pin access pieces below M6 within 0.3 um ...,
the longest 0.249 um``, PASS). The new figures come from ``make check-trunk`` on that DEF, and the
fault cases from ``scripts/check_trunk.py`` on edited copies of it outside the repository. Each run
takes about 7 seconds.

What the pieces are
-------------------

The 49 nets reach their cells through 425 via stacks. Every stack lands on a pin of its own net
and reaches M6 through V5, and every via has a single cut. The table gives the pieces by layer
and kind, with the count and the longest in um. A step that the router wrote as two segments,
where the taper of the trunk rule ends, counts once, so the 1,560 segments form 1,514 steps and
wires.

=====  ===========  ===========  ============  ===========
Layer  Via pads     Patches      Access steps  Wires
=====  ===========  ===========  ============  ===========
M1     425, 0.022   0            0             0
M2     853, 0.028   192, 0.039   228, 0.036    10, 0.126
M3     854, 0.034   171, 0.018   418, 0.045    8, 0.306
M4     851, 0.046   408, 0.050   407, 0.039    18, 0.249
M5     850, 0.054   539, 0.042   411, 0.060    14, 0.148
=====  ===========  ===========  ============  ===========

The limits are derived in the plan. A patch may be 0.037 um long on M1 to M3 and 0.084 um on M4
and M5 (least area over least width). A step may reach the nearest track of the layer above on
either side but pass none, so it is at most 0.036 um on M2, 0.048 um on M3 and M4, and 0.064 um
on M5. The via pads are the cut with its enclosure, at most 0.054 um (the M5 pad of V5).

The routed wires
----------------

Every wire runs along its layer's own track past at least one track of the layer above, where the
stack could have gone up. We looked at what stands on the layer above at those places.

=====  =====  ===========  ==================================================================
Layer  Wires  Length (um)  Where
=====  =====  ===========  ==================================================================
M2     10     0.054-0.126  Pin access past one to three M3 tracks. One joins the output of
                           ``clkbuf_0__06889_`` to the input of the abutting
                           ``clkbuf_leaf_3__06889_`` (0.054).
M3     8      0.063-0.306  Pin access past one to seven M4 tracks. Two join clock pins of
                           cells in neighbouring rows: the ``wclk`` and ``rclk`` buffers of
                           ``u_stage0`` (0.126) and the clock gates of ``u_axi_writer``'s two
                           base sets (0.306, ``clknet_leaf_1_core_clk``).
M4     18     0.051-0.249  17 start under or beside a pair of M5 supply straps (0.12 um
                           wide, every 5.4 um), so V4 cannot stand there and the stack runs
                           past one to five M5 tracks to the first free one. The cause of the
                           other (0.051 um on ``clknet_5_10__f_core_clk``) was not found.
M5     14     0.068-0.148  Past one or two M6 tracks. In 10 of the 14 another M6 wire lies
                           within 0.1 um of the track passed, inside the trunk's double
                           spacing. The other 4 have no such wire, and their cause was not found.
=====  =====  ===========  ==================================================================

The patch is on ``clknet_5_23__f_core_clk``, on M2 at (129.357, 89.289). It is 0.039 um long
against 0.037, and with the via pads it makes an M2 shape 0.058 um long, so the least area does
not explain it.

Most M4 wires follow from tree cells placed under M5 straps, since the clock tree step moves tree
cells from under the M6 straps only. The pin-to-pin joins and the long pin-access steps on M2 and
M3 come from the router's pin access, which the layer range of the trunk nets did not prevent.

Lines from the check on the layout::

  425 via stacks below M6, pieces by layer and kind (count, longest um):
  longest patch and access step allowed (um): M2 0.037 and 0.036, M3 0.037 and 0.048, M4 0.084 and 0.048, M5 0.084 and 0.064
  FAIL: clknet_0__06889_: wire on M2 from (101.871, 58.905) to (101.925, 58.905), 0.054 um, past 1 M3 track
  FAIL: clknet_5_23__f_core_clk: patch on M2 at (129.357, 89.289), 0.039 um along and 0.018 um across, over the 0.037 um that the minimum area needs
  FAIL: clknet_5_8__f_core_clk: wire on M4 from (55.884, 40.716) to (56.133, 40.716), 0.249 um, past 5 M5 tracks
  FAIL: clknet_leaf_1_core_clk: wire on M3 from (132.345, 75.987) to (132.345, 76.293), 0.306 um, past 7 M4 tracks, not from a via below to a via above
  check-trunk: FAIL

================================  ============================  ==============================
Figure                            Before (0.3 um of a pin)      After (PDK limits)
================================  ============================  ==============================
Pieces judged below M6            1,560 wire segments           3,833 via pads, 1,310 patches,
                                                                1,464 access steps, 50 wires
Longest piece accepted            0.249 um wire on M4           0.060 um access step on M5
Verdict                           PASS                          FAIL, 50 wires and 1 patch
================================  ============================  ==============================

Deliberate faults
-----------------

Net ``_06890_`` has two clean stacks. In a copy of the DEF we added one line to it,
``NEW M5 ( 110940 54352 ) ( * 57352 )``, which is a 3 um trunk wire on M5 from the V5 of one
stack. The check then reports exactly one more finding, and the M5 row of its table changes
from ``14, 0.148`` wires to ``15, 3.004``::

  FAIL: _06890_: wire on M5 from (110.940, 54.348) to (110.940, 57.352), 3.004 um, past 47 M6 tracks, not from a via below to a via above

Three more copies each added one finding on the same net. A stub of 0.028 um on M5 gave ``wire on
M5 ..., 0.032 um, past 1 M6 track``. An M4 patch widened to 0.092 um gave ``patch on M4 ...,
0.092 um along``. A V4 and V5 stack joined to the trunk away from the pins gave ``via stack from
M4 at (110.652, 54.348) stands on no pin of the net``.

What was not checked
--------------------

The check fails on the real layout, so its pass side is seen on single nets only (``_06890_`` and
19 other nets have no finding). Nothing in the layout or the flow changed, and sign-off was not
run again. The check compares each via centre with the pin rectangles of the cell views. The
input pins of the clock buffers are symmetric top to bottom, so a wrong flip of a row would go
unseen on them (a deliberately wrong flip added two findings, both on clock-gate pins). Pieces on
M6 and M7, and the width of the trunk wires, are not sorted. Patches are judged by their own
length, not by the shape that they make with the via pads. Whether the router can meet the rule
at every pin was not tried.
