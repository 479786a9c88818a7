========================
Mamore-FBC design review
========================

The plan was reviewed against the requirements before design work began, by working concrete
cases through it and recomputing its budgets. Thirteen faults were found, each shown by a failing
case, and the plan was changed for each. The fixes are part of the Mamore-FBC specification. A
second review of the plan, made once the block was routed, raised four more cases (R14 to R17).
Two were already handled by the specification and now have directed tests, one needed a rule in
the interface specification and the reference model, and one changed how the bench measures
throughput. The runs named ``test=...`` are testbench runs (``+test=`` on the simulator's command line). A row
stays open until its covering run has passed and the row is marked closed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A solid block is all class 0 and palette coding wins with no payload, and a burst of
       "beats less one" gets AWLEN 255 and writes over the next slots with nothing staged.
     - High
     - A block without payload is written as its metadata word alone, and responses are counted
       against the writes issued.
     - ``test=palette`` (solid blocks in frames 1 and 3, all writes checked against the model),
       also ``test=random`` and ``test=stalls``
     - closed, bench on the routed run routed_24
   * - R2
     - Synchronous-reset flops keep ``s_axis_tready`` or ``m_axi_wvalid`` high at the first edge
       after ``core_rst_n`` falls, so a transfer lands in logic that is in reset, and with a
       stopped clock they stay high.
     - High
     - The handshake outputs are gated with their domain's synchronized reset, which asserts
       asynchronously.
     - ``test=core_reset``, ``test=apb_reset`` and ``test=apb`` (no handshake while in reset),
       ``make check-xprop`` (clock stopped in reset)
     - closed, bench and check-xprop
   * - R3
     - A core reset alone cuts a burst after 7 of 16 beats. The fabric waits for 9 more, the
       back-end's sub-block count slips and the bases return to zero.
     - High
     - The back-end and fabric port share the core reset, software stops the block cleanly first,
       the configuration lives in the APB domain, and the first block after a reset starts a
       frame.
     - ``test=core_reset`` (reset in mid-traffic, then an access in the first cycle after it)
     - closed, bench
   * - R4
     - A frame start between the writes of two bases, or between the halves of one, sends the
       frame to a mixed address. A base ending in 0xF80 lets a burst cross 4 KB.
     - High
     - Shadow bases taken through a commit at frame start, low base bits held at zero.
     - ``test=random`` with seeds 1 and 2 (commits while frames run), ``test=apb`` (low base
       bits), ``test=commit`` (see R14)
     - closed, bench
   * - R5
     - An incompressible frame leaves about 40 beats queued at frame end, and the next frame's
       bases arrive within 80 cycles, so the tail lands in the new surface. The queued blocks'
       32-bit indices do not fit the metadata SRAM.
     - High
     - Two base sets by generation with at most two frames in flight, block index cut to 24 bits
       and kept with the 40 metadata bits in ``u_meta``, classes in 2 bits.
     - ``test=apb`` (case ``basecommit``, raw frames with ``m_axi_wready`` low for 80 cycles at
       every frame end and new bases for each frame)
     - closed, bench
   * - R6
     - A core reset clears the read-return pipe's valid flops, and the display controller, which
       is not reset, waits for its tag forever.
     - Medium
     - The read-return pipe has no functional reset.
     - ``test=read_return`` (core reset during returns, each return out two cycles later), also
       ``test=core_reset``
     - closed, bench
   * - R7
     - 24 mW of SRAM on a 0.014 mm2 core is 1.7 W/mm2 before any logic, and the PDK's measured
       2.7% drop at 1.6 W/mm2 with 50 um bump spacing fails the 2% limit.
     - High
     - The 2% is judged from the block's M9 pins, where the SoC grid lands, and the north strip's
       straps are sized for about 18 W/mm2 inside the macros.
     - Sign-off check ``ir`` on the final layout, and the pitch derivation in the specification,
       section "Power grid"
     - closed, sign-off ir in final_24b (1.00% and 1.07%)
   * - R8
     - A clock-to-output of 50 ps is faster than any SS scan flop (about 85 ps for an LVT one),
       and skew and clock-path derate were left out, so 810 ps of logic becomes about 715 ps.
     - Medium
     - LVT flops and clock buffers, and all one-cycle paths sized against 715 ps.
     - Sign-off check ``slack``, and the placement run record in runs/ (placed timing at SS within
       50 ps)
     - closed, slack +26.7 ps in routed_24
   * - R9
     - Six macros in a row all facing one way leave four of them facing a neighbour's back across
       a 4 um slot of halo, with no sites for hold buffers.
     - Medium
     - Each pin side faces a placeable channel at least 6 um wide, the pairs are mirrored to
       share one, and ``u_meta`` faces the write master.
     - ``make check-floorplan`` (orientation and channel width), hold buffers at the macro pins
       in the placement run record in runs/
     - closed, check-floorplan on routed_24
   * - R10
     - A ``core_clk`` pin on M5 makes the first trunk segment a wire below M6, against exit
       criterion 2.
     - Medium
     - Clock pins on M7.
     - ``make check-trunk`` on the routed database, which accepts below M6 only via pads, access
       steps of one track pitch and least-area patches at the trunk's pins (runs/trunk_pieces)
     - closed, check-trunk passes on closure_record_1.1: the clock pins and the first segment
       are on M7, and the trunk is routed ahead of the signal nets (runs/trunk_first)
   * - R11
     - At 36 entries the index buffer holds two blocks. A packer that reads after the mode
       decision finishes at t+37 while block b+2 overwrites from t+35, a stall of 3 to 4 cycles a
       block.
     - Medium
     - The packer starts reading index words in the cycle after the block's last write, ahead of
       the decision. The case does not arise at the chosen 24 entries, where a word holds two
       sub-blocks and the index buffer holds four blocks.
     - ``make check-entries``: every bench run at 48 entries, where an index word holds one
       sub-block and the index buffer two blocks, from copies of the RTL and bench with the size
       changed and vectors made at that size. All twelve runs pass, and the workload gives
       ``block_cycles`` 16.000 and ``raw_block_cycles`` 17.000.
     - closed, check-entries
   * - R12
     - If the victim lags by cycles, a new colour survives or not depending on idle cycles from
       ``tvalid`` gaps or back-pressure, and the palette then depends on stall timing and no model
       driven by pixels alone can match it.
     - Medium
     - The minimum search advances only on taken samples, and the victim comes from two samples
       earlier.
     - ``test=stalls`` (one pixel stream with and without stalls gives the same palette and
       output)
     - closed, bench
   * - R13
     - A packer in lock step can finish a beat and hold a remainder in a block's last cycle, with
       one staging write port, and slips a cycle a block.
     - Medium
     - A one-beat output register takes the free staging write cycle that a compressed block
       always leaves.
     - ``test=workload`` (case ``workload``, delta blocks that end with a beat held, 16 cycles a
       block)
     - closed, bench (the held-beat branch is reached)
   * - R14
     - Software commits set A and, before the next frame start takes it, writes part of set B
       into the shadow registers. If the frame start copied the shadow registers, the frame would
       take B's data base with A's other bases, and an APB write or reset on the capturing edge
       could mix single bits.
     - High
     - Already handled. A commit copies the shadow set into a committed set that only a commit
       changes, a commit while one is pending is ignored, and the committed set has no reset, so
       it stays whole while the core can take it. An APB reset withdraws the pending commit.
     - ``test=commit``: shadow writes of each register alone right before the frame start,
       writes of all six back to back across it, an APB reset at seven offsets around it, and
       the CTRL.commit write itself from 12 cycles before the frame start to 20 after it, at five
       phases of ``apb_clk`` against ``core_clk``; every frame must land at one whole set, the
       committed one at the earliest offset and the previous one at the latest
     - closed, bench
   * - R15
     - After a frame takes set A, a core reset clears the core's base sets. Software does not
       commit again, so the next frame would be written at zero bases, or at a half-written next
       set if the shadow registers were reloaded.
     - High
     - Already handled. The committed set stays in the APB domain, and after a core reset the APB
       side offers it again before the core accepts a block.
     - ``test=core_reset`` (the set is taken, then only another data base is written to the
       shadow set, then three core resets; each time the case comes out at set A. A fourth reset
       with a new set committed while the core is held in reset comes out at the new set);
       ``test=crossings`` (a commit at every ``apb_clk`` edge around the APB side's view of a core
       reset ending, 36 resets, each first frame at one whole set)
     - closed, bench
   * - R16
     - A frame that keeps the bases and redraws only some blocks writes its palette record over
       the one that the untouched palette-coded blocks still need. They decode with the wrong
       colours, and the generation bit, which repeats every two frames, cannot tell.
     - Medium
     - The interface specification requires a frame at kept bases to rewrite every block of the
       surface before it is read; a partial redraw is expanded by the render back-end or given
       bases of its own. The reference model decodes a surface from its memory image and reports
       stale blocks.
     - Model tests ``test_partial_redraw_at_kept_bases_leaves_stale_blocks``,
       ``test_full_redraw_at_kept_bases_decodes_the_last_frame``,
       ``test_generation_bit_misses_a_block_two_frames_old`` and two more
     - closed, specification and model (no RTL change)
   * - R17
     - Throughput timed at the input over 64 blocks reads 16 cycles a block even if the write
       master loses a cycle a block, because the staging SRAMs, the raw buffer and the metadata
       queue absorb the backlog.
     - High
     - The bench times blocks where they complete, at their metadata W beats, over 1,000 blocks
       after 100 blocks of steady state, with 15 payload beats a compressible block.
     - ``test=workload`` (1,200 delta blocks of 15 beats and 1,200 raw blocks; 16.000 and 17.000
       cycles a block)
     - closed, bench

ECO 1 review
============

The coding restriction of release 1.3 (see "Coding restriction" in the specification) was
reviewed twice before its RTL patch was written, each time by a reviewer with only the requirements
and the plan of the change. The first review found the function sound and four faults in how the
ECO changes the routed database (E1 to E4). The second was given the ECO's own plan in the
specification and reported six more (E5 to E10). Each was fixed in the plan, or shown to be handled
by the release's design, before the patch.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - A new generation flop clocked from the nearest leaf may sit under the palette registers'
       gate, which opens only at the swap. It then misses the frame-start load, so a frame with
       ``palette_off`` committed is still written with palette blocks. Scan shift passes with every
       gate open, and a check of the patched synthesis alone cannot see it.
     - High
     - Each new flop is clocked from a leaf below the clock gate that the patched synthesis gives
       it, found through an existing register with the same clock in that netlist, by name. A
       leaf buffer may be added below that gate and is then listed.
     - Sign-off equivalence and RTL checks on the ECO's database (clock gates as enables), and the
       gate-level runs of the bench on its netlist, which commit ``palette_off`` at a frame start
     - closed, eco1_record (sign-off equiv and rtl, gate-level runs)
   * - E2
     - A register-by-register compare misses decision logic that writes a macro directly, or the
       unregistered ``apb_prdata`` multiplexer. A flat block under ``palette_off`` is then packed
       as delta while the metadata says palette, and a read of 0x034 returns 0.
     - High
     - Compare points are registers, macro input pins and output ports, found by an equivalence
       run between the release's netlist and the patched synthesis.
     - The ECO's compare run (``apb_prdata[1:0]`` among its 166 points); sign-off equivalence and
       RTL checks on the ECO's database; the bench's CODING read-back on its netlist
     - closed, eco1_record (sign-off equiv, rtl and gatesim)
   * - E3
     - The routed database is full of fill, so there are no free sites, and removing fill counts
       as removed start cells. New M1 pins may have no M2 access under nets that are not rerouted,
       most likely beside the wire-bound compare array.
     - Medium
     - The ECO starts with fill removed and lists the fill in ``[frozen]`` with its reason. The
       start-cell rules apply to logic cells. Signal nets in the ECO's area may be rerouted, with
       the trunk and the M8 and M9 grid held.
     - The ECO run's router check with no violation; sign-off frozen placement with only the
       listed exceptions
     - closed, eco1_record (no router violation; frozen placement with 350 listed removals)
   * - E4
     - A new flop on a leaf delays the other flops of that leaf, whose hold paths kept a few ps
       after release 1.2's repair. Loaded beat-sum registers and the new scan nets lie in no
       changed cone.
     - Low
     - Every path whose net, launch or capture clock pin the ECO touched is repaired, the new scan
       nets and loaded leaf nets included.
     - Sign-off hold at FF in both modes on the ECO's database
     - closed, eco1_record (hold at FF +6.3 ps in both modes)
   * - E5
     - After CODING = 3 is committed and taken, a core reset returns the core's copies to 0. If no
       commit follows, the next frame copies the other generation's 0 and codes palette and delta
       blocks that software barred.
     - Medium
     - None needed in the logic: after a core reset the APB side offers the committed set again
       whenever a commit has been made since the last APB reset, and the core accepts no block
       before that. The plan now says so.
     - Bench: core reset alone in mid-traffic with CODING committed and already taken, then a
       frame with no further commit
     - closed, bench on eco1_record
   * - E6
     - The outcome of a commit that an APB reset meets was not stated. The frame could take the
       new CODING or keep the old one.
     - Medium
     - Stated in the plan and the interface specification, from the release's commit rules: the
       pending commit is dropped with its request, which the APB side clears at the first
       ``apb_clk`` edge of the reset, so a frame whose first beat comes before the third
       ``core_clk`` edge after that edge may still take it, and a frame takes bases and CODING
       together either way. The first statement counted two core cycles from the fall of
       ``apb_rst_n``, and the bench case written from it failed on the design at +2.4 cycles; the
       statement was corrected, not the design.
     - Bench ``apb_reset``: an APB reset alone in frame 0 with CODING committed and taken, a read
       of CODING in the first cycle after it, and the later frames at the kept value; then
       ``coding_pending``, a commit pending at an APB reset with the next frame starting at
       offsets from before the fall to after the third ``core_clk`` edge after the reset's first
       ``apb_clk`` edge, each frame at one whole set
     - closed, bench after release 1.3 (run eco1-tb3-bench)
   * - E7
     - An added leaf buffer would have its input on a trunk net, which the ECO holds in place, so
       it would stay open or reroute the trunk below M6.
     - Medium
     - A leaf buffer, if one is needed, takes its input from a leaf net of the same gate, is
       placed with the other new cells and is listed. The reach is 20 um.
     - The ECO run's log (leaf buffers added); check-trunk and check-clock on the ECO's database
     - closed, eco1_record (no leaf buffer needed; check-trunk and check-clock pass)
   * - E8
     - A whole-block repair resizes, moves or removes start cells, or adds cells after routing, so
       the frozen placement fails or nets stay open.
     - Medium
     - Start cells are held against the repair, which sizes new cells and adds buffers. Those are
       legalized with the start locked and routed, and timing is read again before fill.
     - Sign-off frozen and routing checks on the ECO's database, with ``cells_moved`` at 0
     - closed, eco1_record (cells moved 0, resized 0)
   * - E9
     - The plan gave the palette payload as at most 10 beats, where it is at most 3. A check written
       from the figure would pass a wrong beat count.
     - Low
     - Corrected to 3 beats (320 index bits).
     - Bench: every write compared with the model's beats, on the coding cases too
     - closed, plan corrected; bench on eco1_record
   * - E10
     - The ECO's goals named setup at SS in ``func`` only, where the new scan nets are timed in
       ``shift``.
     - Low
     - The goals name setup and hold in every mode at SS and FF.
     - Sign-off slack on the ECO's database, both modes and corners
     - closed, eco1_record (slack in both modes at SS, TT and FF)

Release 2.0 review
==================

The clock gating of release 2.0 (see "Clock gating" in the specification) was reviewed before the
RTL change by a reviewer with only the requirements and the plan. It found the commit handshake,
scan shift with ``scan_en`` as test enable, gated writes, hold on the enables and the collector's
hit on the entry written the cycle before sound, and recomputed the power estimate. It showed four
faults, each fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - Synchronous resets never reach gated registers, since the group enables are all low in
       reset. An APB reset alone leaves a written base in its gated shadow register, and a core
       reset in mid-traffic leaves the palette's valid bits and the collector's entries set.
     - High
     - A group's gate enable is its load enable OR its domain's synchronized reset, and OR any
       clear of the group.
     - The locked bench's reset runs (``core_reset``, ``apb_reset``) on the RTL and on every
       netlist; ``make check-xprop``, which checks every gated register with a reset known when
       its reset ends, and ``make check-xprop-bad``, where a group without its reset term fails
     - closed, gating_record (bench and gate-level runs), check-xprop on the RTL (44 core and 7
       APB gated registers with a reset), check-xprop-bad
   * - G2
     - Removing about 3,200 enable multiplexers takes off about 400 um2, so the design places
       about 43% in an outline set at 46%, and a floorplan check held to 46% fails.
     - Medium
     - The outline stays as fixed at RTL freeze, 46% is the utilization that set it, and the check
       holds outline and die area and reports the placed utilization. Nothing is added to reach an
       area.
     - ``make check-floorplan`` on the placed and routed database, ``make check-floorplan-bad``
       (a die one site wider fails), and sign-off's ``die_area_um2`` goal
     - closed, check-floorplan (44.0% synthesized, 52.5% placed), check-floorplan-bad,
       gating_record (die area 13,722.6 um2)
   * - G3
     - A mutant that ties a macro gate's enable high or bypasses it survives every bench run,
       since a stopped macro clock changes no output.
     - Low
     - An assertion in the register-file wrapper that the gated clock never rises while its enable
       and ``scan_en`` are low, so the bench fails on it.
     - Mutants on the new RTL, and ``make check-gate-assertion``, where a gate forced open fails
       the bench on the assertion
     - closed, gating_record (mutants 28 of 30, no survivor on a gate), check-gate-assertion
   * - G4
     - The plan said the kit model holds read data, where the kit has no usable simulation model
       of these macros.
     - Low
     - Read data is held because a gated pin sees no edge, and our own model holds it too.
     - Equivalence of the netlist with the RTL, clock gates as enables
     - closed, gating_record (sign-off equiv and rtl)

Release 3.0 review
==================

The 1.1 GHz speed grade (see "Cycle budget" in the specification and "Speed grades" in the
interface specification) was reviewed with the grade's limits against the rest of the plan, by a
reviewer with only the requirements and the plan. It found the 91 ps that the gating checks lose
with the period, the port budgets left inside the block, the 78.0 mW goal, the crossing handshake
at the shorter period and IR drop at 1.1 GHz sound. It showed three serious faults and three minor
ones, each fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Sign-off holds the workload's core clock to the SDC's period within 1%, so one layout
       judged by two configurations needs the workload at 1,000 ps for one and 909 ps for the
       other. A workload left at the bench's 1,000 ps fails the grade's power check, and its IR
       drop reads about 10% low.
     - High
     - Each configuration passes its period to the locked bench's workload through the bench's
       ``period_ns`` argument (1.0 and 0.909).
     - Sign-off power and IR drop in both configurations, with the workload's period in the report
     - closed, grade_record (power's period item passes in both; workload 40,899 ns at 0.909 ns
       against 44,809 ns at 1.0 ns; 71.72 and 65.41 mW, IR 1.14% and 1.04%)
   * - S2
     - Only the render back-ends were said to run at 1.1 GHz. A display controller left at
       1,000 ps presents 10 returns in 10 ns while the two read-return stages see 11 edges, so one
       return is delivered twice; a fabric port left at 1.0 GHz fails the same way, and the
       two-stage latency leaves no room for a synchronizer.
     - High
     - A condition of the grade: the pixel stream, the fabric port and the read-return bus run on
       the block's 909 ps clock.
     - Interface specification and integration notes, "Speed grades"; the grade's hand-off
       constraints time every port on ``core_clk`` at 909 ps
     - closed, documents; grade_record (``check-handoff`` in the four 1.1 GHz pairs)
   * - S3
     - A victim choice that lags by more than two samples changes which entry a miss replaces.
       With entry 0 at count 2 (value A), entry 1 at 2 (B) and the rest at 5 or more, the samples
       A, a hit on entry 5, then a miss X replace B with two samples of lag and A with three.
     - High
     - The permission to lag is removed, and the victim search keeps exactly two samples of lag.
     - The locked bench on the RTL and every netlist, whose palette records come from the
       reference model
     - closed, grade_record (bench and gate-level runs in both configurations; the RTL is
       release 2.0.1's, unchanged)
   * - S4
     - Every ``set_max_delay`` is held to ``max_delay_ns``, in both modes and both directions with
       the reset inputs, and a bound left at 1.0 ns fails the grade's constraint check by 91 ps.
     - Low
     - Every bound takes the grade's core period, 909 ps in the grade.
     - Sign-off's sdc check of the grade's configuration, both modes
     - closed, grade_record (sdc 23 of 23 in ``fbc_1100``, longest bound 0.909 ns)
   * - S5
     - The one-cycle budget was still 715 ps, where at 909 ps it is about 635 ps of underated
       logic and wire at zero slack and 616 ps at the +20 ps aim, so a path sized to 715 ps
       misses by about 88 ps.
     - Low
     - The specification gives the 909 ps budget.
     - Timing at 909 ps at SS of release 2.0.1's layout, paths grouped by unit, in
       runs/speed_grade
     - closed, before-909 (-23.6 ps, five groups in runs/speed_grade)
   * - S6
     - Keeping the gated groups conflicts with ungating a group whose enable misses, which also
       costs power (about 5.6 mW for ``u_meta`` alone at 1.1 GHz).
     - Low
     - The gated groups stay. A gate may be cloned, placed nearer its leaves or its enable
       computed a cycle earlier; a group goes back on an enable only where a report shows no other
       fix, with its power counted against both goals.
     - Gating checks at 909 ps in the grade's sign-off, and the power split of the grade's layout
     - closed, grade_record (worst gating check +71.7 ps at 909 ps; no group taken off its gate,
       power 71.72 mW at 1.1 GHz)

Release 3.0.1 review
====================

Release 3.0.1 mends the commit handshake. A simulation of the documented power-on sequence showed
a first frame written at zero bases (C1), and the cause was then looked for wherever an enable
written with a commit could reach the input ahead of the commit's request. Reading the handshake
found a second path (C2) and a timing rule that the interface specification did not state (C3). An
own bench of the register slave, written from the interface specification, then showed that the
first mend still let the enable lead in silicon (C4).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 25 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - After an APB reset with no commit since, bases are written and the core is reset. CTRL =
       0x3 completing at the second or third ``apb_clk`` edge after the APB side sees the reset
       end is accepted, but its request rises one cycle after the write while the enable crosses
       at once. The core is already up, so the first frame is written at zero bases, its palette
       record at address 0.
     - High
     - Between the reset end seen and the core seen up, the request rises from the commit's
       write as well as from an earlier commit.
     - ``test=crossings`` (the locked bench's power-on commit sweep, ten ``apb_clk`` edges in each
       of three release groups) on the RTL and the netlists; ``make check-commit-window``
       (power-on cases) and ``make check-commit-window-bad`` (fails on the RTL before the mend)
     - closed, record_3.0.1 (bench and gate-level runs in both grades, check-commit-window)
   * - C2
     - A commit that completes at the first or second ``apb_clk`` edge after CTRL.commit falls is
       accepted, and its request waits for the core's acknowledge of the set taken before. An
       enable set by the same write, after a clean stop, crosses at once, and a frame can start
       at the set taken before.
     - Medium
     - The enable crosses from its own register, which follows CTRL.enable but, while an
       accepted commit is pending, rises only once the commit's request is up (a cycle after it,
       C4).
     - ``make check-commit-window`` (commits at the first to fourth edge after CTRL.commit falls);
       ``make check-commit-window-bad`` fails on the RTL with the enable crossing from CTRL.enable
     - closed, record_3.0.1 (check-commit-window and check-commit-window-bad)
   * - C3
     - The interface specification gave the Commit crossing as 1 to 2 core cycles from any
       commit, where a commit in the window of C2 is requested up to two ``apb_clk`` cycles later.
     - Low
     - The interface specification states the window and from which edge the Commit row then
       counts ("Crossing times", "A commit during a frame").
     - Documents only
     - closed, documents
   * - C4
     - With the first mend, the enable and the request of a commit written with it rose at one
       ``apb_clk`` edge and crossed through separate synchronizers. In silicon either can be taken
       a core edge late, and the enable can then still reach the input one edge ahead of the
       offer. A copy of the bench with the request delayed by 0.6 ns into its synchronizer failed
       22 cases.
     - Medium
     - While an accepted commit is pending, the enable rises one ``apb_clk`` cycle after the
       request. The interface specification gives the longer enable crossing for such a write.
     - ``make check-commit-window``, which wants the offer at least one core edge ahead of the
       enable, or rising with the core's up flag that gates both; ``make check-commit-window-bad``
       fails on the first mend (``same_edge``)
     - closed, record_3.0.1 (check-commit-window and check-commit-window-bad)
