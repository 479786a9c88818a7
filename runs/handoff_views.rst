Hand-off views
==============

The hand-off set was built with the new ``make handoff`` (``flow/handoff.mk``) on the routed block
of commit a726685 as ``make final views eco`` wrote it. Its sign-off slack equals final_24b's.
The build folder was a copy, so the make include ran with ``FLOW_WORK``, ``VIEWS_DIR`` and
``HANDOFF_DIR`` given on the command line, at ``-j 4``:

=============================================  ==================
Start                                          ``make handoff``
=============================================  ==================
Routed database, no views yet                  4 min 31 s
Views already written                          3 min 8 s
=============================================  ==================

In the first case the views rule ran first, one session a corner, and wrote the same files as the
flow's own build, byte for byte. ``make check-handoff`` took 1 min 33 s against a sign-off run
with ``--only slack -j 4`` on the same layout, which itself took 10 min 44 s.

Folder
------

::

  fbc.def  fbc.gds  fbc.lef  fbc.odb  fbc.v  fbc_pins.txt  grade.tcl
  fbc_ss.lib  fbc_tt.lib  fbc_ff.lib  fbc_ss.spef  fbc_tt.spef  fbc_ff.spef
  sdc/fbc_func_ss.sdc  sdc/fbc_func_tt.sdc  sdc/fbc_func_ff.sdc
  sdc/fbc_shift_ss.sdc  sdc/fbc_shift_tt.sdc  sdc/fbc_shift_ff.sdc
  reports/timing_func_ss.rpt  reports/timing_func_ff.rpt
  reports/timing_shift_ss.rpt  reports/timing_shift_ff.rpt  reports/timing_summary.txt

376 MB in all. The three parasitics files hold the same extraction and differ only in the last
digit of 82 values.

Standalone constraints
----------------------

The constraints are written by ``write_sdc`` in the session that sources the block's own
constraints on the routed database, with that corner's Liberty and hand-off parasitics. The
writer keeps the grade's derates, those on the register files included, the slew limits, the
propagated clocks and the port delays with their reference pins. It leaves out the comments and
the grade script's checks of the Liberty files, which are no constraints. The script still
checks for each kind of line that the grade and the helper resolve, and stops if one is missing.
A file is needed for each corner, since the late cell derate is 1.092 at SS and 1.05 elsewhere,
and the reference pin is chosen at each corner.

Each file was read by OpenSTA with the hand-off netlist, a parasitics file, the PDK's Liberty
and the register files' Liberty alone. No warning came after the libraries were read. On
sign-off's own parasitics of the corner (``parasitics/SS.spef`` and ``FF.spef`` of the sign-off
run), the slack is sign-off's to within 1 ps:

========  ======  ======  ===========  ===============  ==========
Mode      Corner  Check   Sign-off     Standalone SDC   Difference
========  ======  ======  ===========  ===============  ==========
func      SS      setup   +26.72 ps    +26.72 ps        0.00 ps
func      SS      hold    +30.38 ps    +30.38 ps        0.00 ps
func      FF      setup   +232.83 ps   +233.31 ps       0.48 ps
func      FF      hold    +10.18 ps    +10.18 ps        0.00 ps
shift     SS      setup   +237.90 ps   +237.90 ps       0.00 ps
shift     SS      hold    +30.38 ps    +30.38 ps        0.00 ps
shift     FF      setup   +615.07 ps   +615.07 ps       0.00 ps
shift     FF      hold    +10.18 ps    +10.18 ps        0.00 ps
========  ======  ======  ===========  ===============  ==========

The worst func setup path at FF starts at the input ``m_axi_wready``, whose delay counts from
the reference pin. The reference pins were chosen on the hand-off parasitics and are other
registers than sign-off's (``u_read_return_pipe.stage_data[178]`` against
``u_axi_writer.g_w_entry[0].entry_data[34]`` for ``core_clk``), which moves that path by 0.48 ps.
On the hand-off parasitics the six files give the resolving session's slack to within 0.35 ps,
which ``make handoff`` checks.
The hand-off parasitics come from the layout tool's extractor and sign-off's from OpenROAD, and
they differ:

