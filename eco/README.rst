ECO 1: coding restriction
=========================

This folder holds ECO 1, which adds the CODING register of release 1.3 to release 1.2's routed
database. Release 1.2's RTL, bench, constraints and flow scripts are left as they are, so make
still rebuilds that database from them, and the ECO works on a copy of it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``rtl.patch``
     - The RTL change: CODING's shadow and committed flops in ``fbc_apb_regs``, one pair per
       generation and the barred choice in ``fbc_mode_select``, and the wiring in ``fbc``
   * - ``tb.patch``
     - The bench's coding cases, added to seven of its twelve runs
   * - ``eco1.mk``
     - make rules: the patched copy, its synthesis, the cones, the ECO run and its own checks
   * - ``compare_stubs.py``
     - Stub flops in a copy of the release's netlist for the registers that only the patched
       synthesis has, so that the compare run pairs registers one to one
   * - ``cones.py``
     - Fan-in cones of the compare points in the patched synthesis, as data for the ECO script
   * - ``eco1.tcl``
     - The ECO on the routed database
   * - ``frozen_toml.py``
     - The ``[frozen]`` table and goals of ``signoff/fbc_eco1.toml``, from the ECO run's lists
   * - ``copy_design.py``
     - The design description of the patched copy
   * - ``eco_picture.py``
     - Picture of the ECO's added and removed cells (runs/eco1)

``make eco1`` builds release 1.2's database if needed, then the patched copy in ``build/eco1``,
its synthesis, the compare points, the cones and the ECO's database in
``build/flow/results/asap7/fbc/eco1``. ``make checks-eco1`` runs the own checks on it, and ``make
signoff`` judges both databases. How the ECO is made, and the runs that led to it, are in
runs/eco1.

Bench cases of the patched copy
-------------------------------

The bench is locked, so its coding cases live in ``tb.patch``. They come from the vector sets
``tests/cases/coding_*``, which the reference model writes, and each starts after its run's
release work, from a core reset with its first set committed during the reset.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Run
     - Case
     - What it checks
   * - ``palette``, ``stalls``
     - ``coding_values``
     - Five frames of the same 20 blocks under CODING 0, 1, 2, 3 and 0, where palette, delta and
       raw each win unrestricted; read-back after the case. ``stalls`` adds 60% stalls.
   * - ``commit``
     - ``coding_commits``
     - Eight frames under 2, 1, 1, 3, 0, 2, 2, 0, each commit landing while the frame before
       runs; frames without a commit copy the value before; a second commit while one is pending
       is ignored while CODING reads back the new shadow value.
   * - ``commit``
     - ``coding_race``
     - 16 pairs of frames with bases and CODING committed from 10 cycles before to 10 after the
       frame start, at two ``apb_clk`` phases. Each frame takes the whole new set or the whole
       old one, as CTRL.commit shows.
   * - ``core_reset``
     - ``coding_reset``
     - CODING 2 committed and 1 written without a commit, then a core reset alone in frame 1
       with bursts in flight and a beat offered in the first cycle after it. The case replays under
       2, and CODING reads 1 in the first APB cycle after the reset.
   * - ``apb_reset``
     - ``coding_reset``, ``small``
     - An APB reset alone in frame 0, with a CODING read in the first cycle after it (0). The rest
       of the frames keep 2 at the kept bases, and a core reset with no commit since gives
       ``small`` at zero bases under 0.
   * - ``apb_reset``
     - ``coding_pending``
     - Six APB resets alone, each with bases and CODING committed and pending, while the next
       frame's first beat is taken at offsets from before the fall of ``apb_rst_n`` to past the
       third ``core_clk`` edge after the reset's first ``apb_clk`` edge. That frame and the one
       after it, which has no commit, follow the whole new set or the whole old one; a frame that
       starts before the reset must take the new set, and one that starts at that third edge or
       later the old. CTRL and CODING read 0 in the first access after the reset, and a commit
       made after it is taken at the next frame start.
   * - ``apb``
     - register checks, ``coding_flight``
     - CODING's reset value, bits [1:0] only, unmapped writes and reads in core reset; six frames
       under 0, 1, 0, 2, 3, 0 with ``wready`` held low at each frame end, so that two frames with
       different values are in flight for 100 to 230 cycles.
   * - ``workload``
     - ``coding_throughput``
     - 84 palette-codable blocks of 15 delta beats, timed at the metadata beats over blocks 16 to
       80, under ``palette_off`` (``FIGURE coding_palette_off_block_cycles``, at most 16) and
       under both bits (``FIGURE coding_raw_block_cycles``, at most 17).

The ``apb`` run's list of unmapped addresses held 0x034, which is now CODING; the patch puts
0x03C in its place. Run against release 1.2's RTL, every extended run fails at its first CODING
check, after its release work has passed.

Limits of these cases:

* The throughput figures cover 64 blocks after 16, not the 1,000 after 100 of the release's
  figures, to keep gate-level and mutant runs short. A loss of one cycle in ten blocks would show
  only as about 16.1.
* The commit race sweeps 2 phases and 8 offsets, against 5 and 16 for the bases.
* That two frames are in flight is seen at the ports (the next frame's first beat before the
  frame before's last write). When the earlier frame's last choice falls cannot be seen there.
* The core's copies returning to 0 at a core reset show only when no commit is offered, after an
  APB reset. The replay of ``small`` tells 0 from 2 and 3, not from 1.
* The workload run, whose activity gives power, ends with about 3,800 cycles of coding traffic,
  which moves the ECO's power a little against the release's.
* The coding vector sets bring the vectors to 6.08 MB at 24 entries and 6.26 MB at 48, against
  the generator's limit of 6 MiB (6.29 MB).
* The APB reset with a commit pending runs at one phase of ``apb_clk``. A frame start before the
  third ``core_clk`` edge after the reset's first ``apb_clk`` edge may take either set, so the
  edge at which the core stops seeing the offer is bounded there but not pinned.
* The APB reset also clears CTRL.enable, and the core takes no beat from the fourth
  ``core_clk`` edge after the reset's first ``apb_clk`` edge. The latest of the six frames is
  released during the reset, so its first beat is taken only once enable is set again, about 150
  core cycles later. No frame starts between those two points.
* The bench at 48 entries (``make check-entries``) is the release's; the patched bench was not
  run at 48 entries, though its vectors generate and pass their own checks at 32 and 48.
