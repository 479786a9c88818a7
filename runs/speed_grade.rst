The 1.1 GHz speed grade
=======================

Release 3.0 closes the block for a core period of 909 ps on one routed layout that must still
meet every release 2.0.1 target at 1,000 ps. Both sign-off configurations read the same SDC files,
which take the period from ``CORE_PERIOD`` (``signoff/fbc.toml`` at 1000, ``signoff/fbc_1100.toml``
at 909). This record reads release 2.0.1's layout at 909 ps first, then gives each attempt with
its figures. Slacks are setup at SS in ``func`` with the grade's derates unless a row says
otherwise, and hold at FF.

Release 2.0.1's layout at 909 ps
--------------------------------

Run before-909 is ``signoff run signoff/fbc_1100.toml --only timing`` on release 2.0.1's routed
layout, rebuilt from commit 6ef5d6b (DEF d31662f1..., byte for byte that of trunk_record). Every
item passes but setup in ``func`` at SS, which misses by 23.6 ps on 24 of 13,616 endpoints, 283.5
ps in all. Shift, hold and the electrical limits pass. The plan's expectation was right about the
gating checks (about -22 ps) and the collector, but the worst endpoint is the delta encoder's.
``scripts/slack_groups.py`` groups the setup endpoints below the grade's +20 ps aim by unit and
kind:

.. list-table::
   :header-rows: 1
   :widths: 18 26 12 12 32

   * - Unit
     - Kind
     - Endpoints under +20 ps
     - Worst (ps)
     - Worst path
   * - ``u_delta_encoder``
     - block magnitude of a channel
     - 15
     - -23.6
     - ``u_input.c0_subblock[0]`` to ``c1_magnitude[1][6]``
   * - ``u_collector``
     - victim search
     - 39
     - -22.9
     - ``entry_count[60]`` to ``candidate_key[1]``
   * - ``u_collector``
     - gating check (count gates)
     - 6
     - -22.0
     - ``candidate_key[64]`` to entry 11's count gate ``ENA``
   * - ``u_input``
     - port
     - 7
     - -17.5
     - ``s_axis_tvalid`` to ``c0_data[12]``
   * - ``u_packer``
     - beat shifter
     - 8
     - -6.4
     - ``d_shift[5]`` to ``e_shifted[98]``
   * - ``u_axi_writer``
     - port
     - 21
     - +12.5
     - ``m_axi_wready`` to ``m_axi_wdata[114]``
   * - ``u_collector``
     - lookup and count (reset term)
     - 2
     - +14.3
     - ``u_core_reset_sync.stages[1]`` to ``entry_count[154]``

The same layout's earlier databases, timed at 909 ps with the functional constraints in the
layout tool on its own estimates (a session of ours, not sign-off), show where the slack went:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Database of release 2.0.1
     - Worst setup at 909 ps (ps)
     - Worst endpoint
   * - After the tree and its repairs, placement estimate
     - -16.9
     - ``s_axis_tvalid`` to ``u_input.c0_data[75]``, only 3 endpoints under +20 ps
   * - Global routes, after the power recovery
     - -49.7
     - ``candidate_key[43]`` to entry 11's count gate ``ENA``, 174 under +20 ps
   * - Routed, sign-off (before-909)
     - -23.6
     - the delta encoder, as above

At 1,000 ps the power recovery on global routes gives back the slack above the stage's margin,
so at 909 ps the count gates' enables and the victim search read worst there, and the routed
extraction gave some of it back. No compare array path, register file path or read-return path is below +20 ps. The worst gating
check in shift is +175.1 ps, and hold is +7.8 ps at FF as at 1,000 ps. The worst path of the
delta encoder shows what the 1.0 GHz layout left behind: of the 26 cells after the flop, 9 are RVT
from the power recovery at 1,000 ps and 13 are load and rebuffer stages, all sized for the slack
that 1,000 ps left (excerpt of the report)::

    Startpoint: u_input.c0_subblock[0]$_SDFFE_PP0P_
    Endpoint: u_delta_encoder.c1_magnitude[1][6]$_DFF_P_
      0.2180 ^ u_input.c0_subblock[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_SL)
      0.2712 ^ u_input.c0_subblock[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_SL)
      0.5580 v _36528_/Y (OR2x2_ASAP7_75t_R)
      0.6186 v remap62154/Y (AO221x1_ASAP7_75t_R)
      0.6486 ^ _36535_/CON (FAx1_ASAP7_75t_L)
      0.9842 v remap73074/Y (XNOR2x2_ASAP7_75t_R)
      1.0706 v u_delta_encoder.c1_magnitude[1][6]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
      1.0470   data required time
     -0.0236   slack (VIOLATED)

