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
