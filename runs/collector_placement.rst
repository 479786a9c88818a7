Collector placement: one region beside the compare array, for global placement only
===================================================================================

The collector's lookup-and-count loop is a one-cycle path from the sampled pixel through the
table compare and the table-wide hit to every count's enable, and the victim search reads the
counts back. In release 1.0 the placer split the collector around the compare array, with the
table about 28 um from the west edge and the counts and search about 107 um, so the loop and the
search crossed the block. A fixed region west of the array at a density of 0.65 (trial C of
runs/closure_margins) failed global routing. This record takes the placement apart, tries seven
ways of keeping the collector together, and ends with a flow in which the collector has a region
of its own during global placement and none afterwards, beside an array that moves 8 um east.

All trials ran the flow from the release 1.0 netlist at four threads through the global route
stage, from the release's floorplan where the array stayed in place. Figures at global route come
from two places. The flow's own report of that stage (``5_global_route.rpt``, worst slack) is
written before the stage's last hook, which repairs slew again and sizes clock drivers. The other
figures were read on the stage's output database with the SS libraries, the stage's SDC and
``estimate_parasitics -global_routing``, the same way for release 1.0 and every trial. Overflow is
the router's count of tracks over the adjusted capacity, after the first routes and at the end of
the stage. At the end of the stage every trial but trial 2 had it only on edges that still had free
tracks. Cells are the standard cells in the stage's output database, taps and fill left out.

Why the collector split
-----------------------

The collector's registers (1,606) with the 10,317 cells that feed only them take 1,444 um2 at
global placement and 1,539 um2 once placed. Its neighbours are the input stage, whose C0
registers hug the compare array because the pixel pins lie under it, and the array itself, which
takes the palette from the ranker. The array region is a fence, so a collector that wants to sit
on the pixel pins can only go round it, and in release 1.0 half of it went each way.

The routing demand in release 1.0 is highest over the array's upper half and the read-return
channel just above it. There the global routes fill 60 to 70% of the raw horizontal tracks (M2,
M4 and M6) from x = 40 to 100 um and y = 24 to 42 um, and the router's tightest area was at
(63.8, 27.4) um, 109% of what detailed routing can fill. West of x = 40 um the same layers are
20 to 40% full. The west therefore has the wires to spare but not the area. At 0.6 the collector
needs about 2,400 um2, and between the read-return input strip and the array, below the channel
that the register files need, there are 33 x 54 um, or 1,770 um2. A region there must either
climb beside the register files, as trial C and trial 1 did, or the array must make room.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 10 10 10 10 10

   * - Trial
     - Change over release 1.0
     - First routes (tracks over)
     - After the stage (tracks over)
     - Worst setup, own reading (ps)
     - Worst collector D path (ps)
     - Cells
     - Table to counts (um)
   * - --
     - none
     - 10,512
     - 91
     - +45.1
     - +71.7
     - 45,366
     - 78.3
   * - 1
     - guide region (SUGGESTED) west of the array, x 12.0 to 44.7, y 1.1 to 74.6 um, 0.6
     - 7,117
     - 1,090
     - -200.1
     - -139.4
     - 46,814
     - 34.6
   * - 2
     - the collector's cells as one placement cluster
     - 305,897
     - stopped
     - 
     - 
     - 
     - 11.9
   * - 3
     - fence kept through the flow, array 11.7 um east, x 12.0 to 56.4, y 1.1 to 55.2 um
     - 4,662
     - 639
     - -296.3
     - +8.5
     - 47,781
     - 21.2
   * - 4
     - as 3, region removed after global placement
     - 6,956
     - 23
     - +30.8
     - +72.9
     - 45,956
     - 21.2
   * - 5
     - as 4 with a 5 um channel to the array, array 16.7 um east
     - 10,356
     - 50
     - -47.2
     - +72.1
     - 45,716
     - 21.4
   * - 6
     - as 4 at 0.65, array 8.4 um east
     - 3,047
     - 5
     - +63.8
     - +69.2
     - 44,058
     - 21.4
   * - 7
     - as 4 east of the array at 0.6, array 11.7 um west
     - 6,301
     - 6
     - +79.5
     - +140.2
     - 44,964
     - 23.2
   * - 8
     - as 6, with the geometry derived in the floorplan (this flow)
     - 7,467
     - 5
     - +89.9
     - +90.9
     - 44,541
     - 21.5
   * - 9
     - as 7, with the geometry derived in the floorplan
     - 4,412
     - 3
     - +70.7
     - +81.3
     - 44,253
     - 21.9

