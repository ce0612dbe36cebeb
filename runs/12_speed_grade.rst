Speed grade 1.0 GHz
===================

Release 2.0 is release 1.2's function placed and routed anew at a core clock
of 1.000 ns, in release 1.2's slot (specification, "Speed grade 1.0 GHz").
This record gives the flow changes and their effect on the earlier releases,
the grade's one implementation run, its sign-off record and its release run.
The grade was built through make (``make 1g-route``, ``make 1g-views``) with
the flow of commit 7920e7b, whose grade inputs are those of every later
commit of this record. Stages ran at 4 threads and detailed routing at 8,
beside the release run of the three earlier levels, and at a lower priority
than that run.

Flow changes and the earlier releases
-------------------------------------

The grade's tree holds release 1.2's patched sources and a clock patch
(``grade/1g/clock.patch``: ``core_clk_period`` 1000 in the functional
constraints and a 1.0 ns clock in the design description). Its flow folder
links the checkout's scripts, and its ``settings.tcl`` is generated from the
checkout's settings followed by ``grade/1g/settings.tcl``. Two shared scripts
changed, and each new step runs only where the grade's settings name it:

- ``flow/floorplan.tcl`` takes the outline height from ``outline_height``
  when it is set, instead of solving for it.
- ``flow/place.tcl`` places the pins from ``slot_file`` instead of
  ``place_pins`` when it is set, and inserts the spare cells after timing
  driven placement when ``spare_grid`` is set.

Both stages of release 1.0 were run again with the changed scripts, from the
released synthesis netlist and power grid database, in a scratch folder. The
DEF of the floorplan (written from ``floorplan.odb``) and ``placed.def``
are byte-identical to the released ones, and so are the placement summary
and the scan chain list:

.. code-block:: text

   cmp new_floorplan.def old_floorplan.def        FLOORPLAN_DEF_IDENTICAL
   cmp place/placed.def  (release 1.0)            PLACED_DEF_IDENTICAL
   cmp place/scan_chains.tsv  (release 1.0)       CHAINS_SAME

No other stage script of releases 1.0 to 1.2 changed, and the ECO levels'
own scripts are untouched. Two checks, which are no stage's input, changed
as well: the constraint check skips the spare flops' tied clock pins, and the
views check lets an output that drives no net go without parasitics (below). The sign-off modes of the three releases moved
from the shared configuration into a file of their own, so that the grade
can give its own functional constraints. Their configurations are otherwise
unchanged. The release run of the three levels ran on commit b0fea05,
before these changes, in a clone of its own.

The slot
--------

``grade/slot.tsv`` is taken from release 1.2's routed database by ``make
slot``. It holds the die and core, the 589 signal pins and the two supply
pins, the keep-out's placement blockage and its obstructions on M1 to M5,
and the 114 landing points of the chip grid. ``make check-slot`` compares a
layout or DEF with it, or with another layout, and fails on any difference.
Releases 1.0, 1.1 and 1.2 all match the slot, and the fault test
``slot_moved_pin`` (``ref_tvalid`` moved one M5 track) is caught:

.. code-block:: text

   ref_tvalid: layout INPUT {M5 191760 0 191784 84}, reference INPUT {M5 191712 0 191736 84}
   FAIL: signal pins by name, direction, layer and box

The implementation run
----------------------

Synthesis at 1000 ps gives the same netlist as release 1.2's own synthesis
(``cmp`` of the two netlists), 79,341 cells and 10,947.3 um2, because the
mapping script optimizes for delay whatever the target. The outline height
from the slot gives release 1.2's die, 260.442 by 200.340 um, and the
floorplan reports a starting utilization of 53.16%, against 51.88% in
release 1.0. The macro placement and the pins are release 1.2's.

