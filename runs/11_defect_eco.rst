Defect ECO
==========

Release 1.2 fixes the two known defects by a second ECO, on release 1.1's
routed database (specification, "Defect ECO"). This record gives the cause
of release 1.1's worst setup path, the ECO's runs, the fix of the timing
models, and the build changes that let a build folder serve a new clone. The
ECO ran with 8 threads, through make, with the flow of commit 059ab02 and release
1.1's routed database of runs record 10 as its base.

Worst setup path of release 1.1
-------------------------------

Release 1.1 signs off with +51.0 ps at SS on ``ref_tdata[124]`` to
``u_reassembler.u_loader.write_data[124]`` D. The path had +329.9 ps in the
frozen layout (flow extraction), so it did not get 24.7 ps worse than the
frozen worst path. It lost 280.8 ps, and another path was the worst before.
In the frozen layout the port buffer ``input4126`` drives the register over
one net of 145 um. The ECO stage routes every signal net anew, and its
global route took this net 190 um past the reference macros ``gen_bank[1]``
and ``gen_bank[2]``, where it read 330 ps of slew at D. Slew repair put five
buffers along that route, three of them hold cells (``HB1xp67``), and setup
repair sized two of these up. Legalization then moved the buffers out of the
2.1 um channel between the macros by up to 18.8 um, and the chain now runs
214 um in stages of 25 to 68 um:

.. code-block:: text

     1  4.9160  94.9247  56.2069  955.2819 ^ wire17065/Y (HB1xp67_ASAP7_75t_L)
     1 11.1834  93.0088  64.9457 1085.2554 ^ wire17063/Y (BUFx2_ASAP7_75t_R)
     1  8.2292  72.6438  71.5580 1166.6357 ^ wire17062/Y (BUFx2_ASAP7_75t_R)
                                             49.1117   slack (MET)

.. list-table::
   :header-rows: 1

   * - ``write_data[124]`` at SS, flow extraction
     - Frozen
     - Release 1.1
   * - Cells from port to D
     - 1
     - 6
   * - Wire
     - 145.4 um
     - 214.4 um
   * - Launch, the port budget's reference register plus 530 ps
     - 851.3 ps
     - 866.8 ps
   * - Data path, port to D
     - 90.1 ps
     - 372.4 ps
   * - Capture clock at the register
     - 274.7 ps
     - 283.7 ps
   * - Slack
     - +329.9 ps
     - +49.1 ps (sign-off +51.0 ps)

The ECO stage read 1.4 ps at global route because the estimate is
pessimistic on long, weakly driven stages. On the same placement a fresh
global route reads 5.4 ps against 49.4 ps extracted, and the frozen layout
shows the same kind of gap (52.6 against 75.7 ps). No repair runs after that
route, and the fix stage repairs setup only below 20 ps, so the chain stayed.
The other 127 bits of ``write_data`` keep 172 ps or more. The frozen worst
path (``ref_tvalid`` to the beat clock gates) lost 11.5 ps, most of it
because the port budget's reference register moved 15.5 ps later with the
mean clock arrival. Runs record 09's database no longer exists, so whether
that run buffered the same net was not checked, and its 42.5 ps was a global
route figure, not comparable with a sign-off figure.

In release 1.2 the buffers of that chain are cells of the base. The fix
level keeps repair off every net that the patch leaves unchanged, since
those nets met the limits in the base layout and the global route overstates
long ones, and it keeps the hold cells for hold repair. On release 1.1's
database the same repair had put nine buffers, five of them hold cells, into
four unchanged nets.

The ECO
-------

The cones step found 2 new registers, 53 changed registers and clock gates
(``stat_evt_dropped``, the 32 bits of ``global_count[0]``, 3 APB registers,
4 update registers and 13 clock gates) and the 4 removed ``drop_backlog``
registers, with 321 gates in the cones behind 72 source nets. Synthesis
renamed one changed register, ``global_count[0][1]``, by its inferred type
(``$_SDFFCE_PN0P_`` to ``$_DFFE_PP_``). The step requires such a register to
be on the changed list and keeps release 1.1's name in the patch.

The ECO stage's own lines:

