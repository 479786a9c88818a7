=============================
Mamore-FBC integration notes
=============================

The GPU carries two instances of Mamore-FBC, one per render back-end. Each instance stands
between its back-end, which feeds the pixel stream at the south edge, and a port of the memory
fabric, which takes its writes at the north edge. The display controller's read-return bus passes
through it from the west edge to the east edge. Ports and registers are specified in the
Mamore-FBC interface specification.

Instances
=========

Each instance has an APB window of 4 KB, its resets and a palette of its own. Give each
instance separate data, metadata and palette bases. A metadata word names the coding, the beats and
the generation, but not the instance, so a reader can only find the right palette when each
surface comes from one instance.

Each instance holds two register stages of the read-return bus that crosses it. Where a bus
crosses both instances, its latency through them is four ``core_clk`` cycles.

Clocks
======

``core_clk`` runs at 1.0 GHz, or at 1.1 GHz in the faster speed grade, and enters at the middle
of the south edge. ``apb_clk`` runs at
100 MHz and enters with the APB pins on the east part of the north edge. Both clock pins are on
M7, which keeps the clock trunk on M6 and M7 from the pin on. The block treats ``apb_clk`` as
asynchronous to ``core_clk`` and synchronizes all crossings inside. This holds even where the SoC
divides ``apb_clk`` from the same source, since no phase relation between the two is assumed. In
``shift`` mode the tester drives both clocks at 10 ns.

The read-return pipe runs on ``core_clk``. The display controller's bus must therefore be timed
to the instance's ``core_clk`` at both edges, with 0.50 ns of budget on each side.

Speed grades
============

Both parts take the same GDS, LEF, netlist and parasitics. The block has one core clock, so in the
1.1 GHz part the render back-end's pixel stream, the fabric's write port and the display
controller's read-return bus must run on the same 909 ps clock as the block, as all three share
``core_clk`` in the 1.0 GHz part. The two-stage read-return pipe has no room for a synchronizer,
so a display controller on another clock cannot use it in either part. The port budgets are the
same absolute figures in both grades (0.40 ns pixel stream, 0.55 ns AXI, 0.50 ns read-return,
4.0 ns APB), and they leave the block less of the shorter cycle.

Each part uses the constraints of its grade and nothing of the other's:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.0 GHz part
     - 1.1 GHz part
   * - Standalone constraints
     - ``sdc/fbc_MODE_CORNER.sdc``
     - ``sdc/fbc_1100_MODE_CORNER.sdc``
   * - Timing reports
     - ``reports/timing_MODE_CORNER.rpt``
     - ``reports/timing_1100_MODE_CORNER.rpt``
   * - The project's mode constraints, ``constraints/fbc_func.sdc`` and ``fbc_shift.sdc``
     - with the environment variable ``CORE_PERIOD`` at 1000
     - with ``CORE_PERIOD`` at 909
   * - Register file power counted for IR drop
     - 4.0 mW each
     - 4.4 mW each

The crossings to ``apb_clk`` are bounded by one core period of the part's grade, so the 1.1 GHz
constraints bound them at 909 ps. APB runs at 100 MHz and shift at 10 ns in both parts.

Resets
======

``core_rst_n`` is shared with the render back-end and the fabric port of the instance. A core reset
in the middle of a burst thus resets both ends of it, and no side waits for beats that will not
come. ``apb_rst_n`` goes with the APB bridge. Both assert asynchronously and are released through
a synchronizer inside the block, and in ``test_mode`` they act directly.

The configuration lives in the APB domain and survives a core reset. While the APB side sees the
core in reset, a commit is always accepted, also over a pending one. When it sees the reset end,
it offers the set committed last to the first frame, if any commit has been accepted since the
last APB reset, and a commit written while that offer is pending is ignored. The first frame after
a core reset is thus written at the bases committed last, or at zero bases if there was no commit
since the last APB reset. The interface specification gives the rule in full.

Power-on
========

Both resets are asserted at power-on, and ``apb_rst_n`` and ``core_rst_n`` may be released in
either order. Then:

