Release 1.0
===========

The tree at commit 99cb0be was cloned into an empty folder, with an empty build folder, and
``make release`` was run there (SIGNOFF_JOBS 10, the flow at four threads). That target builds the
flow, the ECO round, the views, the hand-off set and the layout picture, runs the whole sign-off
under the release bars, then every own check and ``check-handoff``. It took 62 minutes in all (3,726 s).
The flow wrote the same routed DEF as closure_record, byte for byte
(md5 e8d1e68b73de15f0a67cc94b86baf367), so the figures of runs/closure_margins are those of the
release.

Verdict
-------

Sign-off under the release bars passed::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
          note: nothing fails under the pending row fbc:electrical:slew/func/SS in signoff 1.6d: remove the row if its fault is mended
  PASS  record       19 of 19 items passed
  SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The pending row is the ``tool:`` item on the clock-path slew limit. Sign-off has nothing failing
under it because its timer does not apply that limit, and the row stays open. The target exited
with an error because two own checks failed, so the block is not signed off by the project's
rule, which asks for SIGNOFF PASS and every own check.

Own checks
----------

::

  XPROP PASS after 455 watched cycles and 16 write beats
  scan chains: PASS, 6516 registers in 16 chains
  SCAN PASS
  ok    SLVT 4.4% of cells, at most 32%
  ok    hold buffers 2.43% of cell area, under 8%
  check-trunk: FAIL (30 wires and one patch below M6 on 50 trunk nets)
  280 of 280 bits pass exactly two core_clk registers with repeaters alone between them
  FAIL: clock_skew_ns 43.8 ps, over 40 ps
  ok    clock_latency_ns 170.6 ps, at most 300 ps
  check-clock-slew: PASS, 0 of 7302 clock network pins over 50 ps at SS, worst clkbuf_1_0_0_core_clk/A 46.3 ps
  check-grade-read: PASS
  check-entries: PASS
  check-handoff: PASS

``check-handoff`` held each mode's standalone SDC to sign-off's worst slacks on sign-off's own
parasitics (func SS setup 80.12 ps against 80.29, FF hold 5.77 against 5.77).

Hand-off set
------------

``build/handoff`` after the run (sizes in bytes)::

   97397695 fbc.odb           52511546 fbc.def           63129630 fbc.gds
     169327 fbc.lef            5540179 fbc.v               44464 fbc_pins.txt
    4156625 fbc_ss.lib         4402271 fbc_tt.lib        4421368 fbc_ff.lib
   52452422 fbc_ss.spef       52452417 fbc_tt.spef      52452420 fbc_ff.spef
       3759 grade.tcl
   sdc/      fbc_func_ss.sdc fbc_func_tt.sdc fbc_func_ff.sdc
             fbc_shift_ss.sdc fbc_shift_tt.sdc fbc_shift_ff.sdc
   reports/  timing_func_ss.rpt timing_func_ff.rpt timing_shift_ss.rpt timing_shift_ff.rpt
             timing_summary.txt

Every standalone SDC read back in OpenSTA with no warning, within 0.2 ps of the block's own
constraints on the same views. The reports' summary, on the hand-off parasitics::

  mode   corner check  worst (ps)     TNS (ps)  violating
  func   ss     setup       75.50         0.00          0
  func   ss     hold        28.03         0.00          0
  func   ff     hold         6.66         0.00          0
  func   ff     setup      245.13         0.00          0
  shift  ss     setup      252.86         0.00          0
  shift  ss     hold        28.03         0.00          0
  shift  ff     hold         6.66         0.00          0
  shift  ff     setup      616.09         0.00          0

and each report gives ``Pins over a limit: slew 0, capacitance 0, fanout 0``.

Report excerpts
---------------

From sign-off's report::

  setup/func/SS 0.080293 ns (at least 0), s_axis_tvalid to u_input.c0_data[77]$_DFFE_PP_/D
  hold/func/FF 0.00577 ns (at least 0), u_palette_encoder.palette_value[6][21]$_DFFE_PP_/QN to u_palette_encoder.palette_value[6][28]$_DFFE_PP_/SI
  setup/shift/SS 0.264 ns (at least 0), core_rst_n to u_collector.entry_count[293]$_SDFFE_PP0P_/D
  port_skew/func/SS/core_clk 0.027774 ns (at most 0.05), 0 of 974 port registers over
  slew/func/TT 29.985 ps (at most 50), u_palette_encoder.palette_valid[13]$_SDFFE_PP0P_/CLK; 0 of 6522 pins over
  slew/func/SS 0 pins over; worst _42154_/A1 0.07259 ns (at most 0.08)
  drop/VDD 0.907 % (at most 2), 6.35 mV at clkbuf_5_11__f_core_clk (85.59, 32.13)
  drop/VSS 1.0747 % (at most 2), 7.52 mV at u_index.g_macro.u_macro (41.488, 82.464)
  total 79.21 mW on the run test=workload, mode func, corner TT

The hand-off parasitics come from the router's extraction and sign-off's from its own. On the
hand-off files func setup at SS reads 75.50 ps in the layout tool's timer, and on sign-off's
parasitics the hand-off SDC gives 80.12 ps.

What is open
------------

Three items stand in ``signoff/pending``. First, sign-off's timer applies the SDC's clock-path
slew limit only to ideal clocks; ``check-clock-slew`` stands in for it and passes. Second, 30
short trunk wires and one patch remain below M6 at tree cells' pins. Third, the clock skew is
43.8 ps against the plan's design target of 40 ps. The README lists these with the other known
weaknesses. The lock check has nothing to compare in a folder outside the project's own checkout.
CI (``.ci/run`` with an empty HOME, in a clean clone of the same commit) passed all 9 steps in 764 s.
