Proofs of the surviving mutants
===============================

``signoff run signoff/pickering_pec.toml --only mutants --out
build/signoff/mutants`` passed both bars (29 of 30 and 18 of 20 caught) and
left the three survivors of the first record (Mutants of the first complete
bench). This draw numbers the third one 105; the first record called it
106. The command's own equivalence proof works on the whole flattened design
and gave no result within its time, so each mutation was written as a patch
of its unit in ``tests/mutants/`` and checked against the original unit at
the unit's ports.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 315 s
   note: survivor 11 (all): rtl/pec_trk_table.sv:128: u_link[0].u_tracker.u_table.release_done inverted in 'release_done & (release_done_slot == 5'(s))', in the logic of u_link[0].u_tracker.u_table.free
   note: survivor 93 (control): rtl/pec_asm_reference.sv:50: u_reassembler.u_reference.gen_bank[2].u_sram.ce stuck at 1
   note: survivor 105 (control): rtl/pec_trk_table.sv:150: u_link[0].u_tracker.u_release.give_up inverted as the condition of 'lost_seq <= next_seq;', in the logic of u_link[0].u_tracker.u_table.lost_seq

Mutant 11 is not equivalent
---------------------------

The mutated netlist inverts ``release_done`` in the free-list term of one
slot only, slot 14 (the term compares ``release_done_slot`` with 14). The
mutant then marks slot 14 free in every cycle in which the release unit's
slot register holds 14 and no release ends, which includes the cycles after
slot 14 has been taken again. Slot 14 is taken only when slots 0 to 13 are
all in use, which no bench run reached. The reasoning of the first record
holds for the slot being released, whose reads lead the writes of the next
codeword, but not for the codeword after that.

The new tracker unit test ``slot_reuse`` drops every copy of packet E, lets
E+1 to E+14 fill slots 0 to 13, and then injects the replay of E, which
takes slot 14 and is released at once. E+15 follows it into slot 14, and the
idle codeword after E+15 is written into slot 14 again, over E+15:

.. code-block:: text

   ERROR cycle 3250: packet 15 word 7 is ffffffff, expected a555073c
   ERROR cycle 3251: packet 15 word 8 is ffffffff, expected a555083c
   BENCH FAIL

The original passes the test, and the other tracker tests pass as before.

Mutants 93 and 105 are equivalent
---------------------------------

Each proof is an SBY miter of the original unit and the patched copy with
the same inputs, proved unbounded by ``abc pdr``. A proof fixes what the
surroundings guarantee as assumptions, and compares two outputs only in the
cycles in which their consumer reads them, because both mutants change
those outputs in the other cycles.

Mutant 93 reads bank 2 in every cycle. The macro is modelled without
contents. Its stored word is free in every cycle, and the two copies' words
are tied together when both read the same row. The miter asserts that both
copies write alike, so the tie stands for any memory contents that are equal
in both. The proof also proves the unit's own assertion that the loader
writes only in its own slots. Mutant 105 loads ``lost_seq`` in every cycle
without a give-up. Its miter assumes that the release unit is busy in the
cycle after a start or a give-up, and a third proof (``release_busy``) shows
that ``pec_trk_release`` does so.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 12 18

   * - Mutant
     - Assumption
     - Outputs compared
     - Engine
     - Result, time
   * - 93
     - Both copies start in one state. The loader writes only in slots 2 and
       3 of each bank's round (``LINKS`` = 2).
     - ``slot`` always, and a lane's ``read_data`` in the cycle after its
       ``read_valid``
     - abc pdr
     - proved, 12.8 s
   * - 105
     - Reset in the first cycle, any state of either copy. ``release_idle``
       is low in the cycle after ``release_start`` or ``give_up``.
     - every output always, but ``release_slot`` with ``release_start`` and
       ``lost_seq`` with ``lost_valid``
     - abc pdr
     - proved, 19.1 s
   * - 105, its assumption
     - none
     - ``idle`` of ``pec_trk_release`` after ``start`` or ``give_up``
     - abc pdr
     - proved, 0.02 s
   * - 11
     - not equivalent
     - tracker unit test ``slot_reuse``
     - Verilator
     - killed, 40 s

Each miter was checked once against a broken copy of itself. Compared in
every cycle, the mutant 93 and 105 outputs differ at step 1, and without its
assumption the mutant 105 miter fails at step 4. No proof uses a sum of 64
bits.

``make mutant-proofs`` runs the three proofs and the mutant 11 test, and
fails unless every proof ends in its engine's PASS. It runs in CI and took
75 s:

.. code-block:: text

   == mutant_93: passed in 14 s
   == mutant_105: passed in 21 s
   == release_busy: passed in 0 s
     original: slot_reuse: BENCH PASS
     mutant:   slot_reuse: BENCH FAIL
   == mutant_11: passed in 40 s
   4 passed, 0 failed

The fault ``tests/faults/mutant_not_equivalent.patch`` turns the mutant 93
patch into one that drops every write to bank 2, and ``make faults`` then
sees the script fail on it.

What is not covered
-------------------

- The sign-off mutant check runs only the top testbench, so it still lists
  mutant 11 as a survivor. The test that kills it is in the tracker unit
  bench.
- The loader's slot rule for mutant 93 is assumed, not proved, because
  ``pec_asm_loader`` runs on a gated clock. The top testbench checks it with
  the unit's own assertion.
- The consumers' read conditions were read from the RTL, not proved:
  ``pec_asm_compare`` takes ``read_data`` only through ``capture_mask``,
  and ``pec_reg_counters`` keeps the number given up only with the loss
  pulse. The first also needs the lane clock to run from a read to its
  capture.
- The proofs are for ``LINKS`` = 2.