Every group is a one-cycle path that was sized for 1,000 ps, and none needs more than 44 ps to
reach the aim, about a tenth of its logic. That is within what cell choice and sizing give, so
the first attempt builds the same RTL, outline, macro places, pins and grid for 909 ps, with
synthesis and every repair aiming at the shorter period.

Attempts
--------

t1, the layout at 909 ps. ``CORE_PERIOD`` is 909 in ``flow/config.mk``, so synthesis, placement,
the tree and every repair work at 909 ps, with the stage margins unchanged (50 ps after the tree,
60 ps on global routes, 50 ps in the ECO round). The tree stage stopped in the legalizer's
placement check: ``keep_trunk_pins_apart`` had moved three of the compare array's value gates
(``u_palette_encoder.g_quarter[2].g_entry[1]`` and two more) out of their region. Its repair had
also started from -211.3 ps on ``u_stage0``'s write gate ``SE``: the layout constraints still gave
``scan_en`` 400 ps of input delay, so at 909 ps the scan enable tree to the far clock gates and
APB registers set the worst setup, 5,425 endpoints missed before repair, and the repairs resized
22,596 cells on it. Fixes: a tree cell moves only to a spot inside its group's region, and
``scan_en`` takes the whole core period in the layout constraints, since it changes only in shift,
where sign-off gives it 40% of 10 ns.

