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
the same inputs, proved unbounded by ``abc pdr``. A miter fixes what the
surroundings guarantee as assumptions, and compares two outputs only in the
cycles in which their consumer reads them, because both mutants change
those outputs in the other cycles. Each assumption and each read condition
is then proved on the real unit that provides it, so that the six proofs
together cover the mutated unit in its surroundings.

Mutant 93 reads bank 2 in every cycle. The macro is modelled without
contents. Its stored word is free in every cycle, and the two copies' words
are tied together when both read the same row. The miter asserts that both
copies write alike, so the tie stands for any memory contents that are equal
in both. The miter assumes that the loader writes only in its own slots,
which ``loader_slots`` proves of ``pec_asm_loader`` with the reference's
round counter, with a latch model of the ``ICGx1_ASAP7_75t_R`` clock gate.
``compare_reads`` gives two copies of each compare lane the same data in the
cycle after a read and any data otherwise, and proves that their outputs do
not differ.

Mutant 105 loads ``lost_seq`` in every cycle without a give-up. Its miter
assumes that the release unit is busy in the cycle after a start or a
give-up, which ``release_busy`` proves of ``pec_trk_release``.
``counters_lost`` gives two copies of ``pec_reg_counters`` the same number
with each loss and any number otherwise, and proves that the field of the
number given up does not differ. A cone check in the same run shows that
``stat_lost_seq`` reaches no other output bit.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 10 16

   * - Proof
     - Start and assumption
     - Outputs compared
     - Engine
     - Result, time
   * - ``mutant_93``
     - Both copies in one state. The loader writes only in slots 2 and 3 of
       each bank's round (``LINKS`` = 2).
     - ``slot`` always, and a lane's ``read_data`` in the cycle after its
       ``read_valid``
     - abc pdr
     - proved, 14.8 s
   * - ``loader_slots``
     - Reset at the first edge
     - the loader's slot rule, and the reference's own assertion
     - abc pdr
     - proved, 0.04 s
   * - ``compare_reads``
     - Reset at the first edge, both copies in one state
     - ``read_valid``, ``read_row`` and ``byte_errors`` of both lanes
     - abc pdr
     - proved, 16.5 s
   * - ``mutant_105``
     - Reset at the first edge, any state of either copy.
       ``release_idle`` is low in the cycle after ``release_start`` or
       ``give_up``.
     - every output always, but ``release_slot`` with ``release_start`` and
       ``lost_seq`` with ``lost_valid``
     - abc pdr
     - proved, 19.3 s
   * - ``release_busy``
     - none
     - ``idle`` after ``start`` or ``give_up``
     - abc pdr
     - proved, 0.02 s
   * - ``counters_lost``
     - Reset for the first three edges, any state of either copy
     - the number given up in ``LAST_CW`` of both links
     - abc pdr
     - proved, 0.30 s
   * - mutant 11
     - not equivalent
     - tracker unit test ``slot_reuse``
     - Verilator
     - killed, 45 s

Each proof was checked once against a broken copy of itself. Compared in
every cycle, the outputs of the mutant 93 and 105 miters differ at step 1.
Without its assumption the mutant 105 miter fails at step 4, and without
their ties ``compare_reads`` and ``counters_lost`` fail at step 9.
``loader_slots`` fails at step 9 when slot 2 or slot 3 alone is forbidden, so
both are reached. No proof covers a sum of 64 bits.

``make mutant-proofs`` runs the six proofs and the mutant 11 test, and
fails unless every proof ends in its engine's PASS. It runs in CI and took
105 s:

.. code-block:: text

   == mutant_93: passed in 16 s
   == loader_slots: passed in 1 s
   == compare_reads: passed in 18 s
   == mutant_105: passed in 20 s
   == release_busy: passed in 1 s
   == counters_lost: passed in 2 s
     original: slot_reuse: BENCH PASS
     mutant:   slot_reuse: BENCH FAIL
   == mutant_11: passed in 45 s
   7 passed, 0 failed

The fault ``tests/faults/mutant_not_equivalent.patch`` turns the mutant 93
patch into one that drops every write to bank 2. ``make faults`` caught it
with the other eleven:

.. code-block:: text

   == mutant_not_equivalent.patch: expecting 'FAILED: mutant_93: sby exit' from make mutant-proofs
   caught: mutant_not_equivalent.patch
   12 faults caught, 0 missed

What is not covered
-------------------

- The sign-off mutant check runs only the top testbench, so it still lists
  mutant 11 as a survivor. The test that kills it is in the tracker unit
  bench.
- ``compare_reads`` runs the lane on the reference's clock. In the block the
  lane runs on its own gated clock, and its capture uses the data of the
  cycle after its read only while that clock runs from the read to the
  capture. The original design needs this as much as the mutant, and no
  proof here covers it.
- The proofs are for ``LINKS`` = 2.
