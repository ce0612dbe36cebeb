Pickering-PEC design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second review of the plan added five cases
(S1 to S5). The table gives each finding, the fix, and the test or run that
covers it. Bench runs are named by their ``+test=`` argument, and the
protocol models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Packet 3 is lost and 4 to 10 are held. Codeword 11 is uncorrectable
       and its header reads 6. Its status arrives with its last word, after
       it has overwritten slot 6, so good packet 6 is released as garbage.
     - High
     - Every codeword goes to a free slot. The sequence table is written only
       at status time, for a good codeword in the window that is not already
       held.
     - Tracker pipeline model; bench run ``protocol``
   * - R2
     - An uncorrectable idle codeword after data packet n makes the tracker
       request n+1, which was never sent. The generator replays the old
       occupant of its slot.
     - High
     - Idle headers carry the next data number. Requests come only from gaps
       between good headers or a timeout. The generator ignores requests
       outside its window.
     - Message model; bench run ``protocol``
   * - R3
     - With ``UL_GAP`` at 256 and every replay damaged, the third replay
       would start after the slot was rewritten by packet s+16.
     - High
     - Cumulative acknowledge. A replay slot is rewritten only after its
       acknowledge, the window is 16, and a request names a first number and
       a count. The round-trip bound sets the timeout.
     - Message model; bench run ``retry``
   * - R4
     - Two overlapping retried losses need 38 reorder slots against 32.
     - Medium
     - The tracker acknowledges a packet only once it has been released or
       given up, so it never holds more than the window of 16.
     - Message model and tracker pipeline model (occupancy); bench run
       ``retry``
   * - R5
     - After a packet that held a line header is given up, a search for the
       next header fails, since the 6-bit ECC accepts about half of random
       words.
     - Medium
     - The link header gives the offset of the first CSI-2 header in the
       packet, and the lane resumes there.
     - Bench run ``retry``; reassembler unit bench
   * - R6
     - Two writes leave a request toggle at 0. A core reset alone clears the
       seen bit, so the update is lost and the core runs on the default.
     - High
     - Each reset is synchronized into the other domain and both ends of
       every crossing are held in reset while either is asserted. The
       configuration is sent again after a core reset, and core-state
       accesses fail with ``apb_pslverr`` until it is loaded.
     - Bench run ``resets``; register unit bench
   * - R7
     - A compare lane's gate is closed when the core reset arrives, so its
       registers keep their state and the next frame start is parsed as
       payload.
     - High
     - The synchronized reset is ORed into every clock-gate enable, and the
       minimum reset length allows for it.
     - Bench run ``resets``; four-state reset simulation
   * - R8
     - ``core_rst_n`` falls just after an edge while a reference beat is
       offered. ``ref_tready`` still reads 1 at the next edge, so the host
       counts a beat that the loader drops.
     - Medium
     - ``ref_tready``, ``evt_tvalid`` and ``phy_ul_tx_valid`` are gated by
       the raw reset, with a bounded delay in the constraints.
     - Bench run ``resets``
   * - R9
     - One channel field cannot describe a link packet that holds two
       channels, so per-channel counts cannot be built later.
     - High
     - Link packets never mix channels, the header has its own check, the
       tracker reports each codeword and each loss, and replays are counted
       on receipt.
     - Bench run ``channels``
   * - R10
     - The east end of the floorplan needs 244 to 256 um where the edge rows
       and the reference row overlap, against a 240 um core.
     - Medium
     - The delay macros move into the middle band, the reference macros
       stand flush east as facing pairs, and the clock pin moves east of the
       link 1 macros.
     - Floorplan script and the CI floorplan check
   * - R11
     - Rails and straps on M1 to M5 run through the monitor keep-out.
     - Medium
     - Every rail and strap on M1 to M5 stops at the keep-out's edge.
     - CI floorplan check of the keep-out layers
   * - S1
     - Packets up to 9 are acknowledged and idles carry 10. The PHY loses
       lock, the retries for 10 run out, and the tracker gives 10 up. Packet
       10, sent later, falls outside the window and is lost.
     - High
     - The tracker gives a number up only when a later good header shows it
       was sent, and never acknowledges beyond it. Requests made before
       that do not use up its retries.
     - Message model; bench run ``protocol``; tracker unit bench
       ``lock_loss``
   * - S2
     - After a short core reset, old packets 6 and 7 still in a slow PHY are
       taken for the new packets 6 and 7.
     - High
     - For 1024 cycles after the core is ready the tracker discards every
       codeword and sends no uplink word, and the generator sends idles and
       ignores the uplink.
     - Bench run ``resets``
   * - S3
     - A lost packet held the end of line 7 and the start of line 8 on
       interleaved channels. The lane takes line 9 for line 8, and every
       later line of the frame fails.
     - High
     - Each line is preceded by a line start with its number, which selects
       the reference. After a loss, nothing is compared until the next line
       start or frame start.
     - Bench run ``protocol``
   * - S4
     - Each uplink word is either a request or an acknowledge, and the
       acknowledge interval uses every slot, so a request is never sent.
     - High
     - Every uplink word carries the cumulative acknowledge and an optional
       request.
     - Bench run ``protocol`` (``UL_GAP`` 255 with a lost packet)
   * - S5
     - Padding after a channel change reads as zero-valued frame starts, and
       1 to 3 padding bytes can shift the next packet's parsing.
     - Medium
     - CSI-2 packets start on word boundaries, and a data identifier of 0xFF
       where a header is due marks the rest of the link packet as padding.
     - Bench run ``channels``; reassembler unit bench

