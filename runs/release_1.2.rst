Release 1.2
===========

The tree at commit 2c4c432 was cloned into an empty folder, with an empty build folder, and
``make release`` was run there (SIGNOFF_JOBS 8, the flow at four threads). It built the flow,
the ECO round, the views, the hand-off set and the layout picture, ran the whole sign-off under
the release bars, then every own check and ``check-handoff``. It took 42 minutes (2,510 s) and
exited 0. The flow wrote the same routed DEF as closure_record_1.2, byte for byte (sha256
07a4f7a884d4bed8..., md5 ced7213a27ea3f9ef94ad2c4f2615c7d), so the figures of
runs/power_recovery for that record run are those of the release.

Release 1.2 carries the flow of runs/collector_placement and runs/power_recovery: the
collector's region during global placement, setup margins by stage and power recovery on global
routes. Against the first attempt at this release (below), it also writes the hand-off
parasitics with the open extractor and resolves the standalone SDC in OpenSTA.

Verdict
-------

Sign-off under the release bars passed, and so did every own check, so the block is signed off
by the project's rule::

  PASS  electrical   13 of 13 items passed, 285 s
  PASS  slack        42 of 42 items passed, 287 s
  PASS  power        4 of 4 items passed, 601 s
  PASS  routing      6 of 6 items passed, 713 s
  PASS  ir           2 of 2 items passed, 830 s
  PASS  drc          3 of 3 items passed, 990 s
  PASS  clocks       16 of 16 items passed, 1143 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME, in a clean clone of 2c4c432) passed 9 of 9 steps in 569 s.

The lock check has nothing to compare in a folder outside the project's own checkout. The one
pending row, the ``tool:`` item on the clock-path slew limit, has nothing failing under it,
because sign-off's timer does not apply that limit; ``check-clock-slew`` stands in for it.

Figures of sign-off (report.json of this run):

=============================  ==================  ==================
Figure                         release_1.1         release_1.2
=============================  ==================  ==================
Power at TT                    79.307 mW           79.038 mW
Setup at SS, func              +99.5 ps            +75.4 ps
Setup at SS, shift             +327.7 ps           +113.8 ps
Hold at FF                     +4.3 ps             +6.3 ps
Worst data slew at SS          73.3 ps             73.5 ps
Clock skew, insertion at SS    21.7 ps, 171.6 ps   17.8 ps, 168.5 ps
Port skew                      13.3 ps             8.4 ps
Clock pin slew at TT           31.5 ps             29.5 ps
IR drop, VDD and VSS           0.84%, 1.07%        0.90%, 1.07%
Placed cells                   45,721              45,907
Cell area                      6,446.5 um2         6,391.7 um2
Wire length                    321,017 um          318,444 um
Router violations, DRC         0, 0                0, 0
=============================  ==================  ==================

Setup at SS is lower by design: the repairs aim at margins by stage (50 ps after the tree, 60 ps
on global routes, 50 ps in the ECO round), and power recovery on global routes gives back slack
down to 50 ps, where release 1.1 repaired everything to 60 ps and recovered nothing (plan, Cycle
budget). The specification's targets and the project's sign-off margins (setup at SS at least
+50 ps in func, hold at FF at least 0, data slew at most 76 ps, clock slew at most 50 ps) all
hold.

Own checks
----------

::

  XPROP PASS after 455 watched cycles and 16 write beats
  scan chains: PASS, 6516 registers in 16 chains
  SCAN PASS
  ok    SLVT 2.7% of cells, at most 32%
  ok    hold buffers 2.17% of cell area, under 8%
  check-vt: PASS
  check-trunk: PASS
  check-pipe: PASS
  ok    clock_skew_ns 17.8 ps, at most 40 ps
  ok    clock_latency_ns 168.5 ps, at most 300 ps
  check-clock: PASS
  check-clock-slew: PASS, 0 of 7278 clock network pins over 50 ps at SS, worst clkbuf_0_core_clk/A 46.0 ps
  check-grade-read: PASS
  check-entries: PASS
  check-handoff: PASS