Trial 1 asked the placer for a soft region. It treats a guide like a fence: all 10,959 members
came out inside it and one other cell. The region was trial C's shape at 0.6, tall and thin, so
the table sat at its south end and the counts at its north end, 35 um apart, and the region
reached up into the channel between the two raw buffers. The route stage's design repair found
783 slew violations, and the stage ended 1,090 tracks over. The worst paths were the input stage
into the sampled pixel registers and scan enable into the table (trial 1)::

  u_input.c0_subblock[1] -> u_collector.sample_pixel[0][11]/D   -139.4 ps
  scan_en -> u_collector.entry_value[22][22]/SE                  -142.1 ps
  u_delta_encoder.c1_magnitude[1][4]/D                           -200.1 ps

Trial 2 kept the collector as one placement cluster, which the placer packs to about 0.9 of the
rows. The tree stage's setup repair then inserted 20,881 buffers (22% more area), and the first
global routes were 305,897 tracks over, so the run was stopped.

Trial 3 moved the array east so that a square fence fits west of it below the channel. The first
routes improved to 4,662 tracks, but a fence keeps out every cell that is not in its group, and
the scan enable buffers that the scan step places at the centre of their loads, the clock tree's
buffers and the repair buffers of the fenced registers all went outside it. The route stage's
second design repair found 630 slew violations, 16 clock drivers were sized up or split on the
global routes, and the stage ended 639 tracks over, with scan enable 296 ps late into the table
(trial 3)::

  scan_en -> u_collector.entry_value[11][5]/SE   -296.3 ps, 22 cells from the port

Trial 4 kept trial 3's region but removed it right after global placement, before the scan step.
The collector stays where global placement put it, since detailed placement only legalizes, and
the buffers of its registers can then stand among them. The stage ended 23 tracks over, and the
collector's worst path is the search inside it (trial 4)::

  u_collector.entry_count[82] -> u_collector.candidate_key[39]/D   +72.9 ps

A channel between the collector and the array for the input stage (trial 5) put the C0 registers
there as meant, but the array moved further from the scan enable port at the south-west corner
and its scan enable paths lost 78 ps. Trial 6 went the other way, with a denser region that
needs less room, and gave the lowest first-route overflow of the series (3,047 tracks, tightest
area 101%, 0.1% of the die over 100%). Trial 7 put the collector east of the array instead,
where the counts had gone in release 1.0, and was as clean.

Trials 8 and 9 repeat 6 and 7 with the geometry derived in the floorplan script rather than set
by hand, and differ from them by a fraction of a micron. Their figures differ by 9 to 59 ps
from the trials they repeat, as much as west differs from east, so the choice of side is not
decided by these figures. We keep the collector west of the array, as the specification's
floorplan has it, and the array moves 8.1 um east, less than on the east side (11.4 um west).
Its west edge at 52.8 um stays west of the first pixel pin at 59.1 um.

The flow
--------

The floorplan script makes the collector's region from the collector's registers and the logic
that feeds only them, the same cone as the array's. It stands between the read-return input
strip and the array, from the south edge to 6 um below the halo of the lowest register file west
of the middle (55.5 um), as wide as the cone's area needs at 0.65 (40.8 um at 24 entries). The
array keeps its size and stays centred unless the collector needs the room, and then moves east.
The placement stage removes the collector's region right after global placement, before the scan
chains and the scan enable tree are built. Nothing is added to the settings.