1. Write the six base registers.
2. Write CTRL with enable and commit set (0x3).

The commit is accepted, since after an APB reset none is pending, or because the core is still in
reset. A core that is still in reset gets the set offered when it comes out, and a core that is
already out takes it at its first frame start. The enable that reaches the input rises one
``apb_clk`` cycle after the request of a commit written with it, at any point around a core reset,
so the first frame is written at these bases.

Clean stop
==========

A core reset alone, for example to recover from an error, is preceded by a clean stop, because
the back-end and the fabric port go through the same reset:

1. Write CTRL with enable clear and commit clear.
2. The input completes the block it has started and then holds ``s_axis_tready`` low. The
   back-end keeps its next block.
3. Read STATUS until idle reads 1. No burst, beat or response is then outstanding, no block is
   left in the datapath, and a frame that has ended has had its next palette ranked.
4. Assert ``core_rst_n``.
5. If the first frame after the reset needs new bases, read STATUS until the read ends with an
   error response, which shows that the APB side sees the core in reset. Then write the bases and
   commit. The commit is accepted even if an earlier one is still pending, and replaces it.
   Without it, the first frame takes the set committed last.
6. Release ``core_rst_n`` and write CTRL with enable set. Enable may also be set while the reset
   is held, since the input waits until the APB side has seen the reset end.

The first block after the reset starts a frame of generation 0. It has an empty palette, and that
frame has no palette-coded blocks. The read-return bus is not affected at any step.

Surfaces in flight
==================

The block keeps up to two frames in flight, each with the bases it started with. If the bases stay
the same from frame to frame, a frame overwrites the palette record and the blocks of the frame
before it. A display controller that reads a surface while the next frame is written therefore
needs the surfaces double-buffered, with new bases committed for each frame. The generation bit in
each metadata word tells which record the block was coded with.

Two neighbouring metadata words (blocks ``2m`` and ``2m + 1`` for a metadata base with bit 3
clear) share a 16-byte beat and are written by two single-beat writes with disjoint strobes. The
fabric must honour the byte strobes, and must not turn such a write into a full-beat write.

Pin order
=========

