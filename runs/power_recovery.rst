Power recovery
==============

The GPU carries two of these blocks, so the aim was a total at TT on the workload at least 5%
below release 1.1's, with a lower SLVT share and no target worse than its limit. The power split
(runs/power_split) shows why that aim is out of reach with the RTL frozen: of release 1.1's
79.3 mW, 24 mW is the specification's fixed 4 mW for each register file and 32.3 mW is the
internal power of the register files' twelve clock pins, which the kit's Liberty charges on every
edge whatever the register file does. That leaves about 23 mW that the layout can touch, and 5%
of the total is 17% of it. We made three attempts, each on a reason from the split, and each was
judged by sign-off's power and slack checks (``signoff run ... --only power,slack``) in a build
folder of its own.

Attempts
--------

1. **The collector in one piece, and margins by stage.** With the collector placed together
   (runs/collector_placement) its loop no longer crosses the block, so the repairs should need
   less upsizing and SLVT. The blanket 60 ps setup margin was replaced by margins for each stage
   (plan, Cycle budget): 50 ps after the tree, 60 ps on global routes, where the routed wires
   have cost up to 40 ps, and 50 ps in the ECO round. A power recovery call on the global routes
   at the route stage's own margin took every one of its steps back, so this attempt recovered
   nothing beyond what the placement gave.
2. **Recovery in the ECO round.** The same recovery on extracted wires, at the ECO round's
   50 ps. Asked to keep footprints, it still resized 9,743 cells (1,973 up, 4,957 down, 2,813 to
   another Vt), lowered cell area by 1.2% and took the wires off 67 nets. Without that option,
   and with the ECO round's repair routing the changed nets, the router ended with 80,943
   violations. The attempt was stopped, so it has no power figure.
3. **Recovery on global routes down to the sign-off aim.** Attempt 1 with the recovery on global
   routes aimed at 50 ps, before detailed routing, so that the router takes the changed cells
   from the start. It resized 6,518 cells (2,179 down, 1,935 to a higher Vt).

A fourth run added two changes to the clock tree, where the leaf buffers draw 85% of the tree's
power: leaf clusters of up to 32 registers within 30 um (from 24 within 25 um), and BUFx8 in
place of BUFx16f for the register files' clock pins.

Results
-------

=================================  =================  ==========  ==========  ==========
Figure (sign-off at SS, power TT)  closure_record_1.1 Attempt 1   Attempt 3   Tree run
=================================  =================  ==========  ==========  ==========
Total power                        79.307 mW          79.252 mW   79.037 mW   80.030 mW
Setup, func                        +99.5 ps           +75.7 ps    +74.4 ps    +73.2 ps
Hold at FF                         +4.3 ps            +6.5 ps     +3.8 ps     +9.0 ps
SLVT share (check-vt)              5.0%               not read    2.7%        3.2%
Cell area                          6,446.5 um2        not read    6,391.7 um2 6,590.5 um2
Trunk pieces below M6              none               not read    1 wire      1 wire
=================================  =================  ==========  ==========  ==========

The best attempt, 3, is 0.27 mW or 0.3% below closure_record_1.1, with 1,220 SLVT cells against
2,267. It left one trunk wire, at the input of ``clkbuf_5_15__f_core_clk``, whose leaf buffers
stood within 2 um of every spot within four rows, so the flow's trunk rounds now search up to
eight rows away for a cell that must move. That flow is the one committed, and its record run
(closure_record_1.2, ``--only slack,power,routing,size,placement --record``) gave 79.038 mW,
setup +75.4 ps, hold +6.3 ps, cell area 6,391.7 um2, 318,440 um of wire, SLVT 2.7% (1,219 cells)
and ``check-trunk`` passing. Its split (so-p3, TT): internal 45.64 mW, switching 8.59 mW, leakage 0.81 mW; by kind,
register files 57.19 mW (24 fixed), registers 8.61 mW, logic 9.49 mW, clock tree 3.74 mW.

What limits it
--------------

The register files' clock pins and the fixed figure, 56.3 mW together, do not depend on the
layout: the kit's tables charge 1.345 pJ a clock edge at any slew. The registers' own clock pins
take 6.9 mW of the registers' 8.6 mW and follow the register count. What is left, logic and
tree, is about 13 mW, and the attempts took 0.27 mW of it. The split's what-if estimates put the
whole Vt mix at about 0.25 mW. Gating the register files' clocks with their enables would save
about 9 mW (the split's estimate), but it needs a change to the register-file wrapper in the RTL,
which is frozen.