.. code-block:: text

   slot: 589 signal pins placed and fixed from grade/slot.tsv, 2 supply pins left to the grid
   spares: 62 groups of 12 cells in 4 rows, 1.242 by 1.080 um each, on a 8x8 grid
   spares: 744 cells, 77.7 um2, 0.25% of the row area
   spares: no free spot in grid cells 6_7 7_7
   scan: swapped 13508 flops
   cts: 63 clock gates, 477 copies added
   cts: ss core_clk latency, link other: mean 334.2 ps, 306.0 to 369.3 ps over 7827 registers
   cts: before repair, ss setup -850.7 ps, hold -62.2 ps
   cts: after repair, ss setup 11.8 ps, hold 30.4 ps
   cts: after repair, ff setup 193.2 ps, hold 16.0 ps
   route: at global route, ss setup 23.7 ps, hold 43.6 ps
   route: at global route, ff setup 203.7 ps, hold 25.0 ps
   route: 0 routing violations, 0 antenna violations
   route: extracted, ss setup 33.6 ps, hold 40.3 ps
   route: extracted, ff setup 203.9 ps, hold 15.8 ps

After the tree and slew repair the worst setup path was the one that the
plan expected, ``ref_tvalid`` to the beat gate ``u_icg_9`` ENA at -57.9 ps.
Setup repair at 1.000 ns met it by resizing four cells (three to SLVT) and
swapping one gate's pins, and it read +11.8 ps after the tree. The global
route had no overflow (M2 32.1%, M3 26.2% of capacity) and +23.7 ps at SS,
so detailed routing was started with the stage's own repair. The route ended
with no violation, +33.6 ps at SS on ``evt_tdata[61]`` and +15.8 ps of hold
at FF, so the planned loader placement and useful skew were not needed, and
no ECO stage was run after routing. The first attempt at detailed routing
was stopped by the kernel's out-of-memory killer at the second pass, while
the release run's ECO route took 18 GB beside it. It was started again from
the clock tree database with a lower priority and gave the same global route
figures.

The budget script on the grade's routed database (flow extraction) reads the
stream paths with margin:

.. list-table:: Setup at SS and 1.000 ns, ``scripts/timing_budget.tcl``
   :header-rows: 1

   * - Group
     - Release 1.2 at 1.000 ns
     - Grade, routed
   * - ``ref_gates``
     - -0.5 ps
     - +39.5 ps
   * - ``ref_inputs``
     - +4.3 ps
     - +53.2 ps
   * - ``evt_inputs``
     - +17.8 ps
     - +57.1 ps
   * - ``evt_outputs``
     - +26.1 ps
     - +35.2 ps
   * - ``reset_fanout``
     - +31.5 ps
     - +132.2 ps
   * - ``core_other``
     - +121.7 ps
     - +89.9 ps

On the beat gate path the data path went from 8 cells and 294.7 ps to 6
cells and 244.3 ps (212.9 ps in cells, 31.4 ps in wires) over 140 um, while
the gate's clock stands 84.4 ps ahead of the budget's reference register and
its setup takes 69.9 ps.

.. image:: images/speed_grade_layout.png
   :alt: Routed layout of the 1.0 GHz grade, with release 1.2's macro placement

.. image:: images/speed_grade_congestion.png
   :alt: Global routing congestion of the 1.0 GHz grade

Sign-off record
---------------

