Convergence of the ECO
======================

Runs record 09 left the ECO open on signal slew (7 pins at SS, 3 at FF) and
port skew (63.0 ps against 53.3 ps at two snapshot registers). A reading of
the ECO as built against the requirements found four faults behind them
(design review, late change, L1 to L4). This record gives the diagnosis and
fix of each, and release 1.1 from a clean clone. The ECO runs used 8 threads
on the frozen ``route/final.odb``, which is unchanged since runs record 06.
The trial runs used the flow of commit f6d59f1 as it was being written, and
the release ran commit a5608c5, whose ECO differs only in the names of the
scan enable buffers.

Clock of the new registers
--------------------------

``scripts/eco_clock_paths.sh`` breaks down the clock path of a register at
SS, from the timer's own path: the arrival at the input of the last leaf
buffer, that buffer's delay, the wire to the clock gate, the gate's delay and
the wire to the clock pin. On the ECO of runs record 09 (its flow's own
SPEF), in ps:

.. list-table::
   :header-rows: 1

   * - Register
     - Leaf in
     - Leaf buffer
     - To gate
     - Gate
     - To CLK
     - Latency
   * - New snapshot, ``u_regs.channel_words[512]``
     - 292.1
     - 48.7
     - 3.3
     - 56.8
     - 1.9
     - 402.8
   * - New counter that feeds it, ``count[7][0]`` of link 1
     - 281.9
     - 40.4
     - 
     - 
     - 1.9
     - 324.2
   * - Frozen gated, ``u_regs.link_words[580]``
     - 252.4
     - 38.4
     - 1.2
     - 49.6
     - 1.2
     - 342.9
   * - Frozen port, ``dl_tx_data[0]`` of link 0
     - 280.7
     - 40.6
     - 
     - 
     - 1.4
     - 322.7

The snapshot register came 78.6 ps after its own counter: a leaf buffer and
a gate copy in series, where the frozen tree puts only a gate after the leaf
level, and a leaf input 39.7 ps later than the frozen gate's, because the
nearest leaf to the band lies on another branch. The count-to-snapshot paths
covered that with 135 added buffers and delay cells on 108 of their 576
paths, and the 16 snapshot registers at the chain ends set the port skew.

Each gate copy now hangs on the nearest leaf buffer's input net, placed among
its registers, as the counters' buffer copies already were. The new registers
are stitched just ahead of each chain's last frozen register, which keeps
driving ``scan_out``, so the ECO changes no port register. Each chain still
takes 72 to 74 new registers, and the core chains hold 827 or 828 flops.

After the change, on the fix stage's result (its own SPEF, from the run that
the release then repeated), the same registers read:

.. list-table::
   :header-rows: 1

   * - Register
     - Leaf in
     - Leaf buffer
     - To gate
     - Gate
     - To CLK
     - Latency
   * - New snapshot, ``u_regs.channel_words[512]``
     - 241.4
     - 39.6
     - 18.3
     - 64.8
     - 1.9
     - 366.1
   * - New counter, ``count[7][0]`` of link 1
     - 280.7
     - 40.6
     - 
     - 
     - 1.7
     - 323.0
   * - Frozen gated, ``u_regs.link_words[580]``
     - 253.5
     - 39.0
     - 1.1
     - 49.9
     - 2.2
     - 345.7
   * - Frozen port, ``dl_tx_data[0]`` of link 0
     - 281.3
     - 40.7
     - 
     - 
     - 1.4
     - 323.5

Here the leaf buffer of the new snapshot register is the level above the
leaves (``clkbuf_5_18_0_core_clk_regs``), and the gate copy stands in for a
leaf. The snapshot register now arrives 42.6 ps after its counter, against
78.6 ps, and 20.4 ps after the frozen gated register, against 59.9 ps. The
rest of the difference is the gate copy, which drives 16 registers over up to
30 um and is slower than a leaf buffer (64.8 ps against about 40 ps), and the
wire from the upper level to the band (18.3 ps). The count-to-snapshot paths
now carry 95 added buffers and delay cells on 65 paths, against 135 on 108
(``make eco-clock-paths``).

The frozen registers arrive later in the ECO than in the frozen layout: the
frozen gated register's leaf input by 16.7 ps and the frozen port register's
by 8.0 ps. The copies add load to the nets above the leaves, and the ECO
routes the clock nets anew. The latest register of the core clock at SS is
now a frozen one (``u_reassembler.gen_lane[0].u_lane.decode_lost_seq[5]``,
379.0 ps), so the core skew of 85.6 ps in the flow's extraction (121.5 ps
before) is this growth of the tree's upper levels, not the new registers. It
was explained, not reduced further.

Scan enable
-----------

Each link has a scan enable buffer (``BUFx12f``) fed by the buffer behind the
``scan_en`` port. It drives one ``BUFx4`` for each clock group of new
registers, which drives the scan enable of the group's registers and of its
gate copy. The ECO stage reports:

