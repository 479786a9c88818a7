Surviving mutants against the frozen RTL
========================================

Sign-off's mutant check catches 28 of its 30 drawn mutants and 19 of its 20 control mutants, and
its own proof leaves the other three undecided after about a minute. The testbench document
argues (under Limits) that none of them can change an output. This run tries to prove that from
reset, first with the equivalence tool and then with open tools. The RTL is the frozen one.

We ran the check alone to read the mutations (``signoff run signoff/fbc.toml --only mutants -j 4``,
4 minutes 47 seconds, out of tree). It needs the sources, the register-file models and the
synthesized netlist, and it drew the same mutants as the final run::

  PASS  mutants      2 of 2 items passed, 286 s
        note: survivor 1 (all): rtl/fbc_packer.sv:185: u_packer.block_sum_plus_16[5] stuck at 0 in 'if (descriptor_take) begin', in the logic of u_packer.block_sum_plus_16 (Yosys's $mux, pin A, bit 5 of 6)
        note: survivor 17 (all): rtl/fbc.sv:397: u_collector.collector_busy stuck at 0 in '~collector_busy', in the logic of u_apb_regs.core_idle
        note: survivor 109 (control): rtl/fbc_packer.sv:185: u_mode_select.descriptor_take stuck at 1 as the condition of 'if (descriptor_take) begin', in the logic of u_packer.block_sum_plus_16

Pin A of that multiplexer is the register's hold path, and the condition of survivor 109 is the
enable of ``block_sum_plus_16`` alone. Each mutation is written as a patch on the frozen RTL
(``tools/mutants/``), which the targets apply to a copy, never to ``rtl/``.

Equivalence tool
----------------

``make mutant-equivalence`` synthesizes each mutated copy as the block is synthesized and compares
the netlist with the frozen RTL from a reset of both domains (both resets low for one
``core_clk`` tick and then one ``apb_clk`` tick), with both clocks listed, ``scan_en`` held at 0
and the control rule off. Registers are free, since the mutated register holds other values than
its partner, and registers without a reset power up alike on both sides. Every mutant ended
without an answer (exit 2), because the tool found no relation between the registers of the two
designs within its 1,800 s budget. Its log lines are in the tools' folder.

Two earlier tries ended the same way: the first survivor on the block with unset registers at
the tool's default (1,347 s), and the packer alone with 300 s.

Open-tool proof
---------------

``make mutant-proofs`` stands in for that step. Yosys reads the frozen RTL and the mutated copy
as sign-off does (the files of ``design.json``, with the behavioural clock gate and reset
synchronizer), cuts out every instance of the top but the few that the mutation reaches, and
builds a miter of the two. A cut instance's inputs become compared outputs and its outputs free
inputs shared by both sides, so a pass holds whatever the rest of the block does. The packer
mutants keep ``u_packer`` and the core reset synchronizer, and the idle mutant keeps ``u_input``,
``u_collector`` and both core reset synchronizers, with STATUS.idle compared where it enters the
register block. Every register starts at zero on both sides, as in sign-off's own proof, and with
the synchronizer stages at zero the core reset holds for the first two edges in the functional
mode. ABC's ``dprove`` then decides the miter (bounded search, register correspondence by
induction, and interpolation or PDR on what is left).

SBY with ABC's PDR engine was tried first on the hold-path miter and gave no answer in 30 minutes::

  SBY 11:23:03 [hold] engine_0: Timing out on output 0 in frame 10 (retrying in next anytime pass).
  SBY 11:25:42 [hold] engine_0: terminating process

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 24 14

   * - Mutant
     - Equivalence tool
     - Open-tool proof
     - How the proof closed
     - Proof time
   * - ``block_sum_plus_16[5]`` cleared on its hold path (``block_sum_hold``)
     - no answer, 1,284 s
     - proved equal
     - induction at depth 4 left no register
     - 38 s
   * - ``block_sum_plus_16`` loaded in every cycle (``block_sum_enable``)
     - no answer, 1,274 s
     - proved equal
     - induction at depth 4 left 1,265 registers, PDR closed it (620 clauses)
     - 144 s
   * - ``collector_busy`` stuck at 0 in STATUS.idle (``idle_busy``)
     - no answer, 1,321 s
     - proved equal
     - induction left 42 registers, interpolation closed it
     - 127 s