``check-handoff`` against this run's own parasitics::

  func_ss against sign-off: ok   setup slack 75.40 ps, expected 75.40 ps within 1 ps
  func_ss against sign-off: ok   hold slack 19.96 ps, expected 19.33 ps within 1 ps
  func_ff against sign-off: ok   setup slack 253.84 ps, expected 254.26 ps within 1 ps
  func_ff against sign-off: ok   hold slack 5.86 ps, expected 6.27 ps within 1 ps
  shift_ss against sign-off: ok   setup slack 113.80 ps, expected 113.80 ps within 1 ps
  shift_ss against sign-off: ok   hold slack 18.97 ps, expected 19.33 ps within 1 ps
  shift_ff against sign-off: ok   setup slack 569.56 ps, expected 569.56 ps within 1 ps
  shift_ff against sign-off: ok   hold slack 5.96 ps, expected 6.27 ps within 1 ps

The largest difference left is 0.63 ps, hold at SS in func. The parasitics and the reference
registers are now the same in both; the rest of the difference was not taken apart.

Power before and after
----------------------

``make power-split`` on this run's database, parasitics and activity gives sign-off's total to
the last digit (79.038 mW against 79.038 mW). The release 1.1 column is from runs/power_split.

=========================  ===========  ===========  =======
Group at TT (mW)           release_1.1  release_1.2  Change
=========================  ===========  ===========  =======
Clock tree cells           3.841        3.736        -0.105
Registers                  8.825        8.615        -0.210
Combinational              9.467        9.496        +0.029
Register files, Liberty    33.173       33.191       +0.018
Register files, fixed      24.000       24.000       0
Total                      79.307       79.038       -0.269
Internal                   46.036       45.641       -0.395
Switching                  8.445        8.590        +0.145
Leakage                    0.826        0.808        -0.018
=========================  ===========  ===========  =======

Excerpt of the script's output on this run::

  Clock pins alone, data held (internal power of the clock pins, and leakage)
                                 cells   area um2   internal  switching    leakage      total
    register files                   6        0.0     32.280      0.000     0.7734     33.053
    registers                     6522        0.0      6.739      0.000     0.0043      6.743
  Clock network: 3.736 mW in tree cells, 10.475 mW with the registers' clock pins
  Clock tree by threshold voltage
    LVT                            273       53.5      1.073      1.715     0.0008      2.789
    RVT                             37        8.1      0.163      0.251     0.0000      0.414
    SLVT                            62       16.2      0.278      0.251     0.0037      0.532
  Data cells by threshold voltage
    LVT                           5107      698.1      1.887      1.473     0.0070      3.367
    RVT                          39271     5502.5      9.810      4.511     0.0052     14.326
    SLVT                          1157      113.1      0.112      0.288     0.0179      0.418
  Total at TT: 55.038 mW from Liberty, 24.000 mW fixed for 6 register files, 79.038 mW in all
  power-split: PASS, 79.038 mW against sign-off's 79.038 mW (0.00%)

The total is 0.34% below release 1.1's, against the aim of 5%. The SLVT share fell from
5.0% to 2.7% of cells, and the tree's SLVT buffers from 136 to 62. The registers' clock pins draw
6.74 mW (6.91 in release 1.1) and the register files' clock pins 32.28 mW in both. What limits
the figure is set out in runs/power_recovery: 56.3 mW is the register files' fixed figure and the
energy of their clock pins on every edge, which no layout change moves.

Register clock gating, weighed
------------------------------

The other lever of the size still missing (3.7 mW) is gating the clocks of registers that have an
enable. From this run's power of each instance and the workload's activity: 4,051 of the 6,522
registers have an enable in synthesis and draw 5.13 mW; 3,184 of them, most in the collector
(1,441) and the palette encoder (792), change their output in under 1% of cycles and draw 3.59 mW,
nearly all of it at their clock pins. An output that seldom changes bounds the enable's duty only
from below, so what gates would save was not measured. By the synthesis tool's own description, a
kept register keeps its enable multiplexer, and the project keeps every register for scan and for
sign-off's RTL check, so gating needs that policy changed and the checks that rest on it redone. It
was not tried in this release.

Hand-off parasitics
-------------------