Registers before and after
--------------------------

Mean and spread of register positions in um, after detailed placement (``3_place.def``), from
``scripts/collector_spread.py``. The range is the 5th to 95th percentile.

.. list-table::
   :header-rows: 1
   :widths: 18 8 20 20 17 17

   * - Group
     - Registers
     - Release 1.0, mean x, y (sd x)
     - Trial 8, mean x, y (sd x)
     - Release 1.0, x range
     - Trial 8, x range
   * - ``entry_value``
     - 768
     - 28.0, 23.6 (8.0)
     - 37.2, 18.1 (8.1)
     - 15.6 to 40.6
     - 23.7 to 49.4
   * - ``entry_count``
     - 480
     - 107.1, 27.7 (24.9)
     - 26.6, 37.9 (13.6)
     - 51.3 to 130.7
     - 12.2 to 50.3
   * - ``entry_valid``
     - 24
     - 49.4, 28.0 (14.2)
     - 28.3, 30.7 (7.2)
     - 40.5 to 75.0
     - 20.0 to 40.4
   * - ``sample_pixel``
     - 129
     - 28.0, 25.2 (9.9)
     - 36.9, 18.8 (8.5)
     - 15.4 to 39.6
     - 23.7 to 48.6
   * - Search (``candidate_*``, ``selected``)
     - 157
     - 106.2, 27.2 (20.2)
     - 27.4, 35.9 (8.7)
     - 61.1 to 123.7
     - 19.1 to 46.5
   * - Ranker and palette load
     - 48
     - 62.2, 19.1 (30.3)
     - 50.0, 20.0 (2.2)
     - 36.4 to 106.4
     - 48.4 to 51.7
   * - Palette encoder (array)
     - 925
     - 73.0, 15.9 (16.9)
     - 81.3, 16.0 (16.9)
     - 45.5 to 99.8
     - 53.4 to 107.5
   * - Input stage
     - 195
     - 81.4, 27.6 (27.8)
     - 86.7, 31.7 (27.6)
     - 39.7 to 127.0
     - 55.2 to 129.0

The placed layouts of release 1.0 and trial 8, with the registers coloured by group (table blue,
counts red, search magenta, array green, input stage yellow), were drawn from their placed DEFs by
``scripts/collector_picture.py``:

.. image:: collector_release_1.0.png
   :width: 480
   :alt: Placement of release 1.0, collector split around the array

.. image:: collector_trial_8.png
   :width: 480
   :alt: Placement of trial 8, collector west of the array

The table and the counts with the search now lie 21.5 um apart (centre to centre), against
78.3 um, and the whole collector has a spread of 11.6 um in x against 41.7 um. The counts wrap
round the table on its west and north sides, and the ranker stands along the array's west edge.

=================================  ==================  ==================
Figure at global route (SS)        Release 1.0         Trial 8
=================================  ==================  ==================
First routes, tracks over          10,512              7,467
After the stage, tracks over       91 on 91 edges      5 on 5 edges
Tightest area                      109%, 1.5% of die   109%, 0.7% of die
Flow's report, worst slack         +87.9 ps            +88.4 ps
Worst setup, own reading           +45.1 ps            +89.9 ps
Worst collector D path             +71.7 ps            +90.9 ps
Worst collector SE path            +111.6 ps           +178.8 ps
Cells, SLVT share                  45,366, 4.4%        44,541, 4.2%
Cell area                          6,425 um2           6,446 um2
=================================  ==================  ==================

The worst paths of the two, as read on the stage's output::

  release 1.0  scan_en -> u_palette_encoder.c1_match[3][20]/SE               +45.1 ps
  release 1.0  u_collector.entry_count[450] -> u_collector.candidate_key[118]   +71.7 ps
  trial 8      u_axi_writer.writes_open[1]/D                                  +89.9 ps
  trial 8      u_collector.entry_count[0] -> u_collector.candidate_key[14]      +90.9 ps