Lines from ``dprove.log``::

  block_sum_hold    K-step (K= 4,I= 12):  Latches =     0. Nodes =      0. Time =    16.55 sec
                    Networks are equivalent.  Time =    37.74 sec
  block_sum_enable  Invariant F[11] : 620 clauses with 0 flops (out of 1265) (cex = 0, ave = 10.63)
                    Networks are equivalent.  Time =   143.81 sec
  idle_busy         Property proved using interpolation.  Time =    21.08 sec
                    Networks are equivalent.  Time =   126.53 sec

The whole target took 7 minutes for the three, on one thread, beside the failing run below. The
equivalence tool's target took 67 minutes at four threads, most of it in its three searches.

The proof was seen to fail on two mutants that do change an output. With bit 5 cleared on the
load path instead, a delta block's first sub-block places its fourth pixel wrong once the width
sum reaches 16, and with ``collector_busy`` stuck at 1 STATUS.idle never reads 1
(``make mutant-proofs MUTANTS="block_sum_load idle_busy_set"``)::

  Output 0 of miter ".../block_sum_load/proof/miter" was asserted in frame 7. Time =     0.12 sec
  mutant block_sum_load: FAIL, not proved equal
  Output 0 of miter ".../idle_busy_set/proof/miter" was asserted in frame 0. Time =     0.02 sec
  mutant idle_busy_set: FAIL, not proved equal
  mutant-proof: FAIL for block_sum_load idle_busy_set

So all three survivors are proved equal from reset, and no bench can kill them. None is
disproved, so no new bench run follows. Sign-off still counts them as survivors, since its own
proof is shorter, and its mutant check passes either way.

What was not checked
--------------------

- The open-tool proof compares RTL with RTL. No netlist of a mutant was proved equal to the
  frozen RTL, since the equivalence tool gave no answer.
- Registers without a reset start at zero on both sides. Other power-up values, alike on both
  sides, are not covered, though the reasons in the testbench document do not rest on them.
- The kept part runs on ``core_clk`` alone, and the reset synchronizers' asynchronous assertion
  is taken at the clock edge. ``test_mode`` is a free input.
- The proofs were run at the frozen size of 24 palette entries only.

ECO 1: the clear bits of a core-side access
===========================================

Sign-off's mutant check on the ECO 1 configuration passes its bars, but it drew one survivor that
the release 1.2 run did not::

  survivor 10 (all): build/eco1/rtl/fbc_apb_regs.sv:249: '~access_request' stuck at 1 in
  'core_access & ~access_request', in the logic of u_apb_regs.access_clear

The ECO did not change this logic. ``access_clear`` holds the two clear bits of a write to ERROR
while the request crosses to the core. With the request term stuck, the register loads
``apb_pwdata[1:0]`` again at every ``apb_clk`` edge of the access phase until the acknowledge comes
back, not only at the first one. We looked for a legal access that shows this and found none. The
request is up only between the first edge of an access phase and either the acknowledge, after
which ``access_done`` blocks any load until the access ends, or the edge at which the core is seen
in reset, which drops the request and refuses the access at once. Every extra load therefore
falls inside the access that raised the request and takes the same write data, because APB3 holds
``apb_pwdata`` until ``apb_pready`` ends the access. A core reset in mid-access, a refused access,
back-to-back accesses and an APB reset (which clears both copies alike) all keep to that.

Proof under the APB hold rule
-----------------------------

``make mutant-proofs-eco1`` proves this from reset with the open-tool miter. The reference is
``rtl/`` with the ECO's RTL patch, made afresh in ``build/mutants-eco1``. The kept part is
``u_apb_regs`` with the APB and core reset synchronizers, so both clocks are free inputs and the
two domains step in any order. The proof holds under one rule on the APB inputs, which is the
protocol's own:

  At every ``apb_clk`` edge that follows an edge at which ``apb_psel`` was high and the access had
  not completed (``apb_penable`` and ``apb_pready`` not both high), ``apb_psel``, ``apb_paddr``,
  ``apb_pwrite`` and ``apb_pwdata`` hold the values of that earlier edge.

