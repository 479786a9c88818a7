Clock gating
============

Release 2.0 gates the clocks of the six register files and of 103 register groups in the RTL (see
"Clock gating" in the specification). This record follows the change from its first synthesis to
the layout that was signed off, with the attempts that failed. Each sign-off figure names the
``signoff run --only`` folder or the whole run that gave it.

First synthesis
---------------

The enable duty monitor (``make duty``, run rtl-gating) counted every group of 8 registers or more
that shares a load enable on the workload, 44,809 ``core_clk`` and 4,481 ``apb_clk`` cycles, before
the change and again after it, with the same table. Synthesis of the gated RTL against the RTL at
release 1.3 (run rtl-gating, slow corner, ideal clocks):

==========================  ============  ============
Synthesis                   Release 1.3   Gated RTL
==========================  ============  ============
Cells                       33,500        30,533
Area (um2)                  5,945.1       5,718.0
Registers                   6,530         6,530
Clock gates                 6 (+12)       121
Enable multiplexers         3,115 more    removed
Estimated period (ps)       643           516
==========================  ============  ============

The release 1.3 column is release 1.3's RTL with the register files' gates alone (18 gates). The
121 gates in the netlist equal the 121 ``fbc_clock_gate`` instances, so synthesis inferred none.
The area came down by 227 um2, against the design review's estimate of about 400 um2. The tightest
gate enable had +310 ps of setup at synthesis (the W buffer gates, from ``m_axi_wready``), so no
group was held back for timing. Equivalence of the netlist with the RTL, clock gates compared as
enables, passed (run rtl-gating), and so did the placed netlist (``make equivalence-placed``).

Placement
---------

The outline is no longer computed from the synthesized area but fixed in the flow's settings at
its RTL-freeze size, 148.176 x 92.610 um. ``make check-floorplan`` on the placed gated design::

  Utilization: synthesized 44.0%, placed 52.5% of the 13089.9 um2 core; the outline was set at 46%
  check-floorplan: 102 passed, 0 failed

``make check-floorplan-bad`` runs the same check on a copy of the placed layout whose die is one
site wider, and it fails as it must (``FAIL: die 148.392 x 92.610 um, not 148.176 x 92.610``).

Register file gates
-------------------

A first trial on a netlist with only the twelve register file gates kept the release's buffer at
each macro pin behind a gate of the smallest size (``ICGx1`` and ``BUFx16f``). The gate's 25 ps
and the buffer's 35 ps put the macro pins 12 to 25 ps after their nearest leaves, and the
latest macro pin set the tree's latest arrival. With ``ICGx8DC`` alone at each pin, which drives
26 fF at about 42 ps at SS by its Liberty, the gates came within 0.2 to 13.6 ps of their leaves.

Layouts of the gated RTL
------------------------

The first placement with every gate leveled the gates of ``apb_clk`` onto ``core_clk`` leaves,
since the leveling looked only at the core tree. The APB shadow words' and committed set's gates
were then clocked by the core clock, and their enables missed the 1 ns bound between the clocks by
3.4 ns. Only ``core_clk``'s gates are leveled since.

The runs below were each routed, through the ECO round, and judged by sign-off's clocks, slack and
electrical checks alone (``--only``), but the last two, try-d and gating_record, which are sign-off's
whole run with ``--record``. The clock skew target is 40 ps (``check-clock``).

===============================  ========  ========  ========  ========  =============
Figure                           try-a     try-b     try-c     try-d     gating_record
===============================  ========  ========  ========  ========  =============
Clock skew at SS (ps)            93.4      47.4      42.6      23.7      25.9
Insertion at SS (ps)             212.8     209.9     206.6     207.4     204.0
Port skew (ps)                   77.1      21.9      24.3      11.7      16.7
Setup at SS, func (ps)           +69.9     +71.0     +86.4     +84.2     +59.9
Hold at FF (ps)                  +5.3      +5.2      +7.9      +5.0      +8.2
Electrical                       fail      pass      pass      pass      pass
Clock slew, own check (ps)       not run   62.9      46.5      45.9      45.7
Trunk pieces below M6            not run   not run   not run   66        13
Power at TT (mW)                 not run   not run   not run   64.93     65.41
===============================  ========  ========  ========  ========  =============