Late change
-----------

The late change (the per-channel counters and their snapshot registers) came
after the plan's review and changes the architecture, so the ECO as built was
read against the requirements on its own. The table gives the four faults
found and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - L1
     - A counter register was clocked by a copy of a leaf buffer on the
       leaf's input net, but its snapshot register by a copy of the snapshot
       clock gate on the leaf's output net. The snapshot registers were a
       leaf buffer, a gate and a wire later, so the count-to-snapshot paths
       rested on hold buffers, core skew rose from 55.9 to 121.5 ps at SS,
       and two snapshot registers that ended a scan chain missed the port
       skew limit.
     - High
     - Each gate copy hangs on the leaf buffer's input net, placed among its
       registers, as the counters' buffer copies are. The new registers are
       stitched ahead of each chain's last frozen register, so the ECO
       changes no port register.
     - Runs record 10, clock of the new registers
   * - L2
     - Repair could size a frozen buffer up, and the script then gave every
       frozen cell its old master back without checking slew again, so the
       miss came back.
     - Medium
     - A frozen cell that repair resizes gets its master back and
       dont_touch, and repair runs again to buffer around it. A frozen cell
       with another master fails the stage. Every frozen cell cannot be
       dont_touch from the start, because repair then cannot put a buffer
       ahead of a frozen load (RSZ-3006).
     - Runs record 10, repair
   * - L3
     - Repair was not the last step. The fix stage repaired on extracted
       wires and then routed every signal net again, clock nets included,
       and nothing repaired after that. Slew misses moved to other pins and
       FF hold fell to +1.8 ps.
     - High
     - Repair is the last step. The fix stage routes only the changed nets
       globally, with every other net's guides kept, and then routes every
       signal net in detail along its guides. Routed in detail with the
       other wires kept, the changed nets made the router rip up kept nets
       and stop on their pins (DRT-1231), and in a third round it stalled at
       341 violations. A second round at the limits runs on the result and
       must add nothing.
     - Runs record 10, repair
   * - L4
     - The new registers' scan enables joined the nearest frozen scan enable
       net with no bound on fanout or span, and the gate copies' scan enables
       went back to the frozen gate's net. Most of the fix stage's slew
       repairs sat on these nets.
     - Medium
     - Each link has a scan enable buffer fed by the buffer behind the
       ``scan_en`` port, and each clock group of new registers has one
       buffer of its own, which also drives the group's gate copy.
     - Runs record 10, scan enable

Defect ECO
----------

