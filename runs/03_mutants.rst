Mutants of the first complete bench
===================================

``signoff run signoff/pickering_pec.toml --only mutants`` draws 30 mutants
over all modules and 20 in control logic. The bars (26 of 30 and 14 of 20)
were met on the first complete bench, with five survivors. Each survivor was
read against the RTL, and a better test was written where one can show it.

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - Mutant
     - Change
     - Outcome
   * - 94
     - ``u_regs.u_counters.u_link[0].latency_valid`` stuck at 1
     - Caught now. After a CLEAR the largest latency took the last
       codeword's latency again at once. The bench now takes a second
       snapshot after each clearing snapshot while the links are paused, and
       checks that ``LATENCY`` and ``LAST_CW`` read 0 when no codeword was
       decoded since the clear.
   * - 106 (first draw: 107)
     - ``give_up`` inverted as the condition that loads
       ``u_table.lost_seq``
     - Proved equivalent where ``lost_valid`` reads it, under an assumption
       that ``pec_trk_release`` is also proved to meet. Numbered 105 in a
       later draw. See the record Proofs of the surviving mutants.
   * - 11
     - ``release_done`` inverted in the free-list update of the reorder
       buffer
     - Not equivalent. The mutation is in the term of slot 14 only, which
       no bench run used. Killed by the tracker unit test ``slot_reuse``,
       which the top testbench does not run, so the sign-off check still
       lists it. See the record Proofs of the surviving mutants.
   * - 93
     - ``ce`` of reference bank 2 stuck at 1
     - Proved equivalent in the cycles in which a lane reads its data, with
       the loader writing only in its own slots. See the record Proofs of
       the surviving mutants.
   * - LAST_CW clear (first draw)
     - CLEAR not applied to the last number given up
     - Caught by a bench check of ``LAST_CW[23:16]`` after a clear, added
       before the second draw.

Figures of the second draw, from the run's notes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 285 s
   note: survivor 11 (all): rtl/pec_trk_table.sv:128: ... release_done inverted
   note: survivor 93 (control): rtl/pec_asm_reference.sv:50: ... ce stuck at 1
   note: survivor 106 (control): rtl/pec_trk_table.sv:150: ... give_up inverted

The three survivors were checked later by proofs and a unit test, which
found mutant 11 not equivalent (record Proofs of the surviving mutants).