Nothing is assumed of ``apb_penable``, the resets, ``test_mode`` or the cut instances' outputs.
Because sign-off names the register but the stuck term is shared by the whole load condition, we
proved both readings: ``access_clear`` alone, and ``access_select``, ``access_write`` and
``access_clear`` together (``access_load``).

.. list-table::
   :header-rows: 1
   :widths: 32 14 30 12 12

   * - Mutant
     - APB hold rule
     - Result
     - ``dprove``
     - Target
   * - ``access_clear``, survivor 10 as drawn
     - kept
     - proved equal, PDR closed the 211 registers left by induction
     - 10 s
     - 17 s
   * - ``access_load``, the whole load condition
     - kept
     - proved equal, PDR closed the 465 registers left by induction
     - 18 s
     - 27 s
   * - ``access_clear``
     - dropped
     - not equal, asserted in frame 21
     - 3 s
     - 10 s
   * - ``access_clear_zero``, clear bits loaded as 0
     - kept
     - not equal, asserted in frame 19
     - 1 s
     - 7 s

Lines from ``dprove.log``::

  access_clear       K-step (K= 4,I= 32):  Latches =   211. Nodes =    896. Time =     0.19 sec
                     Invariant F[21] : 146 clauses with 0 flops (out of 211) (cex = 0, ave = 71.88)
                     Networks are equivalent.  Time =    10.32 sec
  access_load        Invariant F[20] : 252 clauses with 0 flops (out of 465) (cex = 0, ave = 60.97)
                     Networks are equivalent.  Time =    17.98 sec

The whole target took 40 seconds on one thread.

Without the rule (``make mutant-proof-eco1 MUTANT=access_clear MUTANT_RULE=``) the proof fails::

  Output 0 of miter ".../access_clear/proof/miter" was asserted in frame 21.
  mutant access_clear: FAIL, not proved equal

A frame of the model is one step in which either clock may rise, so 21 frames are about 11
``apb_clk`` edges. In the counterexample a write to ERROR (0x008) has ``apb_pwdata`` at 1 in its
setup phase, at 0 at the first edge of its access phase and at 1 again at the next edge, while
``apb_psel``, ``apb_paddr`` and ``apb_pwrite`` hold. The mutant takes the new bit 0 while the
request is up, and the difference reaches the ports in frame 21. The rule forbids exactly that
change of ``apb_pwdata`` in mid-access, so the rule is what carries the proof. The control mutant
``access_clear_zero`` fails under the rule, so the rule does not hide a clear that a legal write
makes.

So survivor 10 is proved equal to the patched RTL from reset for every APB master that keeps the
protocol, and no bench test follows. Sign-off still counts it as a survivor.

What was not checked
--------------------

- ``test_mode`` and both resets are free and toggle in the counterexample. The trace was read at
  the sampled ``apb_clk`` edges only, and no bench run repeats it.
- The synchronizers are modelled as two plain flip-flops, with no metastable settling, and the
  reset synchronizers' assertion acts in the step in which the reset falls.
- Registers start at zero on both sides, as in the earlier proofs.
- The equivalence tool was not run on this mutant, and no netlist was compared.

Release 2.0
-----------

Sign-off's draw on the gated RTL (gating_record) leaves two survivors, 28 of 30 and every control
mutant killed. Survivor 17 is ``idle_busy`` as before. Survivor 11 is ``access_clear``, release
1.3's survivor 10 at its new line. The packer's two survivors of releases 1.x are gone, because
the block constants they sat in are now on a gated clock and have no enable left to mutate. Both
patches were brought to the gated RTL's context and the proofs run again at commit c8e8b8d::

  mutant idle_busy: proved equal                                   (42.1 s)
  mutant access_clear: proved equal under apb_hold.sv              (14.7 s)
  mutant access_load: proved equal under apb_hold.sv               (49.7 s)
  mutant access_clear_zero: FAIL, not proved equal under apb_hold.sv
  mutant idle_busy_set: FAIL, not proved equal

The two control mutants fail as they must. No mutant of the draw touched a clock gate. The
register files' gate assertion, which the draw cannot reach in a locked bench, is seen to fail on
a gate forced open by ``make check-gate-assertion``.
