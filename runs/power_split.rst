Power split of release 1.1
==========================

Sign-off gives the block 79.31 mW at TT on the workload run (2,441 blocks in 40,790 core cycles
at 1.0 GHz). We split that figure on release_1.1's routed database, with its TT parasitics and
the activity that sign-off took from the same workload, with ``make power-split``
(``scripts/power_split.tcl``). Every figure below is from run release_1.1 unless a row names
another run. The register files have a typical-only view, so their figures are estimates.

The script gives sign-off's total to the last digit::

  Total at TT: 55.307 mW from Liberty, 24.000 mW fixed for 6 register files, 79.307 mW in all
  power-split: PASS, 79.307 mW against sign-off's 79.307 mW (0.00%)

Two details are needed for that. No clock is defined in the session, so every clock pin keeps
the workload's activity and a gated branch does not count as free running. The register files'
read arc is made combinational in a run-time copy of their Liberty, because as a clocked output
the read data takes no activity and its nets draw no switching power. With the kit's Liberty as it
is, the total comes out 0.12 mW low.

The same split of release 1.2, with its change against this one, is in runs/release_1.2.

Where the power goes
--------------------

Sign-off adds the specification's 4 mW per register file (``power.macro_mw`` in the limits) to
what Liberty gives. That 24 mW is a fixed figure, and no layout change moves it.

=========================  ======  ========  ========  =========  =======  =======
Group (mW)                 Cells   Area um2  Internal  Switching  Leakage  Total
=========================  ======  ========  ========  =========  =======  =======
Clock tree cells           384     78.7      1.572     2.265      0.005    3.841
Registers                  6,522   2,473.5   8.360     0.459      0.006    8.825
Combinational              38,815  3,894.3   3.787     5.638      0.042    9.467
Register files, Liberty    6       1,319.4   32.317    0.083      0.773    33.173
Register files, fixed      6                                               24.000
Total                      45,727  7,765.9   46.036    8.445      0.826    79.307
=========================  ======  ========  ========  =========  =======  =======

The timer books a net's switching power to its driver, so the tree cells carry the leaf nets,
with their wire and the registers' clock pin capacitance. The internal power of a register's
clock pin stays with the register: holding every other pin of each register still, 6.91 mW of the
registers' 8.83 mW is their clock pins. Counted that way the clock network draws 10.75 mW, 3.84 mW
in the tree and 6.91 mW in the registers' clock pins, and the register files' own clock pins draw
another 32.28 mW.

Clock tree by role:

========================  =====  ========  ========
Role                      Cells  Area um2  Total mW
========================  =====  ========  ========
Root                      2      0.8       0.033
Trunk                     40     10.9      0.527
Leaf, registers           324    61.6      3.032
Leaf, register files      12     3.8       0.245
Clock gates               6      1.6       0.003
========================  =====  ========  ========

The leaves take 85% of the tree's power, and the tree's 237 ``BUFx8`` draw 2.53 mW. The 46
leaf buffers behind the write master's clock gates draw almost nothing, since those branches are
clocked rarely on this workload. By Vt the tree's 136 SLVT buffers draw 1.29 mW, its 206 LVT
buffers 1.99 mW and its 42 RVT buffers 0.56 mW.

Threshold voltage:

=====================  =======  ========  ========
Cells                  Count    Area um2  Total mW
=====================  =======  ========  ========
Data, RVT              38,003   5,301.7   14.306
Data, LVT              5,203    846.6     3.239
Data, SLVT             2,131    219.5     0.748
Registers, RVT         5,196    1,979.7   6.583
Registers, LVT         1,309    487.5     2.208
Registers, SLVT        17       6.3       0.034
=====================  =======  ========  ========

Data cells are mostly x1 and x2 (36,666 cells, 12.1 mW); the script prints the full tables by
drive strength. Leakage is 0.83 mW in all, 0.77 mW of it in the register files' views, so leakage
is not where the power goes at TT.

Register files
--------------

All six register files share one power model in the kit's Liberty:

=================================  ===============================================
Item                               Kit Liberty (all three sizes)
=================================  ===============================================
``rclk``, ``wclk``                 1.345 pJ per edge, rise and fall, 9 to 227 ps slew
Data, address, enable, mask pins   0.013 pJ per transition, 9 to 227 ps slew
Leakage                            128.9 uW
=================================  ===============================================

Each clock pin costs 2.69 pJ a cycle whatever the register file does, and both pins of every
instance are driven from their own ``BUFx16f`` off the free-running core clock, which comes to
5.38 mW an instance and 32.28 mW for the six, 97% of their Liberty power. The tables do not depend
on slew, so neither a sharper clock nor faster input edges lowers the figure; only fewer clock
edges do. From the enables' duty on the workload (release_1.0), a clock gate on each pin, enabled
by ``ren_in`` or ``wen_in``, would save:

===============  ==============  ========  =========
Instance         Enable duty     Pins      Saving
===============  ==============  ========  =========
``u_meta``       6.0%            2         5.06 mW
``u_index``      47.9%           2         2.80 mW
``u_stage0/1``   92.2%           4         0.84 mW
``u_raw0/1``     95.8%           4         0.46 mW
Total                                      9.16 mW
===============  ==============  ========  =========

Such gates belong in the register-file wrapper of the RTL, which is frozen.

The 60 ps margin and the SLVT cells
-----------------------------------

These estimates ran in a scratch session on release_1.0's database with ``replace_cell`` and were
never written back, so timing was not checked after them:

=======================================  ==================  =========
Change (release_1.0)                     Liberty total (mW)  Change
=======================================  ==================  =========
None                                     55.207
Every SLVT cell as LVT                   55.098              -0.109
Every SLVT cell as RVT                   55.066              -0.141
Every flop as RVT                        55.102              -0.104
Every flop as LVT                        55.577              +0.370
=======================================  ==================  =========

The SLVT logic and tree cells draw 0.89 mW in release_1.0 and 2.04 mW in release_1.1, almost all
of it switching power of the nets that they drive, which stays after a swap; their leakage is
0.04 mW. So the SLVT cells account for about 0.1 to 0.2 mW of release 1.1's total. final_24 was
built from the same netlist without the 60 ps margin: it had 160 fewer SLVT cells and 123 fewer
LVT flops than release_1.0, which the estimates above put at about 0.02 mW. The margin's cost in power is
therefore small, and the attempts of runs/power_recovery bear that out.

Not checked
-----------

Timing after the what-if swaps, the enable duty on release_1.1's netlist (it was read on
release_1.0's), and glitch power, which sign-off's zero-delay activity leaves out.