The record was written in a run of its own on the working build (``make
signoff-1g SIGNOFF_FLAGS=--record``, commit b8ebdff, at a lower priority
than the release run beside it), and its figures are in
``runs/signoff.csv``. In the first run every check passed but one:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        15 of 15 items passed
   FAIL  rtl          4 of 6 items passed
         fail outputs: 2 of 233 outputs differ from the RTL: phy_ul_tx_data[23], phy_ul_tx_data[55]
         fail registers: 920 of 13814 registers' next states differ from the RTL: u_link[0].u_decoder.u_ribm.theta[24], ...
         note: 86 registers of the RTL have no partner: u_link[0].u_decoder.syndromes_valid, ...
         note: 2 registers of the final netlist have no partner: u_link[0].u_decoder.u_ribm.theta[24][0], u_link[1].u_decoder.u_ribm.theta[24][0]
   SIGNOFF FAIL pickering_pec_1g (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two outputs are driven by the register of bit 21, which synthesis merged
with bit 23 (the uplink tag is 0b101), in the grade's netlist as in release
1.0's. Release 1.0's netlist lacks the same register names
(``theta[24][1]`` to ``[6]``, ``syndromes_valid``), and there the comparison
pairs every register and passes. ``equiv``, which compares the layout's
netlist with the grade's synthesized one, passed, and so did the gate
simulation of every bench run on the layout.

The layout differs from the earlier ones in its 62 spare flip-flops, whose D
and clock are tied low and whose output has no load, so they were suspected
first. A diagnostic run of the check alone (``signoff run --only rtl``, at a
normal priority) on the routed database with those flops removed, from a
scratch configuration that differed only in ``files.odb``, passed 7 of 7.
The same check alone on the grade's own configuration and database then
passed too, with every register paired:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 387 s
         note: not a full proof: 38 of 43897 compare points rest on 20000 random cycles

So the spares are not the cause. The failing run differed only in its load:
it ran at a lower priority beside the release run's ECO route and sign-off
runs, with the machine's load near 24 on 15 cores. Why the comparison then left registers
unpaired and reported their cones as different was not found.

The record run was then run again on the same build and commit, still at a
lower priority beside the release run's last sign-off, and passed every
check. Its figures equal the first run's, so ``runs/signoff.csv`` did not
change:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2498 s
   SIGNOFF PASS pickering_pec_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts on the grade's layout:

.. code-block:: text

   PASS: scan_shift: every chain shifts its pattern out after exactly its length, with its parity
   PASS: reset_x: no control output is unknown after both resets of the minimum length
   PASS: slvt_share: 12.49% of the cells are SLVT, within the limit of 28%
   PASS: utilization: 53.16% at the start, 58.38% final
   PASS: model_timing: the models of SS, TT, FF have every port figure of the flat timing, ...
   PASS: build/pickering_pec_1g/tree/build/pickering_pec/route/final.odb fits the slot of grade/slot.tsv
   FAIL: count_placement: u_regs.u_counters.u_link[0].u_channels.count[4][29]$_SDFFCE_PN0P_ lies 123.1 um from its link's reorder macros, over 50.0

The views check first failed on the spare cells' open outputs, which have no
net and so no parasitics. It now lets an output that drives no net go
without parasitics, and it still fails on a SPEF from which one connected
driver's net was removed (``u_forney.high[3][2]`` QN). On the grade's views
it then passed.

The count registers of the late change were placed by the ECO's own
placement beside their reorder macros in releases 1.1 and 1.2. The grade's
global placement put them where their logic pulls them, up to 123.1 um from
the macros, so the grade misses that target of the specification. A fix
needs a placement region for the count registers and a new placement, which
was not run in this session.

.. list-table:: Release 2.0 beside release 1.2, sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Period
     - 1066.6 ps
     - 1000 ps
   * - Setup at SS
     - +66.1 ps
     - +33.2 ps
   * - Hold at SS and FF
     - +19.7 and +9.5 ps
     - +40.3 and +15.8 ps
   * - Port skew at SS
     - 26.6 ps
     - 36.2 ps
   * - Core clock skew at SS, TT and FF (``make signoff-clocks``)
     - 89.9, 64.3 and 52.7 ps
     - 72.1, 53.2 and 43.9 ps
   * - Clock pin slew at TT
     - 48.3 ps
     - 46.6 ps
   * - Cells (sign-off ``synth_cells``)
     - 79,692
     - 79,321, and 91,945 placed with spares, taps and repair
   * - Spare cells
     - none
     - 744 (62 groups)
   * - Utilization, start and final
     - 51.88% and 58.15%
     - 53.16% and 58.38%
   * - Wire length
     - 613,458 um
     - 504,426 um
   * - Cell area
     - 13,380.7 um2
     - 13,492.9 um2
   * - SLVT share
     - 13.86%
     - 12.49%
   * - IR drop
     - 2.27%
     - 2.41%
   * - Power (``power_mw``)
     - 127.9 mW
     - 135.6 mW

Release run
-----------

The release run of the grade alone, ``make signoff-1g
SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build folder, was
started twice beside the release run of the three earlier levels. The
kernel's out-of-memory killer stopped it both times, once in its detailed
route and once in synthesis, while that run's ECO routes and sign-off runs
held the memory. A run from an empty folder would take an estimated hour
and three quarters on an idle machine, from this record's stage and sign-off
times, which did not fit in the session after the record run, so the grade
is not released. Its count registers also miss their placement target
(above), which a release must meet.