=================================  ======================  ====================
At SS, func                        Sign-off's parasitics   Hand-off parasitics
=================================  ======================  ====================
Worst setup slack (OpenSTA)        +26.72 ps               +20.46 ps
Worst setup slack (layout tool)    +26.23 ps               +20.20 ps
Slew at ``load_slew64628/A``       79.95 ps                85.53 ps
=================================  ======================  ====================

Reports
-------

Lines from ``reports/timing_summary.txt`` and the SS report::

  mode   corner check  worst (ps)     TNS (ps)  violating
  func   ss     setup       20.20         0.00          0
  func   ff     hold        10.57         0.00          0
  shift  ss     setup      224.29         0.00          0
  shift  ff     hold        10.57         0.00          0

  Pin                                    Limit    Slew   Slack
  clkbuf_5_13__f_core_clk/A              50.00   61.18  -11.18 (VIOLATED)
  clkbuf_5_14__f_core_clk/A              50.00   56.16   -6.16 (VIOLATED)
  load_slew64628/A                       80.00   85.53   -5.53 (VIOLATED)
  clkbuf_5_11__f_core_clk/A              50.00   50.49   -0.49 (VIOLATED)

  Clock core_clk
   144.53  211.43 latency
            66.89 skew

The worst setup path at SS runs in the collector (``entry_count[122]`` to ``candidate_key[34]``)
and the worst hold path at FF inside the read-return pipe. The four slew faults at SS are the
four that the ECO round counts. A session set up as the ECO round's, with both corners loaded,
lists the same pins with the same slews, so they are no effect of loading every corner at once.
Three are inputs of clock tree buffers, which the layout tool's timer holds to the 50 ps clock
limit. On sign-off's parasitics they read the same in both timers (62.2, 56.8 and 50.9 ps at
SS), but OpenSTA holds those pins to the 80 ps data limit, so sign-off's electrical check passes
them. The fourth is over only on the hand-off parasitics. At FF only
``clkbuf_5_13__f_core_clk/A`` is over, at 55.9 ps. The clock latencies above carry the grade's
derates.

The unconstrained endpoints are ``m_axi_bid[3:0]`` in both modes, and in ``shift`` mode also
``m_axi_bready`` and the D input of ``u_apb_regs.u_core_released_sync.first_stage``, which see
only ``core_rst_n`` while ``test_mode`` bypasses the reset synchronizers. The reports list them
with their reasons.

Each report session loads one mode. With both modes read into one session of the layout tool as
modes of the timer, both gave the same worst setup slack and a hold slack of -2.23 ps that
neither mode has on its own.

In OpenSTA with the PDK's Liberty as shipped, ``shift`` mode left 596 endpoints unconstrained,
the scan inputs of 594 registers behind the clock gates among them. With the ``when`` condition
taken off the ICG cells' clock arc in a copy of the PDK's sequential Liberty, as sign-off does,
only ``m_axi_bready`` and the synchronizer's D input were left. The slack was the same either way.

At SS in the functional mode no path from an input ends at a register file, and none of up to
200 paths into each output starts at one, so the timing model's port arcs rest on no register-file
view.

Checks seen to fail
-------------------

- Timing reports: a copy of ``fbc_func_ss.sdc`` without the delays of ``s_axis_tready`` stopped
  the report with ``1 unconstrained endpoints in mode func: s_axis_tready``.
- Standalone read: a line naming a pin that does not exist gave ``Warning 363 ... pin
  'no_such_cell/D' not found`` and the check failed. A late cell derate of 1.15 in place of 1.092
  gave a setup slack of -33.36 ps against 20.20 ps, and it failed.
- Constraint writer: with the derates taken out of a copy of the grade script, the script
  stopped with ``write_sdc left out the late cell derate``.
- ``make check-handoff`` with a sign-off folder that holds no report failed.

Not checked
-----------

The Liberty model was not checked against flat timing in a parent, and the LEF, GDS and pin
order were copied unchecked. The timing model covers the functional mode only. No report was
made at TT. ``make handoff`` was not run in the project's own build folder, and ``make
check-handoff`` ran against a sign-off run of the slack check alone. The register-file figures
rest on typical-only views and are estimates. The clock tree inputs over 50 ps at SS are a miss
of the specification's clock slew limit that sign-off does not report, and they stay open here.