In trial 8 the router's tightest area lies at (88.9, 31.9) um, over the array's top edge, at
109% of what detailed routing can fill, and the five tracks over at the end of the stage are on
edges that still have free tracks.

Routed
------

Global routing was clean, so the flow of trial 8 was run on through detailed routing, the final
report and the ECO round in its own build folder, and sign-off's slack, electrical and clocks
checks were run on the result (``signoff run signoff/fbc.toml --only slack,electrical,clocks``).
The placement came out as in trial 8, with the same register positions and the same first routes,
and the floorplan script in its final form writes the same placed DEF, byte for byte. Detailed
routing ended with no violations and no antenna violations, and the ECO round found nothing to
mend::

  ECO: setup 86.3 ps, hold 2.6 ps, 0 slew and load violations, 0 router violations before
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed

Release 1.0's figures below are from the reports and the sign-off run in its own build folder,
and those of the own checks from its run record (runs/release_1.0).

=================================  ==============================  ==============================
Figure                             Release 1.0                     Trial 8
=================================  ==============================  ==============================
Router violations after routing    0                               0
Flow's final report, worst setup   +62.2 ps                        +87.8 ps
ECO round, before                  setup 47.6 ps, hold -0.3 ps,    setup 86.3 ps, hold 2.6 ps,
                                   15 slew and load violations     0 violations
Sign-off setup at SS, func         +80.3 ps (``s_axis_tvalid`` to  +88.6 ps (``m_axi_bvalid`` to
                                   ``u_input.c0_data[77]``)        ``u_axi_writer.writes_open[1]``)
Sign-off, worst collector path     +94.7 ps (``entry_count[460]``  +109.1 ps (``entry_count[463]``
                                   to ``candidate_key[118]``)      to ``candidate_key[103]``)
Sign-off hold at FF, func          +5.8 ps                         +6.1 ps
Clock skew, insertion at SS        43.8, 170.6 ps                  35.6, 165.7 ps
Port skew at SS, core_clk          27.8 ps                         21.7 ps
Worst clock net slew at SS         46.3 ps                         45.8 ps
SLVT share, hold buffers           4.4%, 2.43%                     4.2%, 2.12%
Trunk pieces below M6              30 wires, one patch             21 wires, 4 patches, one via
=================================  ==============================  ==============================

The own checks that read sign-off's figures or the final layout gave, for trial 8::

  ok    clock_skew_ns 35.6 ps, at most 40 ps
  check-clock-slew: PASS, 0 of 7276 clock network pins over 50 ps at SS, worst clkbuf_0_core_clk/A 45.8 ps
  ok    SLVT 4.2% of cells, at most 32%
  ok    hold buffers 2.12% of cell area, under 8%
  check-trunk: FAIL

The skew, over the plan's 40 ps in release 1.0, is within it here. The trunk pieces stay open as
before, with a different mix.

What failed and what was not checked
------------------------------------

A guide region, a placement cluster and a fence kept through the flow all failed (trials 1 to 3),
and so did a channel for the input stage (trial 5), for the reasons above. The figures of
near-identical layouts differ by up to 60 ps at global route (trials 6 and 8, 7 and 9), so no
single figure here is closer than that, and the routed and sign-off figures rest on one run. Only
sign-off's slack, electrical and clocks checks and the own checks listed above were run on the
routed layout. The rest of sign-off (among it DRC, LVS, power and IR drop), the scan and
read-return pipe checks and the hand-off were not run. The register file figures are estimates, as
the views are typical only.

These trials ran on release 1.0's flow, before the clock tree was balanced again and the trunk
routed first, so their skew and trunk figures are those of that flow. The plan's placement
section now gives the collector's region and the array's place. The flow of runs/power_recovery
takes this placement together with the tree and trunk of release 1.1.