t1b, both fixes. After the tree the repair started at -79.6 ps (the collector's count gates) and
ended at +61.3 ps on the placement estimate; global routes read +42.8 ps before repair and +72.6
ps after. The ECO round read +50.7 ps. The trunk stage left 6 pieces after its 24 rounds and
mending left 2; the ECO round mended one and kept ``clknet_5_6__f_core_clk`` on M5 (0.092 um at
the input of ``clkbuf_leaf_137_core_clk``) through three tries. ``make trunk-pieces`` shows why:
the M6 track over the pin carried ``clknet_2_0__f__06939_`` and the next one ``clknet_leaf_0``,
and each try routed the failing net together with those nets, so the router gave the track over
the pin to another net every time. Fix: from the second try on, the failing net is routed alone
first and the other trunk nets near its piece after it. Sign-off timing of t1b (runs t1-909 and
t1-1000): every slack item passes in both grades.

t2, the mending order. Only the routing stage and the ECO round ran again. The trunk stage's
mending kept ``clknet_5_6__f_core_clk`` and ``clknet_leaf_15_core_clk`` at their second try, so
detailed routing started with no piece, and the ECO round ended with 0 pieces (``check-trunk``
passes, DEF b7879f91...). The ECO round read +52.6 ps at 909 ps. The whole sign-off of both
configurations on t2 (runs t2-fbc and t2-fbc_1100, with ``--record``) passed every check but one
in each: setup +60.9 ps at 909 ps and +151.9 ps at 1,000 ps, hold +6.2 ps, power 71.72 mW at
1.1 GHz and 65.41 mW at 1.0 GHz, IR drop 1.14% and 1.04%. The check that failed is sign-off's
constraint check, for every APB port in both modes of both configurations::

    fail input_delay/func: apb_paddr[0], apb_paddr[10], apb_paddr[11] and 45 more: [0.00146, 4.001] ns
      against the mean clock arrival at SS (min at most 0, max at least 4)
    fail output_delay/func: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 32 more: [-0.00146, 3.999] ns
      against the mean clock arrival at SS (min at most 0, max at least 4)

Sign-off restates a budget against the mean clock arrival within 1% of that arrival, 1.17 ps for
``apb_clk``'s mean of 116.8 ps at SS. The tree on t2 left none of ``apb_clk``'s 261 sinks nearer
than 0.99 ps to the mean, and the reference rule's 0.5 ps window let it name
``u_apb_regs.access_clear[0]``, first by name, at 1.46 ps. On release 2.0.1's layout a sink lay
close enough to the mean that the window never reached the tolerance. Fix: the rule's candidates
also stay within 0.9% of the mean arrival from the mean, unless the nearest sink itself lies
further. On ``core_clk``, whose nearest sink lies within thousandths of its mean, the bound is
1.85 ps and the 0.5 ps window rules as before. The constraints change, so t3 runs the whole flow
again.

Figures of each attempt (sign-off runs; check-vt and check-trunk on the same layout):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - before-909 (2.0.1)
     - t1b
     - t2 and grade_record (one DEF)
   * - Setup at SS, func, 909 ps (ps)
     - -23.6
     - +58.7
     - +60.9
   * - Setup at SS, func, 1,000 ps (ps)
     - +67.4
     - +149.7
     - +151.9
   * - Setup at SS, shift, 909 ps (ps)
     - passes
     - +298.5
     - +305.3
   * - Worst gating check, func, 909 ps (ps)
     - -22.0
     - +74.2
     - +71.7
   * - Worst gating check, func, 1,000 ps (ps)
     - +69.0
     - +165.2
     - +162.7
   * - Hold at FF (ps)
     - +7.8
     - +6.0
     - +6.2
   * - Power at TT, 1.1 GHz workload (mW)
     - not run
     - not run
     - 71.72
   * - Power at TT, 1.0 GHz workload (mW)
     - 65.70 (trunk_record)
     - not run
     - 65.41
   * - IR drop, 1.1 GHz and 1.0 GHz
     - 0.97% at 1.0 GHz (trunk_record)
     - not run
     - 1.14%, 1.04%
   * - SLVT share
     - 3.0%
     - 4.7%
     - 4.7%
   * - Trunk pieces below M6
     - 0
     - 1
     - 0
   * - Sign-off constraint check
     - passes
     - not run
     - t2 fails the APB ports; grade_record passes

What was not needed, and not tried: placement of the collector and the compare array against the
data flow, RTL stages, cloned or moved clock gates and any group taken off its gate. Building the
layout for 909 ps closed every group that release 2.0.1's layout missed, so the plan's later steps
had no failing path to act on. The RTL, the bench, coverage, mutants and equivalence are as in
release 2.0.1, on unchanged sources.

How the record serves two configurations: ``runs/signoff.csv`` has a name column, and each
configuration's ``--record`` rewrites only the rows of its own name (``fbc`` and ``fbc_1100``),
as the two runs of t2 showed, each leaving the other's 19 rows in place. The record check of each
configuration then compares its own rows.

Record run
----------

grade_record is ``make signoff SIGNOFF_ARGS=--record`` on commit 650f63d and later, which rebuilt
the whole flow with the new rule. The routed DEF came out byte for byte as t2's (b7879f91...),
since the APB ports' reference register takes part in no repair. With the bound the rule names
``u_apb_regs.access_select[2]`` for ``apb_clk``, 0.99 ps from the mean and the register that
sign-off's helper picks too (``make handoff-old-pick`` on grade_record's build, which reads back
the functional SS file with the helper's picks within 0.1 ps of sign-off). Both configurations
gave SIGNOFF PASS, 28 checks each::

  SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fbc_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  sdc          23 of 23 items passed, 1098 s

Every own check passed on the same layout, among them ``check-trunk`` (957 via stacks, no wire
below M6), ``check-clock`` (skew 27.6 ps, insertion 205.9 ps), ``check-clock-slew`` (45.4 ps at
most, on 8,092 clock network pins), ``check-vt`` (SLVT 4.7%, hold buffers 3.87%), ``check-pipe``
(280 of 280 bits) and ``check-handoff`` in all eight pairs, equal to 0.01 ps:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Pair
     - Setup (ps)
     - Hold (ps)
     - Sign-off run
   * - func SS, 1.1 GHz
     - 60.85
     - 10.65
     - fbc_1100
   * - func FF, 1.1 GHz
     - 196.48
     - 6.22
     - fbc_1100
   * - shift SS, 1.1 GHz
     - 305.31
     - 10.65
     - fbc_1100
   * - shift FF, 1.1 GHz
     - 573.64
     - 6.22
     - fbc_1100
   * - func SS, 1.0 GHz
     - 151.85
     - 10.65
     - fbc
   * - func FF, 1.0 GHz
     - 287.48
     - 6.22
     - fbc
   * - shift SS, 1.0 GHz
     - 396.31
     - 10.65
     - fbc
   * - shift FF, 1.0 GHz
     - 664.64
     - 6.22
     - fbc

The worst functional setup path at SS is the same in both grades, the victim search from an
entry's count to the search register, and the 91 ps between the two slacks is the period
(excerpts of sign-off's setup.rpt, every sixth cell)::

  909 ps (fbc_1100)
      Startpoint: u_collector.entry_count[420]$_SDFF_PP0_
      Endpoint: u_collector.candidate_key[103]$_SDFFE_PP0P_
                          0.0279    0.0019    0.2184 ^ u_collector.entry_count[420]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
           1    0.5487    0.0325    0.0987    0.3171 v u_collector.entry_count[420]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)
           1    1.0853    0.0139    0.0297    0.5143 ^ remap59662/Y (OA21x2_ASAP7_75t_L)
           1    0.4297    0.0156    0.0182    0.6923 v _47652_/Y (INVx1_ASAP7_75t_R)
           3    2.4201    0.0311    0.0245    0.8647 v _47685_/Y (AOI21x1_ASAP7_75t_L)
                          0.0197    0.0000    0.9874 v u_collector.candidate_key[103]$_SDFFE_PP0P_/D (SDFHx4_ASAP7_75t_R)
                          0.0206    0.0004    1.0947 ^ u_collector.candidate_key[103]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_R)
                                   -0.0300    1.0647   clock uncertainty
                                   -0.0340    1.0483   library setup time
                                              1.0483   data required time
                                              1.0483   data required time
                                              0.0609   slack (MET)

  1,000 ps (fbc)
      Startpoint: u_collector.entry_count[420]$_SDFF_PP0_
      Endpoint: u_collector.candidate_key[103]$_SDFFE_PP0P_
                          0.0279    0.0019    0.2184 ^ u_collector.entry_count[420]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
           1    0.5487    0.0325    0.0987    0.3171 v u_collector.entry_count[420]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)
           1    1.0853    0.0139    0.0297    0.5143 ^ remap59662/Y (OA21x2_ASAP7_75t_L)
           1    0.4297    0.0156    0.0182    0.6923 v _47652_/Y (INVx1_ASAP7_75t_R)
           3    2.4201    0.0311    0.0245    0.8647 v _47685_/Y (AOI21x1_ASAP7_75t_L)
                          0.0197    0.0000    0.9874 v u_collector.candidate_key[103]$_SDFFE_PP0P_/D (SDFHx4_ASAP7_75t_R)
                          0.0206    0.0004    1.1857 ^ u_collector.candidate_key[103]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_R)
                                   -0.0300    1.1557   clock uncertainty
                                   -0.0340    1.1393   library setup time
                                              1.1393   data required time
                                              1.1393   data required time
                                              0.1519   slack (MET)