.. code-block:: text

   eco: scan enable buffer scan_enable_buffer_eco_link_1, fanout 39, span 118.1 um
   eco: scan enable buffer scan_enable_buffer_eco_link_0, fanout 38, span 118.3 um
   eco: scan enable buffer scan_enable_buffer_eco_0, fanout 17, span 18.6 um
   ...

The 77 group buffers drive 9 to 17 loads over 8.6 to 29.6 um, and the log of
the ECO stage lists each. Before the fix stage's repair, 19 pins were over
the slew limit in the flow's extraction, none of them a scan enable. The
worst were data pins of the copied read multiplexer
(``u_reassembler.u_loader.write_data[100]`` D at 0.361 ns,
``u_regs.channel_words[407]`` D at 0.354 ns).

Repair
------

Every frozen cell was first marked dont_touch for repair. The ECO stage's
``repair_design`` then stopped:

.. code-block:: text

   [ERROR RSZ-3006] Failed to insert buffer before loads for net net10903

A dont_touch cell also forbids a buffer ahead of its input pins, so repair
could not buffer a net whose loads are frozen. Instead, repair runs, every
frozen cell that it resized gets its master back and dont_touch, and repair
runs again to buffer around it. In this run the first round resized 15
frozen hold cells (``HB4xp67`` to ``BUFx2``), and the second round resized
none. A frozen cell whose master then differs fails the stage. Before this,
the script gave such cells their masters back without another repair, which
brought their slew misses back (runs record 07).

The fix stage repairs slew, setup and hold on the ECO's extracted wires: 82
nets within the 15% slew margin took 106 buffers, and 66 hold endpoints below
the 10 ps margin took one delay cell each. Three ways of routing the result
were tried.

#. Route only the changed nets and those of the cells that abut a changed
   cell (605 nets), with every other wire kept, the clock nets among them,
   and route anew each net whose pin loses its access point. Each round took
   about 20 minutes and ended on a kept net that the router had ripped up:

   .. code-block:: text

      [ERROR DRT-1231] Pin u_regs.config_words\[99\]$_DFF_P_/SI does not have access point
      [ERROR DRT-1231] Pin u_regs.u_counters.u_link\[0\].count\[13\]\[15\]$_SDFFCE_PN0P_/SE does not have access point

   Both pins had routed in the ECO stage, and in the next round, with their
   nets' wires removed, neither stopped the router again. The router starts from the kept
   wires and in later iterations rips up kept nets that touch a violation,
   and a kept net's pin then has no access point to route from. The third
   round ran to its end, 64 iterations, and stalled at 341 violations
   (shorts, spacing and end-of-line keep-outs on M2 to M6) between new routes
   and kept wires.
#. Route the changed nets globally, with every other net's guides kept from
   the ECO stage's global route (``global_route -start_incremental`` before
   repair, ``-end_incremental`` after legalization), then remove every signal
   wire and route every net in detail along its guides. Every net keeps the
   topology on which repair judged it, and the router is free to move any
   wire. This converged: 26,705 violations after the first iteration, none
   after the seventh, in 28.6 minutes at 8 threads, and no pin needed a
   second round for access.
#. Route every net anew from a fresh global route, as in runs record 09. It
   was not run again. Long nets then take other paths, which moved the slew
   misses to other pins in runs record 09.

The second way is the flow's. A second round at the limits (no margin) runs
on its result and is not written:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: a second round at the limits would add 0 buffers

The flow's extraction reads hold +14.5 ps at SS and +7.4 ps at FF after the
fix stage. In runs record 09 the flow's and sign-off's hold figures were equal
to 0.1 ps at both corners, so the 10 ps repair margin, less the 2.6 ps that
routing along the guides took, is the margin left at FF.

Hand-off views
--------------

``write_abstract_lef -bloat_occupied_layers`` obstructs every layer over the
whole outline. ``flow/lef_keepout.tcl`` now cuts each M1 to M5 obstruction
around the monitor keep-out, which it takes from the floorplan's hard
blockage in the northeast corner (210.222, 150.120 to 260.442, 200.340 um),
and fails if a pin shape on those layers enters it. The layout has no shape on
M1 to M5 there, and M6 to M8 carry only supply straps across it, so those
layers stay obstructed over the whole outline. ``make check-views`` now fails
if an M1 to M5 obstruction or pin enters the keep-out, or if a used layer is
left open elsewhere. Its fault test adds an M3 obstruction over the whole
outline, and the check reported:

.. code-block:: text

   FAIL: views: the LEF obstructs the monitor keep-out on M3, from (0.000, 0.000) to (260.442, 200.340)