The plan of release 1.2 (the specification's "Defect ECO" section with the
fixed behaviour in the interface document) was read against the
requirements, the specification and the plan alone, before the patch was
written. The commonest cases came first: a drop in the cycle of a snapshot
and clear, both links dropping at the full count, setup phases of one to four
cycles on counter reads, configuration writes and the ``CTRL`` write, a reset
of either domain in the middle of an access, and the clock, scan and hold of
the new cells. No fault of high severity was found. The cases that held
include the split of drops between intervals, long setups on every kind of
register, back-to-back transfers with ``apb_psel`` held, the register counts
of the change and the budget of ``apb_penable`` (5.47 ns inside the block, as
for ``apb_psel``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - D1
     - An access cut by a reset has no stated outcome. A ``CTRL`` write with
       ``SNAPSHOT`` and ``CLEAR`` is performed, ``apb_rst_n`` is asserted
       before ``apb_pready``, and a requester that holds its access phase
       through the reset gets a second copy and clear.
     - Medium
     - The interface states that a transfer under way at ``apb_rst_n`` is
       abandoned, that a held access phase is a new access after it, and
       that a ``CTRL`` write waiting at ``core_rst_n`` is refused with
       ``apb_pslverr``.
     - Bench ``resets`` run on release 1.2
   * - D2
     - A ``CTRL`` write in the first cycle after a core reset falls under two
       rules, waiting for the reload that is in progress or being refused.
     - Medium
     - Refusal comes first and is stated so. The RTL already completes a
       refused access without waiting.
     - Bench ``resets`` run, access in the first cycle after each reset
   * - D3
     - Whether a record is dropped when the head leaves a full queue in the
       same cycle is not defined, so exact counting cannot be checked under
       random ``evt_tready``.
     - Medium
     - The interface defines free entries at the start of the cycle, 16
       entries with the head, link 0 first.
     - Formal proof of the count path (``make fix-proofs``); bench
       ``backpressure`` run
   * - D4
     - The clock tree step split the configuration words' and ``SCRATCH``'s
       gates into copies on one enable net. Moving only the gates named in
       the logical netlist leaves copies that still write in the setup phase.
     - Medium
     - Every copy named after a changed gate moves with it, and the ECO
       stage fails on a copy named otherwise.
     - Sign-off ``equiv`` (layout netlist against the logical netlist,
       register clocks included); bench ``registers`` run, a write in the
       early cycles of a long setup that becomes a read of the same
       register
   * - D5
     - A register missing from the list of changed registers keeps its
       release 1.1 cone in the layout and in the logical netlist alike.
     - Medium
     - None needed in the flow. The sign-off equivalence check compares the
       patched RTL with the logical netlist, so such a register fails it.
     - Sign-off ``equivalence`` on release 1.2
   * - D6
     - "Nearest leaf buffer" and "a chain" are not limited to the new
       register's own clock, so a register in the APB area could be clocked
       by an ``apb_clk`` leaf or stitched into the ``apb_clk`` chain.
     - Medium
     - The plan names leaves of the ungated ``core_clk`` tree and
       ``core_clk`` chains only, as the scripts select them.
     - Sign-off ``crossings`` and ``clocks``; scan shift simulation
   * - D7
     - The targets pass on a design that counts twice or is never exercised,
       and the full count cannot be reached in simulation.
     - Medium
     - The undercount is bounded from both sides, the bench reports how
       often double drops and long setups occur, and a formal proof covers
       the count path from any start value, the full count included.
     - Goals ``bench_min_evt_dropped_undercount``,
       ``bench_max_evt_double_drop_cycles`` and
       ``bench_max_apb_long_setup_accesses`` of
       ``signoff/pickering_pec_fix.toml``; ``make fix-proofs``
   * - D8
     - The counter's step is not given as an equation, and the wrap sentence
       is wrong inside a burst of double drops.
     - Low
     - The interface gives count(c+1) = count(c) + n(c-2) and the restart
       after a clear.
     - Formal proof of the count path
   * - D9
     - The cycle of the copy is internal, so the split between intervals
       cannot be checked at the ports.
     - Low
     - The interface gives the bounds seen at the ports.
     - Bench ``backpressure`` run
   * - D10
     - The wording of the decision cycle and two promises of no wait no
       longer hold in release 1.2. A two-cycle access is possible only with
       a path from ``apb_penable`` to ``apb_pready`` within about 1 ns.
     - Low
     - Wording corrected. The two-cycle access is not taken, since a
       combinational path through the block would use most of the budgets
       of both pins.
     - Bench ``registers`` run, ``apb_pready`` low in the first access cycle
   * - D11
     - An access phase held one cycle past ``apb_pready`` is performed
       again.
     - Low
     - Stated as the requester's rule, which AMBA APB already makes.
     - Assumption of the APB proof
   * - D12
     - The description of the release 1.1 defect is broader than its
       behaviour, since a ``CTRL`` write whose completion comes after a long
       setup is performed once.
     - Low
     - The known defect is described by where its completion falls.
     - Bench ``registers`` run of release 1.1
   * - D13
     - Chain lengths and inversion parity after removing four registers and
       adding two are not stated.
     - Low
     - The runs record lists the chain lengths of release 1.2.
     - Scan shift simulation on release 1.2
   * - D14
     - The frozen table must not hold the removed cells, new nets have no
       kept guides, and changed clock branches need the slew check.
     - Low
     - Removed cells are exceptions of the table, new nets are routed by
       the incremental global route, and the clock slew script runs on
       release 1.2.
     - ``signoff run signoff/pickering_pec_fix.toml``; ``make signoff``
   * - D15
     - Document faults: release names not mapped to numbers, the late
       change's register count given per link as a total, a run-on sentence
       in the reset table, and the format-error behaviour still unstated.
     - Low
     - The first three are corrected. The format-error behaviour stays an
       open item of the specification.
     - Reading of the documents

Speed grade 1.0 GHz
-------------------

The plan of release 2.0 (the specification's "Speed grade 1.0 GHz" section)
was read against the requirements, the specification and the grade's limits
alone, before the first layout was judged. The commonest cases came first:
port paths whose picosecond budgets now leave less of the cycle, the
``apb_clk`` crossings at the new period, hold at FF with a new tree, IR drop,
scan shift, the locked testbench at 1.0 ns and the earlier releases' builds
after the flow changes. The first five rows are the points that the plan's
own review raised, and G1 to G14 are the findings of the reading.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - P1
     - The worst path of every release, ``ref_tvalid`` to the loader's beat
       clock gates, reads -0.5 ps on release 1.2's layout at 1.000 ns.
     - High
     - A new implementation at 1.000 ns, with placement beside the pins and
       useful skew as the next steps (specification, timing budget).
     - Setup sign-off at SS; ``scripts/timing_budget.tcl`` on the grade's
       routed layout
   * - P2
     - The bench checks a decoder latency of exactly 25 cycles, so no stage
       can be added to the decoder.
     - Medium
     - The decoder keeps its pipeline, and its paths keep more than 80 ps at
       1.000 ns on both released layouts.
     - Bench at 1.0 ns, ``bench_decoder_latency_cycles``
   * - P3
     - Macro power for the IR analysis must follow the clock.
     - Medium
     - The grade's limits scale it by 1000/937.5.
     - Sign-off ``ir`` with the grade's limits
   * - P4
     - The outline is fixed, so the starting utilization follows from the
       netlist and must be stated, with the area it is taken over.
     - Medium
     - The specification gives 53.26%, over the core less the part of the
       keep-out that lies in it (48,771.6 um2), and 53.42% with the spares.
     - ``outline.txt`` of the grade's floorplan; ``make
       signoff-utilization``
   * - P5
     - Goals must show that the bench reaches the fixed cases at 1.0 ns.
     - Medium
     - The grade's configuration holds the locked goals and the tighter
       bounds of release 1.2 (72 comparisons, 121 long setups), and the
       specification lists the bench's figures at 1.0 ns.
     - Sign-off ``goals``; CI runs the bench at 1.0 ns
   * - G1
     - The beat gates' enable comes from the port through 8 cells over
       167 um, and the gate's early clock and setup take 144 ps of the
       438 ps. Moving the loader costs the bank write its margin.
     - High
     - Not taken while the new implementation meets setup: repair sizes the
       path at 1.000 ns (the first layout reads +11.8 ps after the tree and
       +23.7 ps at global route). An RTL change that takes ``ref_tvalid``
       off the gate enables stays the reserve.
     - Setup sign-off at SS; budget rerun on the grade's layout
   * - G2
     - Useful skew on the beat gates moves the port registers behind them,
       against a port skew limit of 50.0 ps, and costs hold on ``ref_t*``.
     - Medium
     - Not used. Release 1.2's port skew is 26.6 ps.
     - Sign-off port skew and hold
   * - G3
     - A new tree and more SLVT can break hold on short port paths at FF.
     - Medium
     - Hold is repaired at SS and FF with the flow's margin of 25 ps, and
       the grade's hold at both corners is stated beside the flow's own
       extraction.
     - Sign-off hold at SS and FF in both modes
   * - G4
     - ``evt_outputs`` and ``reset_fanout`` come within 32 ps on one
       released layout and have no planned fix.
     - Low
     - They are read again on the grade's routed layout.
     - ``scripts/timing_budget.tcl`` on the grade
   * - G5
     - The crossing bounds must follow the period, and no synchronizer
       MTBF is given at 1.0 GHz.
     - Low
     - The bounds are written from ``core_clk_period``. The MTBF is not
       computed, since the kit gives no flop resolution data, and stays
       open.
     - Sign-off ``crossings`` and ``exceptions``
   * - G6
     - Cell activity for the IR analysis must come from a 1.000 ns run.
     - Low
     - Sign-off runs the workload at the first clock of the grade's design
       description, 1.0 ns.
     - Sign-off ``power`` and ``ir``
   * - G7
     - The spare flops are on no scan chain, and a metal-only fix that uses
       one adds an unscanned register.
     - Medium
     - Accepted and stated as the one exemption besides the reset
       synchronizers. A fix that uses a spare flop must say so in its
       record.
     - ``scripts/check_floorplan.tcl`` (spares excluded by name); scan
       shift simulation
   * - G8
     - One tie cell drives 22 spare inputs, and the ECO scripts' sweep of
       cells that drive nothing would remove the spare flops.
     - Low
     - The fanout is judged by sign-off. Excluding spares from the sweep is
       left to the first ECO of the grade, which must do it.
     - Sign-off ``electrical``; open for the ECO scripts
   * - G9
     - Changes to shared floorplan and placement scripts can move release
       1.0, on which releases 1.1 and 1.2 are built.
     - High
     - The grade's steps run only where its settings are given. Release
       1.0's floorplan and placement were rebuilt with the changed scripts
       and their DEFs are byte-identical to the released ones, and the ECO
       levels' own scripts are unchanged.
     - Runs record 12; ``make signoff`` of the four levels
   * - G10
     - The locked die area alone does not hold the grade to release 1.2's
       pins, keep-out and landing points.
     - High
     - ``make check-slot`` compares the layout with the slot taken from
       release 1.2's routed database, and fails on a pin moved by one
       track.
     - Grade's sign-off (``signoff-1g``); fault test
       ``slot_moved_pin``
   * - G11
     - At 1000 and 10,000 ps every ``apb_clk`` edge keeps one phase to
       ``core_clk``, where release 1.2's ratio gave several.
     - Medium
     - The locked bench fixes the clock phases, so the grade is simulated
       at one phase, each ``apb_clk`` rising edge 40 ps ahead of a
       ``core_clk`` rising edge. Stated as a limit of the verification.
     - Open
   * - G12
     - The interface gives the reset minimum and other figures in
       ``core_clk`` cycles of 937.5 MHz.
     - Low
     - The interface gives the grade's values beside them.
     - Reading of the documents
   * - G13
     - A tree built to 60 ps at TT may read higher at SS.
     - Medium
     - The clock slew script checks every tree pin against the constraints'
       clock-path limit at SS, TT and FF in both modes, as for release 1.2.
     - ``make signoff-clocks``
   * - G14
     - The count registers' placement target is not in the grade's limits.
     - Low
     - It applies, and the grade's sign-off runs it. The grade's placement
       moves the count registers into a band 4 to 38.6 um from their
       reorder macros after global placement (``flow/count_band.tcl``).
     - ``make signoff-count-placement``