.. code-block:: text

   eco: patch of 321 gates and 2 registers, 53 registers changed, 4 removed
   eco: port apb_penable drove no cell and gets buffer input_fix_apb_penable
   eco: 240 frozen gates removed
   eco: removed register u_reassembler.u_events.drop_backlog[0]$_SDFFE_PP0P_, hold7621/A joined to net11439
   eco: u_reassembler.stat_evt_dropped_upper$_SDFF_PP0_ at (160.5, 19.5) um, the middle of 9 placed cells
   eco: u_regs.u_counters.dropped_upper$_DFF_P_ at (134.9, 54.2) um, the middle of 32 placed cells
   eco: chain 4 takes 2 new registers ahead of u_reassembler.u_events.entry_data[231]$_DFF_P_
   eco: 92600 nets that the patch leaves unchanged are kept from repair
   eco: repair round 1 resized 2 frozen cells
   eco: repair round 2 resized 0 frozen cells
   eco: 0 routing violations, 0 antenna violations

The 13 changed clock gates took their 11 copies from the clock tree step with
them, 24 gates in all. The two new registers are more than 30 um apart, so
each has a clock group of its own, a copy (``BUFx8``) of the nearest leaf
buffer of the ungated ``core_clk`` tree on that buffer's input net, and a
scan enable buffer with one load. ``stat_evt_dropped_upper`` arrives at
312.5 ps at SS against 322.3 ps for ``stat_evt_dropped``, and
``dropped_upper`` at 284.4 ps against 342.6 ps for ``global_count[0][0]``.
The removed registers left chains 4 and 6. Chain 4 went from 828 to 825
registers and back to 827 with the new ones, chain 6 went to 827, and every
other chain kept its order. Each join passes through the hold cell that
stood ahead of the removed register's successor.

``apb_penable`` had a net but no load, buffer or wire. Its new ``BUFx2``
stands beside the pin, with 4,821.8 ps of setup slack at SS and 68.8 ps of
hold slack at FF from the port.

In a first trial the ECO stage repaired every net. It put 9 wire buffers
into 4 nets that the patch does not touch, 5 of them hold cells, and
resized the five base buffers on ``ref_tdata[124]`` in each of 4 rounds,
which the script then undid. It ended at +59.4 ps at SS after routing. With
repair kept off the unchanged nets, it added no buffer and took 2 rounds.
The fix stage repaired 36 nets over the slew margin with 42 buffers and 17
hold endpoints with one ``HB4xp67`` each, and a second round at the limits
would add nothing.

.. list-table:: Flow's own extraction
   :header-rows: 1

   * - Step
     - SS setup
     - SS hold
     - FF hold
     - Buffers
   * - Release 1.1, ECO stage
     - +51.3 ps
     - +6.9 ps
     - -3.0 ps
     - 
   * - Release 1.1, fix stage
     - +49.1 ps
     - +14.5 ps
     - +7.4 ps
     - 172
   * - Release 1.2, ECO stage
     - +65.9 ps
     - +6.7 ps
     - +0.9 ps
     - 0
   * - Release 1.2, fix stage
     - +64.9 ps
     - +19.7 ps
     - +9.5 ps
     - 59, second round 0

The worst setup path of release 1.2 is again the frozen design's,
``ref_tvalid`` to ``u_reassembler.u_loader.u_beat_gate.u_icg_13`` ENA, at
+64.9 ps. ``write_data[124]`` reads +69.7 ps, against +49.1 ps in release
1.1, with the same five base buffers on new routes. Against release 1.1, the
ECO removed 244 cells (4 registers, 209 gates of release 1.0, 12 of the late
change and 19 repair buffers) and added 387 (321 gates, 2 registers, 2
clock copies, 2 scan enable buffers, the port buffer, 42 buffers and 17
hold cells). No cell of release 1.1 moved or changed its master.

Timing models
-------------

Runs record 10 found the late models 1 to 5 ps below flat timing's latest on
the ``core_clk`` ports and 18.8 ps below on APB at SS, and the models'
``apb_clk`` insertion delay 10 to 15 ps short. ``flow/liberty.tcl`` dropped
the constraints' port drivers before ``write_timing_model``, because the
model counts a clock port's driving cell into every arc. That removed the
driver's delay, which the chip adds again, but it also gave every input pin
an ideal edge. The first cells behind a pin then switch faster than in flat
timing. At SS on the frozen layout, without derates:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Pin load
     - Driver's slew at the pin
     - Mean register latency, ideal edge and driven
   * - ``core_clk``
     - 2.24 fF
     - 22.4 ps
     - 293.2 and 298.0 ps
   * - ``apb_clk``
     - 14.47 fF
     - 118.7 ps
     - 148.4 and 169.4 ps