try-a
  Every register group gate was leveled like the release's six. The leveling weighs each gate
  alone, so up to 13 gates went onto one leaf net, and the palette's registers came out late.
  Port skew failed (77.1 ps against 50), and a palette gate of the smallest size drove two buffers
  of its subtree (the second a twin from splitting) at 195 ps at SS.

try-b
  The tree builder balances the subtree behind a gate against the rest of the tree by itself. A
  tree built at the same placement without leveling the register groups' gates spread the
  registers' arrivals over 48 ps on the placement estimate, against 102 ps with them leveled, so
  only the register file gates are leveled from here on. Gates are sized for their loads before
  anything else, to the buffers' aim of 35 ps. Electrical passed, but ``check-clock-slew`` found
  five pins over 50 ps on two gates' output nets (62.9 ps at most). A gate's output net is a trunk
  net, and its via stacks to M6 and back were not in the placement estimate.

try-c
  Gates are sized to 25 ps on placement and 35 ps on global routes, in more passes. Clock slew
  passed at 46.5 ps, and skew came to 42.6 ps. A gate that clocks its registers directly had
  nothing that the Vt balance could swap, since that balance walked up from a leaf buffer through
  buffers alone.

try-d
  The Vt balance takes gates as well as buffers. On global routes it narrowed the registers'
  spread from 74.1 to 19.0 ps (the flow's own figure, derates included). The whole sign-off run
  gave SIGNOFF PASS with 28 checks, but ``check-trunk`` found 66 short pieces of trunk nets below
  M6, all on nets behind register group gates. The tree builder puts a buffer right behind each
  gate, so the gate's output net joins two cells side by side, and the router joins such pins
  below M6. Routing the trunk alone first and moving the cells at its pieces got no lower than 76
  pieces in nine rounds.

gating_record
  The buffer right behind each register group gate is taken out, its loads go to the gate, and
  the gate moves one level down the tree, onto the output of the nearest buffer that its clock net
  drives, since its subtree is now a buffer shorter. On the tree alone, taking the buffers out
  without the move brought the gated registers about 30 ps early (160.0 against 191.1 ps at the
  earliest, placement estimate), and with the move the registers spread from 181.2 to 224.8 ps,
  against 186.5 to 232.2 ps before. 109 buffers came out and 80 gates moved; the others drive
  registers from a leaf net already. The trunk fell from 280 to 178 nets, and routed alone in up
  to 16 rounds it came to 13 pieces at best. The whole sign-off run gave SIGNOFF PASS with 28
  checks, and ``runs/signoff.csv`` was written from it. ``check-trunk`` still fails on 13 pieces of
  0.09 to 0.38 um on M4 and M5, six on nets behind gates and seven on the ungated tree, one of
  them a via stack from M5 that stands on no pin of its net. This is the layout of release 2.0. Setup
  came down from +84.2 to +59.9 ps, inside the +50 ps target, and the worst data slew at SS rose
  from 71.2 to 73.8 ps against 76 ps.

Lowering the tree builder's own skew bound from 42 to 25 ps built the same tree, to the cell, at
the placement of try-b, so that was not taken further.

Timing of the enables
---------------------

At placement, with ideal clocks and the placement estimate of the wires (the placed database of
gating_record read by the layout tool), all 121 gate enables are timed and the worst five are::

  PLACED    267.4  u_axi_writer.g_w_entry[0].u_gate.u_cell/ENA
  PLACED    282.7  u_axi_writer.g_w_entry[1].u_gate.u_cell/ENA
  PLACED    291.4  u_collector.g_entry[13].g_gated.u_count_gate.u_cell/ENA
  PLACED    341.4  u_packer.u_done_gate.u_cell/ENA
  PLACED    343.8  u_collector.g_entry[1].g_gated.u_count_gate.u_cell/ENA

and the worst register file gate is ``u_raw1``'s write gate at +347.4 ps. Once the tree is built
a gate's clock pin arrives ahead of its registers, and the repairs on global routes give slack
back for power, so the routed figures below are 80 to 220 ps lower.

``make report-enables`` lists the worst setup path into every register file enable and every
gate enable on a sign-off run's layout and parasitics at SS.

On gating_record (``make report-enables``, and ``ENABLES_MODE=shift``)::

  func   u_collector.g_entry[3].g_gated.u_count_gate.u_cell/ENA    73.4  u_collector.candidate_key[15]
  func   u_collector.g_entry[11].g_gated.u_count_gate.u_cell/ENA   76.8  u_collector.candidate_key[65]
  func   u_axi_writer.g_w_entry[0].u_gate.u_cell/ENA               77.3  m_axi_wready
  func   u_raw0.u_write_gate.u_cell/ENA                           262.5  u_input.c0_valid
  shift  u_apb_regs.g_word[0].u_gate.u_cell/ENA                   380.3  apb_rst_n

The worst gate enable is the collector's count gate, whose enable comes from the table compare,
at +73.4 ps in func (+106.7 ps in try-d). The worst register file enable is ``u_raw0``'s write
enable, which now meets the gate's setup at the gate's clock pin (+262.5 ps); on release 1.3's
database, with the clock running free, the worst register file enable was ``u_stage0``'s
``ren_in`` at +190.8 ps (the same report on release 1.3's sign-off folder). The layouts differ, so
the two figures are not a measure of what a gate costs. In shift the open timer leaves the twelve
register file enables untimed, because the gates' test enables are held at 1 (see the README's
open items); sign-off times them.

Power
-----

Sign-off's power at TT on the workload is 65.41 mW in gating_record (64.93 mW in try-d), against a goal of 70.9 mW
and release 1.3's 78.78 mW on the same workload (record eco1_record). ``make power-split`` splits
sign-off's figure by cell group; both columns add up to sign-off's total to 0.00%. The release
1.3 column is the same script on that release's sign-off folder.

============================  =============  =============  =============
At TT (mW)                    release_1.3    try-d          gating_record
============================  =============  =============  =============
Clock tree cells              3.740          2.322          2.740
Clock gates                   0.003          0.199          0.240
Registers (clock pins)        8.562 (6.729)  5.415 (3.387)  5.458 (3.411)
Combinational                 9.292          9.504          9.486
Register files, Liberty       33.187         23.488         23.485
Register files, fixed         24.000         24.000         24.000
Total                         78.783         64.928         65.409
============================  =============  =============  =============

The register files' clock pins fell from 32.28 mW to 22.58 mW, the 9.70 mW that the enables'
duty predicted. The registers' clock pins fell by 3.32 mW, against 3.50 mW expected for the 103
new groups. The tree of gating_record draws 0.42 mW more than try-d's, since each gate now drives
its leaf buffers itself and the gates are larger. Sign-off's activity file gives every pin behind a gate its gate's rate, so its power
sees the gating. ``make check-gated-activity`` ran the locked bench's workload on the routed
netlist and counted, for each of the 121 gates, the clock edges at its output, the cycles in which
its enable was high, and the same enable in the RTL run::

  check-gated-activity: PASS, 121 gates, every gated edge count equal to its enabled cycles

for example ``u_meta``'s read gate with 2,625 edges in 44,809 cycles (5.86%), and ``u_index``'s
with 21,000 (46.87%).

Not done
--------

- ``check-trunk`` fails on the released layout with 13 pieces below M6. No ECO round was written
  for them, and the trunk's own rounds moved among 13 and 29 pieces from the fifth round on.
- The leveling of the register file gates still weighs each gate alone.
- The W buffer entries' gates are never enabled on the workload.