``write_timing_model`` writes only the latest clock to output. ``flow/liberty.tcl``
now also writes an early model of each corner in the same session. It reads
the earliest and latest arrival at each output without derates, checks that
each late table read at the pin's own load equals the latest arrival (0.000
ps off at every corner), and moves each delay table down by the difference.
The hold checks of the inputs are already the earliest data path against the
latest clock, so both models carry the same checks. The largest difference
between the models is 193.9 ps at SS (``evt_tdata[16]``) and 108.4 ps at FF
on the frozen layout. ``make check-model-timing`` now also times every port
without derates at either level, and fails if an early figure lies more than
2 ps above the flat timing's earliest, or equals the late figure where flat
timing differs by more. With the late SS model in place of the early one, it
reported:

.. code-block:: text

   FAIL: model_timing: the SS early model is later than the flat timing's earliest by more than 2.0 ps at 207 figures, worst by 182.6 ps at clock to output of evt_tdata[1] from core_clk: 691.9 ps against 509.3 ps

Both checks pass on the frozen views of this commit.

Release 1.1
-----------

A fresh clone of commit a5608c5, with an empty build folder and the locked
limits beside it, ran ``make signoff SIGNOFF_FLAGS="--record --release"`` on
15 cores. It built the frozen flow, the ECO and the views of both in 136
minutes, the frozen views beside the ECO stage. Neither sign-off ran:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command writes the record only in a run of its own, and a release run
compares its figures with the committed record. The ECO's views also stopped
once: under ``make -j2`` the picture rule ran before the finish stage had
made the views folder of the ECO, and its log could not be written. The
picture rule now makes its folder (commit 6309691), and in the clone the
pictures were drawn again and the ECO's views marked complete. Every other
build of the clone is that command's. In the same clone, whose builds make
found up to date:

- ``make signoff-frozen SIGNOFF_FLAGS=--release``: the frozen figures equal
  the record of release 1.0, and the record check passed;
- ``make signoff-eco SIGNOFF_FLAGS=--record``: the ECO's figures moved, so it
  wrote the record, committed as ``runs/signoff.csv``;
- ``signoff run signoff/pickering_pec_eco.toml --release`` against that
  record, in 21.7 minutes at 10 cores.

The record run of the ECO passed too (29 items, the record check not
applicable). The release verdicts:

.. code-block:: text

   SIGNOFF PASS pickering_pec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pickering_pec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own scripts passed on both layouts (scan shift through all 17
chains, four-state reset, SLVT share, utilization, clocks, the views read
back, both timing models against flat timing, and the counts' placement on
the ECO). The ECO's fix stage in the clone gave the figures of the trial run
above exactly, and so did ``make eco-clock-paths``. The clean clone's
``.ci/run`` of commit f6d59f1 passed 7 of 7 steps in 22.2 minutes, beside
this run.

.. list-table:: The ECO against runs record 09 (sign-off, SS unless named)
   :header-rows: 1

   * - Figure
     - Runs record 09
     - Release 1.1
   * - Setup
     - +66.6 ps
     - +51.0 ps
   * - Hold, SS and FF
     - +8.1 ps, +1.8 ps
     - +12.1 ps, +7.4 ps
   * - Pins over the slew limit, SS and FF
     - 7, 3
     - 0, 0
   * - Port skew
     - 63.0 ps
     - 26.9 ps
   * - Clock pin slew at TT
     - 49.4 ps
     - 50.5 ps
   * - Core clock skew, SS, TT, FF (``make signoff-clocks``)
     - 121.5, 92.1, 76.2 ps
     - 85.6, 61.2, 47.6 ps
   * - Count-to-snapshot paths with added cells
     - 108 of 576, 135 cells
     - 65 of 576, 95 cells
   * - Fix stage buffers, slew and hold
     - 93 and 113
     - 106 and 66
   * - Wire length
     - 612,781 um
     - 613,643 um
   * - Cell area
     - 13,375.9 um2
     - 13,367.1 um2
   * - Power at TT
     - 127.4 mW
     - 127.4 mW
   * - Verdict
     - OPEN (clocks, electrical)
     - PASS

Setup at SS fell by 15.6 ps. The worst path now ends at
``u_reassembler.u_loader.write_data[124]`` D, and the ECO stage read 1.4 ps
at global route against 42.5 ps in runs record 09. Its cause was not
analysed, since setup meets the limit with 51.0 ps to spare.

.. image:: images/eco_convergence_layout.png
   :alt: Routed ECO layout of release 1.1

.. image:: images/eco_convergence_congestion.png
   :alt: Routing congestion of the ECO of release 1.1

Not checked or left open:

- ``make signoff`` with both flags ran as one command only up to the views.
  A single command from an empty build folder that ends in both verdicts
  needs the record committed first and ``SIGNOFF_FLAGS=--release``, and was
  not run again, since a clean build takes over two hours.
- The core clock skew at SS is 85.6 ps against 55.9 ps frozen. The growth
  is in the frozen tree's upper levels, which the copies load, and it was not
  reduced.
- Keeping the frozen wires in the ECO, tried again as the first way above,
  failed in the detailed router.