Pins stand in groups by edge, each bus in ascending bit order along the edge, west to east on the
north and south edges and south to north on the west and east edges. North and south pins are four
M5 tracks apart.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Edge
     - Layer
     - Order
   * - South
     - M5, clock on M7
     - ``scan_en``, ``test_mode`` and ``scan_in[15:0]`` at the south-west corner. In the middle,
       ``s_axis_tdata[127:0]``, ``s_axis_tuser[24:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready`` and ``core_rst_n``, with ``core_clk`` at the midpoint of the edge
       between ``s_axis_tdata[77]`` and ``s_axis_tdata[78]``. ``scan_out[15:0]`` at the
       south-east corner.
   * - North
     - M5, clock on M7
     - Centred on the edge, ``m_axi_awid[3:0]``, ``m_axi_awaddr[39:0]``, ``m_axi_awlen[7:0]``,
       ``m_axi_awsize``, ``m_axi_awburst``, ``m_axi_awcache``, ``m_axi_awprot``,
       ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_wdata[127:0]``, ``m_axi_wstrb[15:0]``,
       ``m_axi_wlast``, ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_bid[3:0]``,
       ``m_axi_bresp[1:0]``, ``m_axi_bvalid`` and ``m_axi_bready``. At the east end,
       ``apb_clk``, then ``apb_rst_n``, ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready`` and
       ``apb_pslverr``.
   * - West
     - M4 and M6
     - ``rr_in_data[255:0]``, ``rr_in_tag[22:0]`` and ``rr_in_valid``, evenly spaced from 15% of
       the height up to the halo of the macro row, alternating between M4 and M6
   * - East
     - M4 and M6
     - ``rr_out_data[255:0]``, ``rr_out_tag[22:0]`` and ``rr_out_valid``, at the same heights and
       on the same layers as their inputs on the west edge

Because each read-return bit leaves at the height where it enters, the bus crosses the block
without any bits crossing each other.

Power
=====

VDD and VSS come in on the M9 straps of the block's grid, which are its power pins. The straps are
1.6 um wide, with a VDD and VSS pair every 10.8 um, and the SoC grid lands on them. The block's limit of 2% static drop per rail is judged from these pins, and the SoC
carries its share of the drop above them. The block's six SRAM macros are counted at 4 mW each.

Constant AXI fields
===================

The write master holds some AXI4 address fields constant. They are ports all the same, to give
the fabric port a complete AXI4 address channel, and the constraints list them as
constant outputs with no timing.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Port
     - Value
     - Reason
   * - ``m_axi_awid``
     - 0
     - One ID keeps all writes in issue order, which the memory image needs (palette record
       before the frame's blocks, metadata after its payload), and responses are counted rather
       than matched
   * - ``m_axi_awsize``
     - 3'b100
     - Each beat uses the full 16-byte bus
   * - ``m_axi_awburst``
     - 2'b01
     - Payload beats and palette records go to consecutive addresses
   * - ``m_axi_awcache``
     - 4'b0011
     - Normal, non-cacheable, bufferable. The output is streamed and no processor cache should
       allocate it, while the fabric may buffer and merge the writes
   * - ``m_axi_awprot``
     - 3'b000
     - Unprivileged, secure, data access

The master has no read channel, and the fabric port ties AWLOCK, AWQOS, AWREGION and any user
signals to zero.

Test
====

The 16 scan chains shift at 100 MHz with ``scan_en`` and ``test_mode`` high. Chain 15 holds the APB
domain and shifts on ``apb_clk``, and chains 0 to 14 shift on ``core_clk``. In release 1.3 the four
new APB flops stand in chain 15 and the four new core flops in chain 13, each group just ahead of
its chain's last register. In functional use
``scan_en`` and ``test_mode`` are tied low.

Release 2.0
===========

Release 2.0 gates the clocks of the six register files and of 103 register groups, 121 gates in
all with the write master's six. Ports, pins, pin order, outline, macro places and the power grid
are those of release 1.3, and so is the function, the coding restriction included. What changes
for the SoC:

* Power at TT on the workload is 64.93 mW, from 78.78 mW. The clock gates are ``ICG`` cells of the
  PDK, each with its test enable on ``scan_en``, so shift clocks every register.
* The views, timing models, parasitics and reports are new, and so is the netlist. The 16 chains
  hold the same 6,524 scan flops, stitched anew by location, so scan patterns must be generated
  from release 2.0's netlist.
* The ``shift`` constraints of the hand-off hold scan enable at the scan flops (see Standalone
  constraints).

Release 1.3
===========

Release 1.3 is release 1.2 with one functional change, made as an ECO on its routed database.
Software can bar codings frame by frame through a new APB register, CODING at 0x034 (bit 0
``palette_off``, bit 1 ``delta_off``, reset 0). It belongs to the shadow set, CTRL.commit copies it
with the bases, and each frame is coded under the value that it took at its frame start. The
metadata word already names each block's coding, so readers of the surface need nothing new. The
interface specification gives the register and the cases where requests meet. Software that never
writes CODING sees release 1.2's behaviour.

Ports, pins, pin order, outline, macros and the power grid are those of release 1.2, so the LEF
abstract is unchanged but for its blockages. What changes in the views:

* ``fbc.v`` and ``fbc.def`` hold the ECO's cells (the cones of the changed logic, eight new scan
  flops, and the buffers of their repair) in place of the logic that they replace.
* The timing models, parasitics and timing reports are those of the ECO's database. The
  ``apb_prdata`` arcs and the register paths near the mode choice move by a few ps.
* Chain 15 and one core chain are each four registers longer (see Test). Scan patterns must be
  generated from release 1.3's netlist.


``make handoff`` collects everything that chip integration receives in ``build/handoff``. It
starts from the routed block after its ECO round. Release 1.3, built from commit dd38081, handed
over the database of ECO 1, the coding restriction, made on release 1.2's routed block. It takes the views that ``make views`` writes, and adds the
standalone constraints and the timing reports. SS is 0.63 V and 100 C, TT 0.70 V
and 25 C, FF 0.77 V and 0 C.

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 10 14

   * - File
     - Contents
     - Made by
     - Corner
     - Mode
   * - ``fbc.odb``
     - Routed database after the ECO round, in the layout tool's own format
     - ``make eco``
     - all
     - all
   * - ``fbc.def``
     - The same layout as DEF, for tools that cannot read that database
     - ``make eco``
     - all
     - all
   * - ``fbc.gds``
     - Merged layout
     - ``make eco``
     - all
     - all
   * - ``fbc.lef``
     - Abstract with the outline, the pins and the blocked layers
     - ``make views``
     - all
     - all
   * - ``fbc.v``
     - Gate netlist without the physical-only cells (fill, taps, decaps)
     - ``make views``
     - all
     - all
   * - ``fbc_pins.txt``
     - Pin order as placed: edge, layer, pin and position along the edge in um
     - ``make views``
     - all
     - all
   * - ``fbc_ss.lib``, ``fbc_tt.lib``, ``fbc_ff.lib``
     - Timing model of the block, one corner a file
     - ``make views``
     - each
     - ``func``
   * - ``fbc_ss.spef``, ``fbc_tt.spef``, ``fbc_ff.spef``
     - Parasitics of the routed block
     - ``make views``
     - each
     - all
   * - ``sdc/fbc_MODE_CORNER.sdc``
     - Standalone constraints of one mode at one corner
     - ``make handoff``
     - each
     - each
   * - ``grade.tcl``
     - The grade set-up script, as the block's constraints source it
     - ``make handoff``
     - all
     - all
   * - ``reports/timing_MODE_CORNER.rpt``
     - Timing of the routed block with the hand-off constraints and parasitics
     - ``make handoff``
     - SS, FF
     - each
   * - ``reports/timing_summary.txt``
     - Worst slack, total negative slack and violating endpoints of each report
     - ``make handoff``
     - SS, FF
     - each

The PDK has one set of extraction rules, so the three parasitics files hold the same extraction.
Since release 1.2 it is OpenROAD's extractor, run on the routed DEF with the kit's rules and the
cut resistances of the kit's RC script, as sign-off extracts its own. On closure_record_1.2's
layout the hand-off SPEF equals sign-off's net for net (55.97 pF over all nets), and the hand-off
reports and read-backs give sign-off's worst setup slack at SS, 75.40 ps (runs/release_1.2).
Releases 1.0 and 1.1 carried the layout tool's own extraction, which gave 10% more capacitance
(61.44 pF on the same layout) and read setup at SS below sign-off: 79.97 against 99.54 ps in
release 1.1 and 75.50 against 80.29 ps in release 1.0 (runs/release_1.1, runs/handoff_views).

Register files
--------------

The six register files have typical-only Liberty views, so every figure of a path that starts
or ends at a register file is an estimate, in the timing reports as in sign-off. The constraints
derate these macros by another 10% for that reason. No port path of the block passes through a
register file, so the timing model's port arcs do not rest on these views. The model's
``minimum_period`` does wherever a register-file path sets it.

Standalone constraints
----------------------

The block's own constraints source sign-off's helper for the mean clock arrival and the grade
script, which reads the names of the Liberty files in use. A parent's timer has neither, so each
mode's constraints are handed over as the timer resolved them on the routed block, one file for
each mode and corner. They differ between corners because the aging derate applies at SS only,
and because the port budgets' reference register is chosen at each corner. Each file
holds the clocks, set as propagated, the case analysis of the mode, the uncertainty, the grade's
derates (those of the register files included), the slew limits, the drivers and loads of the
block's own ports, the port delays and the exceptions. Times are in ps and loads in fF.

Port delays are given against a register's clock pin (``-reference_pin``). The block's own
constraints name that register by one written rule (``constraints/port_reference.tcl``), which
every timer that reads them applies alike, sign-off's included:

- the sinks are the clock pins of the edge-triggered registers that the clock reaches on its
  rising edge; the register files and the clock gates are left out, as they are no sinks of the
  tree;
- a sink's arrival is the mean of its early and late arrival of the rising edge, and the clock's
  mean arrival is the mean over all sinks;
- the candidates are the sinks whose arrival lies within 0.5 ps of the least distance from that
  mean, and no further from the mean than 0.9% of the mean arrival unless the nearest sink itself
  is, and the reference is the candidate whose full pin name sorts first;
- each delay is then moved by the reference's distance from the mean, an input delay down and an
  output delay up by that distance, so the written value is the budget minus or plus a fraction
  of a picosecond;
- before the tree, or in a session that keeps its clocks ideal, the budgets are written from the
  clock's edge.

The budgets therefore count from the mean clock arrival itself, as the interface specification
defines them. Sign-off restates each budget against the mean from the reference register's own
arrival and accepts it within 1% of the mean arrival, which a clock with few sinks near its mean
can miss without the move. On the first layout of release 3.0.1 ``apb_clk``'s 262 sinks left none
nearer than 1.54 ps to their mean of 108.5 ps at SS, against a tolerance of 1.08 ps
(runs/release_3.0.1). The tie-break by name is what makes the pick stable. Within
a few thousandths of a picosecond of the mean lie several registers whose late arrivals differ by
more than a picosecond, and a rule that takes the single nearest one, as sign-off's helper does,
lets those thousandths choose. They did in release 2.0: sign-off reads the layout database, in
which the register files are macros and no sinks, while the session that resolves the hand-off
files reads the netlist, where the helper counted the six register-file clock pins as sinks. The
mean moved by 0.001 ps, the hand-off file named ``u_palette_encoder.palette_value[142]`` where
sign-off took ``u_packer.meta_write_data[35]``, whose late arrivals at SS differ by 1.2 ps, and
the functional SS read-back missed sign-off's setup slack by 1.22 ps (runs/release_2.0). With the
rule, both sessions count the same 6,269 sinks of ``core_clk`` on that layout and name the same
register among 1,019 candidates at SS, ``u_apb_regs.axi_error_flag``, whatever the thousandths
(runs/release_2.0.1). A register whose distance falls within a thousandth of a picosecond of the
window's edge could still be counted by one session and not the other; that changes the pick only
if it is also the first candidate by name.

The resolved files carry no comments. The reason for each exception stands in the block's own
constraints. The drivers and loads are those that the interface specification assumes for the
block alone, so a parent that times the block's netlist in place drops the ``set_driving_cell``
and ``set_load`` lines, since its own cells drive and load the pins.

Each file is read back by OpenSTA with the hand-off netlist, the hand-off parasitics, the PDK's
Liberty and the register files' Liberty alone. It must read with no warning and give the worst
setup and hold slack of the block's own constraints, read by OpenSTA on the same views, to within
1 ps, or ``make handoff`` fails. The files are resolved by OpenSTA as well, on the same netlist,
because the layout tool's timer placed a port's reference pin up to 1.4 ps apart from OpenSTA's,
which once moved a read-back slack by 1.17 ps (runs/release_1.2).
``make check-handoff`` compares the files at SS and FF with a sign-off run instead, on
sign-off's own parasitics, which the hand-off parasitics equal line for line but for their date. OpenSTA's ``check_setup`` lists ``core_rst_n`` and ``apb_rst_n`` without
an input delay. Both are asynchronous, and their paths are bounded by ``set_max_delay`` from the
port instead.

With the PDK's Liberty as shipped, OpenSTA passes no clock edge through an ICG cell whose SE pin is
held at 1. In ``shift`` mode, where ``scan_en`` is held high, the 3,709 registers behind the
clock gates of release 2.0 would then be left untimed, and the worst hold in shift lies among
them (24.31 ps at SS read that way, 7.40 ps timed). The hand-off's ``shift`` files therefore hold
scan enable at the 6,524 scan flops' SE pins instead of at the port, which selects the scan path
as before, and disable the gates' own checks of their test enable, which sees a static 1 during
the whole shift. OpenSTA then passes the clock through the gates and gives sign-off's worst
slacks. The block's own ``shift`` constraints hold the port, as sign-off reads them.

Timing model
------------

The Liberty model is written from the functional constraints without the port drivers, so that
the parent's own drivers are not counted twice. It models the block from its pins:

- The port budgets are not in it. An input's setup and hold arcs hold the block's own path from
  the pin to its first register and that register's setup or hold time, less the clock's
  insertion to that register, and the output arcs hold the insertion, the clock-to-output and the
  path to the pin. The parent adds its own paths outside the block in their place.
- The clock source latency is set to zero while the model is written, so every arc counts from
  the block's clock pin and the parent's timer adds its own clock arrival at that pin. The
  insertion of each clock is also given as ``min_clock_tree_path`` and ``max_clock_tree_path``
  tables (``core_clk`` at SS from 130 ps to 172 ps with a sharp clock edge), against which the
  parent's tree can balance.
- The setup and hold arcs carry the grade's derates of that corner, with the data late and the
  clock early for setup and the other way round for hold. The output arcs carry none, and the
  parent's derates apply to them as to any cell's delay. The early output times stand in the
  timing groups that have an ``sdf_cond``. The clock uncertainty is in neither, since the parent
  sets its own.
- ``minimum_period`` holds the shortest period at which the block's register-to-register paths
  meet setup, uncertainty included (979.8 ps for ``core_clk`` at SS).
- ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` have combinational arcs from ``apb_paddr``,
  since the read data and the response are decoded from the address in the access cycle.

For example, at SS with sharp edges, ``rr_in_data[5]`` has a setup arc of 11.5 ps (falling data),
which is 141.5 ps of path and 15.6 ps of setup against 145.7 ps of insertion, and
``rr_out_data[5]`` is reached 260.4 ps after the ``core_clk`` pin rises (late, falling, no load),
where the block's own timing with the grade's late derates reads 283.3 ps.

The read-return bus keeps its two stages in the model as two separate paths. The first stage
shows as setup and hold arcs on ``rr_in_*`` against ``core_clk``, and the second as clock-to-output
arcs on ``rr_out_*``. No arc joins ``rr_in_*`` to ``rr_out_*``, and the path between the stages
lies inside the block. The parent therefore times its driver to ``rr_in_*`` and ``rr_out_*`` to its
receiver each within one ``core_clk`` cycle of the instance, and counts the two cycles of latency
itself.

Timing reports
--------------

Each report is made on the routed database with the hand-off parasitics and constraints of its
mode and corner, one session each. Setup leads at SS and hold at FF, and each report also holds
the other check. A report gives:

- worst slack, total negative slack and the number of violating endpoints, for setup and hold,
- the worst 20 paths of each check, with the clock network of launch and capture,
- the unconstrained endpoints, each with its reason,
- the ten worst pins against their slew, capacitance and fanout limits, with the count over a
  limit,
- the setup and hold skew and the insertion of each clock.

Only these endpoints are left unconstrained on purpose. Any other fails ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Endpoint
     - Mode
     - Reason
   * - ``m_axi_bid[3:0]``
     - both
     - Read by no logic, since every write uses one ID
   * - ``m_axi_bready``
     - ``shift``
     - ``test_mode`` bypasses the reset synchronizer, so the output follows ``core_rst_n``
       alone, and that path is cut to the outputs
   * - ``u_apb_regs.u_core_released_sync.first_stage`` (D)
     - ``shift``
     - Fed by ``core_rst_n`` alone for the same reason, and bounded by ``set_max_delay`` with no
       hold check

Latencies in the reports carry the grade's derates, early on the minimum and late on the maximum,
and the setup and hold skew also hold the uncertainty and the reconvergence credit. The layout
tool's timer holds every pin of a clock tree to the 50 ps clock limit, where OpenSTA applies the
data limit to the pins of the tree's buffers, so the reports can list clock buffer inputs over a
limit that sign-off's electrical check does not.