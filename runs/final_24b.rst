Final block at 24 entries, skew closed
======================================

The committed flow of skew_closed (run B), run from an empty build folder
(``make final views eco picture``, 13 minutes 32 seconds at 4 threads), then the whole sign-off
with ``--record`` (24 minutes 22 seconds at ``-j 10``) and the project's own checks on the same
database and report (``make -k checks``). The verdict was ``SIGNOFF PASS fbc: 28 passed``, with
frozen, antenna (the kit has no rules), rebuilt, levels, faults and record not applicable (the run
wrote the record). Every own check passed, so nothing is left in the pending list and the block
is signed off. The RTL is the frozen one; the bench is the one with the second review's cases
and the throughput timed at the metadata W beats.

The flow's ECO round reported ``setup 19.8 ps, hold 4.1 ps, 31 slew and load violations`` before
and ``setup 20.2 ps, hold 6.8 ps, 4 slew and load violations, 0 router violations`` after. Those 4
are the flow's own count with all corners loaded in one session; sign-off's electrical check,
one corner at a time on extracted parasitics, finds no pin over a limit.

Lines from the report::

  PASS  slack        42 of 42 items passed
        pass setup/func/SS: 0.026718 ns (at least 0), u_collector.entry_count[463]$_SDFFE_PP0P_/QN to u_collector.candidate_key[118]$_SDFFE_PP0P_/D
        pass hold/func/FF: 0.010184 ns (at least 0), u_read_return_pipe.rr_out_data[49]$_DFF_P_/QN to u_read_return_pipe.rr_out_data[44]$_DFF_P_/SI
        pass setup/shift/SS: 0.2379 ns (at least 0), core_rst_n to u_collector.entry_valid[11]$_SDFFE_PP0P_/D
  PASS  clocks       16 of 16 items passed
        pass port_skew/func/SS/core_clk: 0.019227 ns (at most 0.05), u_input.c0_data[37]$_DFFE_PP_/CLK at 0.1622, mean 0.1814; 0 of 974 port registers over
        pass slew/func/TT: 30.51 ps (at most 50), u_palette_encoder.palette_valid[5]$_SDFFE_PP0P_/CLK; 0 of 6522 pins over
  PASS  electrical   13 of 13 items passed
        pass slew/func/SS: 0 pins over; worst load_slew64628/A 0.07994 ns (at most 0.08)
  PASS  ir           2 of 2 items passed
        pass drop/VDD: 1.0009 % (at most 2), 7.01 mV at clkbuf_leaf_107_core_clk (75.654, 32.67)
        pass drop/VSS: 1.0747 % (at most 2), 7.52 mV at u_index.g_macro.u_macro (41.488, 82.464)
  PASS  power        4 of 4 items passed
        pass total: 78.9 mW on the run test=workload, mode func, corner TT
  PASS  coverage     3 of 3 items passed
        pass lines: 99.788 % (at least 90), 941 of 943 covered; not rtl/fbc_apb_regs.sv:189, rtl/fbc_apb_regs.sv:190
        pass branches: 99.537 % (at least 90), 430 of 432 covered; not rtl/fbc_apb_regs.sv:189 (if), rtl/fbc_collector.sv:92 (cond_then)
  PASS  mutants      2 of 2 items passed
        pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
        pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  SIGNOFF PASS fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the own checks (``make -k checks``)::

  scan chains: PASS, 6516 registers in 16 chains
  SCAN PASS
  ok    SLVT 3.4% of cells, at most 32%
  ok    hold buffers 2.28% of cell area, under 8%
  layout .../eco/6_final.def: 49 trunk nets and 336 leaf nets under core_clk and apb_clk
  1560 pin access pieces below M6 within 0.3 um of the cells and pins that trunk nets connect, the longest 0.249 um
  280 of 280 bits pass exactly two core_clk registers with repeaters alone between them
  ok    clock_skew_ns 34.0 ps, at most 40 ps
  ok    clock_latency_ns 181.4 ps, at most 300 ps
  check-grade-read: PASS

The four-state reset simulation (``check-xprop``) passed as well.

=============================  ==============  ==============
Figure                         final_24        this run
=============================  ==============  ==============
Setup at SS, func              +92.7 ps        +26.7 ps
Setup at SS, shift             +202.1 ps       +237.9 ps
Hold at FF                     +10.2 ps        +10.2 ps
Clock skew, insertion at SS    64.9, 171.9 ps  34.0, 181.4 ps
Port skew at SS, core_clk      17.1 ps         19.2 ps
Clock slew at TT               29.0 ps         30.5 ps
Worst data slew at SS          not read        79.9 ps
IR drop VDD, VSS               0.84%, 1.07%    1.00%, 1.07%
DRC markers (judged rules)     0               0
Placed cells                   46,954          46,003
Cell area                      6,525 um2       6,410 um2
SLVT share of cells            3.9%            3.4%
Hold buffers                   2,483, 3.3%     1,796, 2.28%
Power at TT on the workload    77.14 mW        78.90 mW
block_cycles, raw              16.000, 16.156  16.000, 17.000
=============================  ==============  ==============

The throughput figures of final_24 were timed at the input; this run times them where blocks
complete, at the metadata W beats, over blocks 100 to 1,100 of 1,200 of each kind, and the raw
figure of 17.000 is the specification's incompressible rate. The workload changed with that
(15-beat delta blocks and raw blocks), so the power figures are not of the same activity. Setup
in the functional mode is worst in the collector, on a path that the repairs size differently
from run to run (skew_closed).

Release run
-----------

After the bench gained the commit in core reset, the committed tree was cloned into an empty
folder with an empty build folder and ``make release`` was run there (28 minutes 44 seconds: the
flow at 4 threads, then the whole sign-off with ``--release`` at ``-j 10`` and the own checks). The
flow's ECO round printed the same figures as above, and sign-off gave the same slack, skew, power,
IR and cell figures. The record check compared the 19 figures of ``runs/signoff.csv`` and passed.
The lock check had nothing to compare in that folder and was not applicable; it passes in the
project's own checkout. Every own check passed, with ``check-entries`` among them.

The layout tool's own commands and options then moved from the flow's scripts and settings into
the tools' hooks, with no change of command or option. The flow from an empty build folder wrote
the same routed database and the same final DEF, byte for byte, and a second release run in a
fresh clone of that tree (29 minutes 48 seconds) gave the same verdict, figures and own checks.
A third release run, after the bench gained the commit sweep across a frame's first beat, gave
the same DEF, verdict and figures, with 943 of 943 lines and 431 of 432 branches covered and the
same mutant counts (42 minutes 53 seconds, beside a CI run in another clone).

::

  PASS  coverage     3 of 3 items passed
        pass lines: 100 % (at least 90), 943 of 943 covered
        pass branches: 99.769 % (at least 90), 431 of 432 covered; not rtl/fbc_collector.sv:92 (cond_then)
  PASS  mutants      2 of 2 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

What was not checked: the DRC deck ran on 36 of the die's 150 windows, as sign-off samples them,
and 30,000 markers lie in 17 rules that stock blocks break too, which sign-off does not judge. The
register-file figures rest on typical-only views and are estimates, and sign-off counts each
register file at its Liberty power plus the specification's 4 mW. The worst data slew at SS is
0.06 ps under its limit. Two mutants of the 30 survive; the reasons are in the bench's README.
