Release 1.1
===========

The tree at commit fcdaddf was cloned into an empty folder, with an empty build folder, and
``make release`` was run there (SIGNOFF_JOBS 8, the flow at four threads). It built the flow,
the ECO round, the views, the hand-off set and the layout picture, ran the whole sign-off under
the release bars, then every own check and ``check-handoff``. It took 57 minutes (3,398 s) and
exited 0. The flow wrote the same routed DEF as closure_record_1.1, byte for byte
(md5 150da2c39e14fdd69443f398fa5911c1), so the figures of runs/trunk_first and
runs/skew_rebalance are those of the release.

Verdict
-------

Sign-off under the release bars passed, and so did every own check, so the block is signed off
by the project's rule::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a folder outside the project's own checkout. The one
pending row, the ``tool:`` item on the clock-path slew limit, has nothing failing under it,
because sign-off's timer does not apply that limit; ``check-clock-slew`` stands in for it.

Own checks
----------

::

  XPROP PASS after 455 watched cycles and 16 write beats
  scan chains: PASS, 6516 registers in 16 chains
  SCAN PASS
  45721 standard cells: LVT 5409, RVT 38045, SLVT 2267
  ok    SLVT 5.0% of cells, at most 32%
  ok    hold buffers 2.32% of cell area, under 8%
  layout .../eco/6_final.def: 50 trunk nets and 336 leaf nets under core_clk and apb_clk
  check-trunk: PASS
  280 of 280 bits pass exactly two core_clk registers with repeaters alone between them
  ok    clock_skew_ns 21.7 ps, at most 40 ps
  ok    clock_latency_ns 171.6 ps, at most 300 ps
  check-clock-slew: PASS, 0 of 7302 clock network pins over 50 ps at SS, worst clkbuf_leaf_100_core_clk/A 45.4 ps
  check-grade-read: PASS
  check-entries: PASS
  check-handoff: PASS

``check-handoff`` held each mode's standalone SDC to sign-off's worst slacks on sign-off's own
parasitics, for example func SS setup 100.37 ps against 99.54 and FF hold 4.34 ps against 4.34.

Hand-off set
------------

``build/handoff`` after the run (sizes in bytes)::

  111353063 fbc.odb           52082801 fbc.def           62651888 fbc.gds
     169327 fbc.lef            5530738 fbc.v               44464 fbc_pins.txt
    4172638 fbc_ss.lib         4382295 fbc_tt.lib        4366928 fbc_ff.lib
   52653940 fbc_ss.spef       52653940 fbc_tt.spef      52653940 fbc_ff.spef
       3759 grade.tcl
   sdc/      fbc_func_ss.sdc fbc_func_tt.sdc fbc_func_ff.sdc
             fbc_shift_ss.sdc fbc_shift_tt.sdc fbc_shift_ff.sdc
   reports/  timing_func_ss.rpt timing_func_ff.rpt timing_shift_ss.rpt timing_shift_ff.rpt
             timing_summary.txt

The reports' summary, on the hand-off parasitics::

  mode   corner check  worst (ps)     TNS (ps)  violating
  func   ss     setup       79.97         0.00          0
  func   ss     hold        21.47         0.00          0
  func   ff     hold         5.37         0.00          0
  func   ff     setup      256.86         0.00          0
  shift  ss     setup      315.52         0.00          0
  shift  ss     hold        21.47         0.00          0
  shift  ff     hold         5.37         0.00          0
  shift  ff     setup      624.34         0.00          0

and each report gives ``Pins over a limit: slew 0, capacitance 0, fanout 0``. On the hand-off
parasitics, which are the router's extraction, func setup at SS reads 79.97 ps against sign-off's
99.54 ps. In release 1.0 the two were 75.50 and 80.29 ps. We did not take the larger gap apart.

Report excerpts
---------------

From sign-off's report::

  setup/func/SS 0.099541 ns (at least 0), s_axis_tvalid to u_input.c0_data[77]$_DFFE_PP_/D
  hold/func/FF 0.004337 ns (at least 0), u_collector.entry_count[19]$_SDFFE_PP0P_/QN to u_collector.entry_count[187]$_SDFFE_PP0P_/SI
  setup/shift/SS 0.32766 ns (at least 0), core_rst_n to u_axi_writer.m_axi_awaddr[32]$_SDFFE_PP0P_/D
  port_skew/func/SS/core_clk 0.013325 ns (at most 0.05), 0 of 974 port registers over
  slew/func/TT 31.457 ps (at most 50), u_palette_encoder.palette_valid[13]$_SDFFE_PP0P_/CLK; 0 of 6522 pins over
  slew/func/SS 0 pins over; worst rebuffer59734/A 0.07329 ns (at most 0.08)
  drop/VDD 0.84186 % (at most 2), 5.89 mV at clkbuf_5_11__f_core_clk (85.644, 32.13)
  drop/VSS 1.0747 % (at most 2), 7.52 mV at u_index.g_macro.u_macro (41.488, 82.464)
  total 79.31 mW on the run test=workload, mode func, corner TT

================================  ==============  ==============
Figure                            release_1.0     release_1.1
================================  ==============  ==============
Setup at SS, func                 +80.3 ps        +99.5 ps
Hold at FF                        +5.8 ps         +4.3 ps
Clock skew at SS                  43.8 ps         21.7 ps
Insertion at SS                   170.6 ps        171.6 ps
Port skew at SS                   27.8 ps         13.3 ps
Worst data pin slew at SS         72.6 ps         73.3 ps
Worst clock network pin at SS     46.3 ps         45.4 ps
Trunk pieces below M6             33              none
Power at TT                       79.21 mW        79.31 mW
Placed cells                      45,835          45,721
Routed wire                       322,507 um      321,017 um
================================  ==============  ==============

What is open
------------

One item stands in ``signoff/pending``: sign-off's timer applies the SDC's clock-path slew limit
only to ideal clocks, and ``check-clock-slew`` stands in for it and passes. It was tried again
with signoff 1.6d, which still passed a layout with a clock pin at 62.3 ps. The README lists the
known weaknesses. CI (``.ci/run`` with an empty HOME, in a clean clone of fcdaddf) passed all 9
steps in 576 s.