The views used to take the layout tool's own extraction. On closure_record_1.2's DEF, with the
same rules, that extraction gave 61.44 pF over all nets against 55.97 pF from OpenROAD's
extractor, and it splits the nets into other segments (a three-pin net had 77.9 ohm and 0.20 fF
against sign-off's 139.6 ohm and 0.11 fF). That is the cause of the gap listed for release 1.1:
on its hand-off parasitics func setup at SS read 79.97 ps against sign-off's 99.54 ps.

The views now extract with OpenROAD from the routed DEF, with the kit's rules and the cut
resistances of the kit's RC script (``flow/views_extract.tcl``). On that layout the SPEF equals
sign-off's net for net, in total capacitance and resistance, and the hand-off's own read-backs
give sign-off's worst setup at SS exactly (75.40 ps). The timing reports, which the layout
tool's timer writes on these parasitics, read 74.62 ps.

``build/handoff`` after the run (sizes in bytes)::

  110196942 fbc.odb           50955642 fbc.def           60829688 fbc.gds
     169327 fbc.lef            5550277 fbc.v               44464 fbc_pins.txt
    4145850 fbc_ss.lib         4397917 fbc_tt.lib        4356864 fbc_ff.lib
   76958461 fbc_ss.spef       76958461 fbc_tt.spef      76958461 fbc_ff.spef
       3759 grade.tcl
   sdc/      fbc_func_ss.sdc fbc_func_tt.sdc fbc_func_ff.sdc
             fbc_shift_ss.sdc fbc_shift_tt.sdc fbc_shift_ff.sdc
   reports/  timing_func_ss.rpt timing_func_ff.rpt timing_shift_ss.rpt timing_shift_ff.rpt
             timing_summary.txt

The reports' summary::

  mode   corner check  worst (ps)     TNS (ps)  violating
  func   ss     setup       74.62         0.00          0
  func   ss     hold        20.01         0.00          0
  func   ff     hold         5.86         0.00          0
  func   ff     setup      251.05         0.00          0
  shift  ss     setup      113.77         0.00          0
  shift  ss     hold        18.99         0.00          0
  shift  ff     hold         5.94         0.00          0
  shift  ff     setup      569.63         0.00          0

The pending row tried again
---------------------------

Before this release the ``tool:`` row was tried again: sign-off's electrical check alone
(signoff 1.6d), on final_24b's layout, whose trunk buffer input ``clkbuf_5_13__f_core_clk/A``
reaches 62.3 ps at SS (``check-clock-slew`` on that run's own database and parasitics:
``FAIL, 3 of 7300 clock network pins over 50 ps at SS``). The electrical check passed it
(``PASS electrical 13 of 13 items passed``, with the note that nothing fails under the pending
row), so the row stays. A first try in this session took closure_margins' later layout by
mistake, whose worst clock pin is 46.3 ps; it proves nothing and is not counted.

First attempt, stopped
----------------------

The tree at commit dfcaf6d was released the same way first. The target stopped after 850 s,
while building the hand-off set, before sign-off ran::

  handoff-check: ok   setup slack 106.17 ps, expected 106.17 ps within 1 ps
  handoff-check: FAIL hold slack 22.27 ps, expected 21.10 ps within 1 ps
  Error: handoff_check.tcl, 27 worst slack of fbc_shift_ss.sdc differs from the expected

The standalone SDC names the register nearest the mean clock arrival as each port delay's
``-reference_pin``. It was written by the layout tool's timer, whose arrivals lie up to 1.4 ps
from OpenSTA's, so the two timers picked different registers and the shift mode's hold at SS
moved by 1.17 ps, past the read-back's 1 ps. The files were then resolved in OpenSTA (commit
9221a7c), after which ``make handoff`` read every file back exactly, but ``check-handoff``
against closure_record_1.2 still missed at FF::

  func_ff against sign-off: FAIL setup slack 253.24 ps, expected 254.26 ps within 1 ps

because the hand-off parasitics were the layout tool's extraction, on which OpenSTA picked
another reference register than sign-off did on its own. With the open extractor (commit
4daa21d) the same comparison gives 253.84 against 254.26 ps, as above.