The models are now written with the drivers in place. Each wire from an
input pin keeps its extracted delay less the driver's delay into the pin's
lumped load, which the chip times itself, and the earliest wire delays are
kept apart from the latest. The late and early tables are then moved to pass
through flat timing's latest and earliest arrivals at the pin's capacitance
plus the constraints' load. Without derates, the models now match flat
timing within 0.1 ps at SS, TT and FF on both earlier releases. Flat less
model at the worst port of each group, in ps, release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - APB clock to output, late
     - +18.8
     - 0.0
     - +8.3
     - 0.0
     - +2.9
     - 0.0
   * - APB setup
     - -9.5
     - 0.0
     - -2.6
     - 0.0
     - +0.6
     - 0.0
   * - APB hold
     - +10.7
     - 0.0
     - +2.6
     - 0.0
     - -0.7
     - 0.0
   * - PHY downlink out, clock to output, late
     - +4.9
     - 0.0
     - +2.9
     - 0.0
     - +2.0
     - 0.0
   * - Reset to output, late
     - +8.7
     - 0.0
     - +5.0
     - 0.0
     - +3.3
     - 0.0

Release 1.1's figures moved the same way (APB clock to output, late, +18.8,
+7.6 and +2.1 ps to 0.0). ``make check-model-timing`` now reads all three
corners and fails where a late figure, a setup or a hold time lies more than
2 ps below flat timing's. On the models of runs record 10 it fails:

.. code-block:: text

   the SS late model is earlier than the flat timing's latest by more than 2.0 ps
   at 244 figures, worst by 18.8 ps at clock to output of apb_pready

The fault test ``late_model_is_early.sh`` gives it a TT late model that is
the early one, and it is caught (137.6 ps at ``evt_tdata[1]``). These are
the project's own figures, and the integration notes give the new tables.
Sign-off reads none of the models, so release 1.0's record is unchanged: its
release run on commit 402ec6a passed against it (``SIGNOFF PASS
pickering_pec: 29 passed``).

Build folders and checkouts
---------------------------

The trees of both ECO levels linked ``flow`` and ``scripts`` to the checkout
that made them, and their views were rebuilt only when their routed database
was newer than ``views.done``. A build folder restored into a new clone
therefore ran the old clone's scripts. Every use of a tree now points its
links at the current checkout, and the views rule always runs the tree's own
make, which redoes a view whose script changed. The ECO's cones step has a
content stamp, as the other stages have.

The ECO scripts now serve both levels. On release 1.1 they wrote the same
patch, the same logical netlist and a byte-identical ECO stage database
(``eco_placed.odb`` and ``eco_routed.odb``) as the scripts of release 1.1
did. Its fix stage was not run again, since its script and input are
unchanged.

Sign-off
--------

The record was written in a run of its own, as the command requires:

.. code-block:: text

   $ signoff run signoff/pickering_pec_fix.toml -j 8 --record
   PASS  frozen       6 of 6 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed, 1262 s
   PASS  goals        13 of 13 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pickering_pec_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first record run failed ``structure``, because the configuration common to
all levels listed ``apb_penable`` as an unread input, which release 1.2
reads:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 52 s
           fail listed: 1 [[allow]] names that match no finding: unread_input apb_penable

The entry now stands in the configurations of releases 1.0 and 1.1 alone.
That run was stopped, and its clock script, which read the parasitics that
the second run then replaced, was run again (``make signoff-clocks`` on the
fix's layout). The project's own scripts passed on release 1.2: scan shift
through all 17 chains, four-state reset, SLVT share (13.86%), utilization
(58.15% final), the views read back, both timing models against flat timing
at SS, TT and FF, the counts' placement (38.0 um) and the clocks. The
mutants check caught 29 of 30 in all and 18 of 20 in control logic. Its
survivors are those of the earlier releases: 11, which the tracker's unit
test kills, 93, and 104, which is the frozen draw's 105 (``give_up``
inverted as the load condition of ``lost_seq``) in the same, unchanged file,
both proved equivalent by ``make mutant-proofs``.