The workload ran at 0.909 ns for ``fbc_1100``'s power (``workload_ns`` 40,899 against 44,809 at
1.0 ns, the same cycles). Power at TT is 71.72 mW at 1.1 GHz, of which the register files take
52.06 mW at 4.4 mW each plus their Liberty power, and 65.41 mW at 1.0 GHz; leakage is 0.82 mW.
The worst data pin slew is 74.2 ps at SS, under the 76 ps goal, with 1.8 ps to spare.

``make power-split`` on grade_record's ``fbc_1100`` run (POWER_SIGNOFF=build/signoff/fbc_1100,
POWER_LIMITS=signoff/fbc_1100.limits.toml) gives 71.724 mW, equal to sign-off's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group at TT, 1.1 GHz workload
     - Cells
     - mW
   * - Register files, fixed 4.4 mW each
     - 6
     - 26.400
   * - Register files, Liberty
     - 6
     - 25.656
   * - Combinational
     - 36,724
     - 10.611
   * - Registers, clock pins included
     - 6,530
     - 5.960
   * - Clock root, trunk and leaf buffers
     - 654
     - 2.841
   * - Clock gates
     - 121
     - 0.258

The 1,858 SLVT data cells draw 0.893 mW, 0.026 mW of it leakage, so the faster cells cost little
of the 6.3 mW left under the 78.0 mW goal. No gated group went back on an enable.