.. list-table:: Release 1.2 against release 1.1 (sign-off figures, clocks from ``make signoff-clocks``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS
     - +51.0 ps
     - +66.1 ps
   * - Hold at SS, FF
     - +12.1 ps, +7.4 ps
     - +19.7 ps, +9.5 ps
   * - Cells changed against the base (added, removed, moved, resized)
     - 8,754, 2,712, 0, 0
     - 387, 244, 0, 0
   * - Cells after synthesis
     - 79,633
     - 79,692
   * - Cell area
     - 13,367.1 um2
     - 13,380.7 um2
   * - Wire
     - 613,643 um
     - 613,458 um
   * - Clock pin slew at TT
     - 50.5 ps
     - 48.3 ps
   * - Port skew
     - 26.9 ps
     - 26.6 ps
   * - Core skew at SS, TT, FF
     - 85.6, 61.2, 47.6 ps
     - 89.9, 64.3, 52.7 ps
   * - Earliest and latest core sink at SS
     - 293.4 and 379.0 ps
     - 284.4 and 374.3 ps
   * - IR drop, power at TT
     - 2.27%, 127.4 mW
     - 2.27%, 127.9 mW
   * - ``EVT_DROPPED`` left out, accesses repeated
     - 40, not measured
     - 0, 0

Sign-off's extraction agrees with the flow's on hold (+19.7 ps at SS and
+9.5 ps at FF in both) and reads 1.2 ps more setup (+66.1 against +64.9 ps),
so the 9.5 ps FF hold margin is not spent by the difference between the two
extractions.

The core skew grew by 4.3 ps at SS, from the early end. The earliest sink is
now the new register ``u_regs.u_counters.dropped_upper`` (284.4 ps), whose
clock copy hangs on the input net of the leaf buffer nearest to it, as runs
record 10 established, and arrives 58.2 ps before its partner
``global_count[0][0]``, which lies deeper in the tree. The latest sink is the
frozen one of release 1.1 and arrives 4.7 ps earlier. Paths into the register lose that difference for setup and paths out of it
for hold, and neither is near the worst of its kind. This was explained, not reduced.

.. image:: images/defect_eco_layout.png
   :alt: Routed layout of release 1.2

.. image:: images/defect_eco_congestion.png
   :alt: Routing congestion of release 1.2

Release run
-----------

Before the release run, the locked files were copied into the project
(``signoff lock`` passes on all 20) and committed alone (c0c5462). Two goals
of the ECO levels were then set at what the bench is built to reach, 72
per-channel comparisons in every run and 121 long setup phases in the
registers run (b0fea05). Only sign-off reads them, and neither is a recorded
figure. Nothing else that the three levels build or sign off from changed
after the record run's inputs.

One ``make signoff SIGNOFF_FLAGS=--release`` then ran in a fresh clone of
commit b0fea05, with ``build/`` a link to an empty folder under
``/var/cache``, the locked files beside the clone and an empty home. It built
release 1.0 from the RTL, the late change on it and the defect fix on that,
with the flow's pinned thread counts (8 for detailed routing), and signed
off each level against its record:

.. code-block:: text

   SIGNOFF PASS pickering_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pickering_pec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pickering_pec_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release 1.2 level compared 26 recorded figures, all within their
bounds. The project's own scripts passed on all three layouts in the same
run: scan shift, four-state reset, SLVT share, utilization, clock insertion
delay and skew, the views read back, the timing models against flat timing,
and on the ECO levels the counts' placement (38.0 um). The run took 4 h 43
min, from 22:03 to 02:46.

.. list-table:: Wall time of the release run, from 22:03 (file times in the clone's build folder)
   :header-rows: 1

   * - Level
     - Build
     - Sign-off and own scripts
   * - Release 1.0
     - 57 min (22:03 to 23:00)
     - 44 min (23:00 to 23:44)
   * - Release 1.1
     - 1 h 46 min (22:53, on release 1.0's routed database, to 00:39)
     - 43 min (00:39 to 01:22)
   * - Release 1.2
     - 1 h 38 min (00:29, on release 1.1's routed database, to 02:07)
     - 39 min (02:07 to 02:46)

The 1.0 GHz grade's runs (runs record 12) went beside it at a lower
priority, so these times are longer than on an idle machine.

Not run or not checked
----------------------

- The figures above this section come from the working build, in which make
  rebuilt release 1.2 from release 1.1's routed database with the database
  itself held (``make -o``), because release 1.1's script stamps had
  changed. The release run rebuilt every level from the RTL.
- Release 1.1's fix stage was not run again with the new scripts.
- Record 09's database no longer exists, so its buffering of
  ``ref_tdata[124]`` was not checked.
- The timing models were checked against flat timing without and with
  derates on releases 1.0 and 1.1; on release 1.2 by ``make
  check-model-timing`` alone.
