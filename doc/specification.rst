Pickering-PEC specification
===========================

Pickering-PEC is the A-PHY link emulator and checker of the camera-link
protocol tester. It is one flat ASAP7 block, ``pickering_pec``, that runs at
937.5 MHz. For each of its two links it generates a stream of CSI-2 frames,
protects it with a Reed-Solomon code, sends it to the PHY, and takes the
returned stream back. It corrects the received codewords, asks for lost
packets over the uplink, puts packets back in order and compares every line
with a reference line that the host has loaded. Results leave on an event
stream, and counters are read over APB.

What you see at the ports and registers is defined in the Pickering-PEC
interface document. This document describes how the block is built and why
its main sizes are what they are.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Drives
   * - ``core_clk``
     - 937.5 MHz (1066.6 ps)
     - Every unit but the APB side of the register block
   * - ``apb_clk``
     - 100 MHz
     - The APB side of ``pec_regs``

``core_clk`` is the PAM-16 symbol rate of 7.5 GBd times four bits, over a
32-bit word, so one word per cycle carries a link's 30 Gb/s. The two clocks
are asynchronous. In scan shift (mode ``shift``) both clocks run at 100 MHz
with ``scan_en`` and ``test_mode`` at 1.

Timing is signed off at SS (0.63 V, 100 C) for setup, and at SS and FF for
hold, with 5% on-chip variation on cells and nets and 10% on the macros,
whose Liberty views exist only for the typical corner. Uncertainty is 32 ps
for setup and 8 ps for hold. Every timing figure through a macro is an
estimate, because the macros have typical views only.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Left inside the block
   * - PHY symbol ports
     - 375 ps
     - 1066.6 - 375 - 32 = 660 ps
   * - AXI4-Stream ports
     - 530 ps
     - 1066.6 - 530 - 32 = 505 ps
   * - APB
     - 4.5 ns
     - 10 - 4.5 - 0.032 = 5.47 ns

Every PHY input and output therefore has a register next to its pin, and the
handshake outputs are a register followed by the reset gate of the next
section.

Resets
~~~~~~

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. Each is also
synchronized into the other domain. Only the four reset synchronizers have
asynchronous resets. Every other register has a synchronous reset or none,
because the ASAP7 scan flip-flops have no reset pin. The synchronized reset
is ORed into every clock-gate enable, so a register behind a closed gate
still sees it. In ``test_mode`` the synchronizer outputs follow the reset
ports.

The minimum reset length of 4 ``apb_clk`` periods (40 ns) is derived from
the longest chain that a reset must clear:

.. list-table::
   :header-rows: 1

   * - Item
     - Time
   * - Release of the other domain's copy through two ``apb_clk`` stages
     - up to 3 ``apb_clk`` periods
   * - Synchronous clear of every ``core_clk`` register, gates opened
     - 3 ``core_clk`` cycles after the synchronizer
   * - Toggle handshake in flight, cleared at both ends
     - held for as long as either reset is asserted

Three periods would cover the synchronizers alone. The fourth is margin for
an assertion that falls just after an ``apb_clk`` edge.

Data flow
---------

Each link has its own generator, decoder and tracker. The reassembler and
the register block are shared.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Task
   * - ``pec_generator``
     - ``u_link[n].u_generator``
     - CSI-2 frames, link packets, replay buffer, RS encoder, scrambler,
       PAM-16 map
   * - ``pec_decoder``
     - ``u_link[n].u_decoder``
     - Demap, descramble, syndromes, riBM, Chien search and Forney,
       delay buffer
   * - ``pec_tracker``
     - ``u_link[n].u_tracker``
     - Reorder buffer, sequence table, requests, acknowledges, release
   * - ``pec_reassembler``
     - ``u_reassembler``
     - One lane per link, per-channel contexts, CRC-16 and ECC checks, line
       compare, reference loader, event stream
   * - ``pec_regs``
     - ``u_regs``
     - APB completer, configuration handshake, counters and snapshot

The downlink word of a link leaves the generator's output register, crosses
the PHY and returns to the decoder's input register. The decoder passes the
56 information words of each complete codeword to the tracker, with the
codeword's status on the last word. The tracker writes every codeword to a
free slot of its reorder buffer, enters it in its sequence table only when
the status is good, and releases packets in sequence order to the
reassembler. The reassembler's lane for that link parses the CSI-2 stream
and compares each line with the reference memory.

Memories
--------

Every macro sits behind a wrapper. The single-port macros hold two words per
64-bit entry, so one macro serves a write and a read stream of one word per
cycle each by alternating access cycles.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Arrangement
   * - Decode delay buffer
     - ``fakeregfile_64x64``
     - 2 per link
     - One circular buffer of 128 entries of two words
   * - Reorder buffer
     - ``fakeram_256x64``
     - 4 per link
     - 32 slots of 32 entries, from a free list
   * - Replay buffer
     - ``fakeram_256x64``
     - 2 per link
     - 16 slots of 32 entries, slot = number mod 16
   * - Reference lines
     - ``fakeram_256x128``
     - 4 shared
     - 1024 beats of 16 bytes, beat a in bank a mod 4

At two links this is 20 macros: 12 of 702.24 um2, 4 of 234.08 um2 and 4 of
1404.48 um2, together 14,981 um2.

The sizes follow from the protocol. A link packet is 56 words and fits in a
slot of 64 words. The generator may have 16 packets unacknowledged, so the
replay buffer needs 16 slots. The tracker acknowledges a packet only once it
has been released or given up, so it never holds more than 16 packets, plus
the one being written and the one being released. The 32 slots of the
reorder buffer leave room for that with margin, and the free list never runs
empty. An 8-bit sequence number is more than twice the window of 16, so an
old duplicate can never be taken for a new packet.

Throughput and round trip
~~~~~~~~~~~~~~~~~~~~~~~~~

A link sends one codeword of 60 words every 60 cycles. It sustains one word
per cycle only while the window of 16 packets never holds up a new packet,
that is while the round trip from a packet's first word at
``phy_dl_tx_start`` to the first word of the packet that reuses its replay
slot stays within 16 x 60 = 960 cycles.

.. list-table::
   :header-rows: 1

   * - Part of the round trip
     - Cycles
   * - First word to last word of the codeword
     - 59
   * - Decoder latency, last word in to first word out
     - 25
   * - Writing the packet into the reorder buffer, first word to last
     - 55
   * - Status, table entry, start of release, which moves the acknowledge,
       and the uplink output register
     - 4
   * - Waiting for the next uplink word
     - up to ``UL_GAP`` - 1
   * - Uplink input register, acknowledge, building the next packet in the
       freed slot and its start at the next codeword boundary
     - 66
   * - PHY downlink and uplink latency
     - up to 512

The block's own part is at most 208 cycles plus ``UL_GAP``, 336 cycles with
``UL_GAP`` at 128, and with the PHY's 512 cycles the round trip adds up to
848 cycles, below 960. The acknowledge does not wait for the release of the
packet, because the tracker moves it on when the release starts. The timeout
and the quiet time after a core reset are 1024 cycles, which is above any
round trip that the bound allows, so a request is never repeated before its
replay could have arrived.

Decoder
-------

The decoder takes four code symbols per cycle. Its pipeline is planned so:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Input register
     - 1
   * - Syndrome products, with demapping and descrambling folded in, from
       duplicated input registers
     - 1
   * - Syndrome accumulation
     - 1
   * - riBM iterations
     - 16
   * - Chien search and Forney: evaluate, count roots, derivative, invert,
       multiply
     - 5
   * - Correction and output register
     - 1
   * - Total
     - 25

Demapping and descrambling are linear, so they are folded into the syndrome
products: the scrambler's share of each syndrome is a constant added at
word 0. This frees a cycle for the root count, which decides the status of the
codeword in the cycle that the last parity positions are evaluated. The
delay buffer stores the demapped and descrambled information words, off the
latency path.

The limit is 27 cycles. The riBM unit has 3t+1 = 25 processing elements and
runs one iteration per cycle. Its loop, a broadcast of the discrepancy and its
zero flag to every element, one full GF(2^8) multiplier, an XOR and a select,
is the longest path of the block. The zero flag is computed one cycle early
and registered beside the discrepancy to shorten it. Syndrome and Chien
constant multipliers are XOR matrices. A codeword's status is known only after
the Chien search has covered all 240 positions, so it travels with the last
information word.

Clock gating
------------

Clock gates (``pec_clock_gate`` around the kit's integrated clock gate, test
enable from ``scan_en``) stop the riBM between codewords, an idle generator,
idle compare lanes and the reference loader. No gate is behind another: a
compare lane's per-channel stores take the ungated clock with the lane's
enable ANDed into their own, so that every gated register is one gate delay
after the tree.

Scan
----

Every flip-flop except those of the reset synchronizers is on a scan chain.
Chains do not mix clocks: 16 chains on ``core_clk`` and one on ``apb_clk``,
balanced in length and stitched by location. No chain ends on a
synchronizer's first stage. The scan ports are in the RTL. Placement swaps
the flip-flops for the kit's scan flip-flops before global placement, so the
placer sees their size, and stitches the chains by location after it. At two
links the core chains hold 754 or 755 flip-flops and the ``apb_clk`` chain
271. The ECO of the late change brings the core chains to 827 or 828. The
kit's scan flip-flop has only an inverted output, so the chains invert, and
the chain list written with the layout gives each flop's parity.

Size
----

The plan estimated 50,000 cells at two links. The first synthesis, at
``LINKS`` = 1, 2 and 3, gave:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan, two links
     - Synthesized, two links
   * - Decoders
     - 22,000
     - 30,521
   * - Generators
     - 7,000
     - 10,426
   * - Trackers
     - 8,000
     - 8,369
   * - Reassembly and compare
     - 8,000
     - 13,566
   * - Registers
     - 5,000
     - 11,573
   * - Total
     - 50,000
     - 74,730

One link gives 38,982 cells and three give 111,296. One link would come
nearer 50,000, but it would drop a link and 8 of the 20 macros, so ``LINKS``
stays at 2 and the planned size is corrected to 75,000 cells. The riBM's 25
processing elements with two full multipliers each, the 32 counters of
32 bits with their snapshot copies, and the reassembler's per-channel state
and event queue are what the first estimate left short.

Floorplan
---------

The outline is a 1.3:1 rectangle with the long side east-west, at 52%
starting utilization. Utilization is the synthesized standard-cell area plus
the macro area, over the core area less the keep-out. The chip's thermal and
process monitor sits in the northeast corner, so a square keep-out of a
quarter of the outline's height stands there: no cells or macros, and M1 to
M5 blocked.

With H the core height, the core is 1.3 H^2 and the keep-out H^2 / 16, so the
placeable area is 1.2375 H^2. With the plan's estimate of 7,000 um2 of cells
and 14,981 um2 of macros, 52% needs 42,270 um2, which gives a core of about
240 by 185 um and a keep-out about 46 um square. The floorplan script computes
the outline from the real cell area. With the synthesized 10,319 um2 it gives
a die of 260.4 by 200.3 um and a keep-out of 50.2 um.

.. code-block:: text

     north
     +--[L0 replay x2][L0 reorder x4]------------------+ keep-out |
     |  L0 generator, decoder [delay x2], tracker       +----------+
   W |                          reassembler   [reference x4]       |
     |  L1 generator, decoder [delay x2], tracker  registers        | E
     +--[L1 replay x2][L1 reorder x4]------------------------------+
     south: reference and event streams, APB, clocks, test

- Each link's replay and reorder macros stand against its edge in data-flow
  order: replay nearest the PHY pins on the west, then the reorder buffer
  toward the reassembler. The two delay macros of each link stand in the
  middle band beside the decoder.
- The reference macros stand flush east under the keep-out as two facing
  pairs, with their channels open toward the reassembler.
- Macros stay upright (R0 or MY), with their pins on M4 facing a channel and
  room for about five hold buffers on each input.
- The symbol ports are on the west edge, link 0 to the north. The streams,
  APB, clocks, resets and test ports are on the south edge, with ``core_clk``
  just east of the link 1 macros.
- Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps
  across the macros' M4 supply pins, and M7 and M8 straps. Every rail and
  strap on M1 to M5 stops at the keep-out's edge. The M8 straps are the
  block's supply pins.

RTL freeze
----------

The RTL is frozen at commit 39f04ca. From there on the outline below is
fixed, and a change to the RTL needs a reason from a report, a review or a
failing test. The figures come from the synthesis and floorplan of the second
full pass (runs record 05).

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - Standard cells after synthesis
     - 74,639 cells, 10,322.6 um2
   * - Macros
     - 20, 14,981.1 um2
   * - Die
     - 260.442 by 200.340 um (1.30:1)
   * - Core
     - 258.282 by 198.180 um, 1.08 um inside the die
   * - Keep-out
     - 50.220 um square in the core's northeast corner
   * - Starting utilization
     - 51.9%

Clock tree
----------

``core_clk`` enters on the south edge and is balanced across the two link
regions, so that the registers at the PHY ports of both links arrive near
the mean clock arrival. Each macro's clock pin is driven by its own copy of
the nearest register leaf's buffer, on that leaf's input net, so that the
macros arrive with the registers around them. A clock gate is copied so that
each copy drives at most 16 registers within a span of 30 um, because the
clock pins' slew limit is 60 ps at TT. The trunks take double spacing, and
three times the minimum width on M6 and M7, where the kit forbids an even
multiple. ``apb_clk`` has its own small tree.

Late change
-----------

After sign-off and freeze, per-channel counts of uncorrectable codewords and
retransmissions are added by an ECO, beside the reorder buffers and in the
reserved APB range of each link. The frozen design already provides what they
need: link packets never mix channels, the link header has its own check, the
tracker reports every codeword's status, header check, number, channel and
type and every packet given up, and replays are counted on receipt. A codeword
whose header check fails is counted per link as unattributed.

The counts take the tracker's codeword report in the same cycle as the frozen
link counters do, so a snapshot holds them and ``REPLAYS_RECEIVED`` from one
instant. Each link gets nine one-bit increment registers, nine 32-bit counters
and nine snapshot registers, 585 flip-flops a link and 1,170 in all. The snapshot registers
share the frozen snapshot clock gate. In the APB block the new words join the
read multiplexer and the set of counter registers that are refused while the
core is not ready.

The frozen RTL, scripts and database stay as they are, and ``make`` still
builds the frozen release. The ECO is built as follows.

#. The patches in ``eco/`` are applied to a copy of the sources, which is
   synthesized with the frozen flow's own script, so every frozen register
   keeps its name.
#. ``flow/eco_cones.tcl`` takes from that netlist the fan-in cone of each new
   register and of each register listed in ``eco/changed_registers.txt``, back
   to registers, ports and macros.
#. ``flow/eco.tcl`` copies those gates and registers into the frozen routed
   database (``flow/eco_patch.tcl``), moves the changed registers onto their
   new cones and removes the frozen gates that then drive nothing. No frozen
   cell moves, and from then on none is resized or removed.
#. Each link's new registers are placed in a band along the inner edge of its
   reorder macros. The copied gates are spread by the global placer with every
   other cell held.
#. The new registers are grouped by the clock tree step's own rule
   (``flow/clock_groups.tcl``: at most 16 registers within a 30 um span).
   Each group is clocked by a copy of the nearest leaf buffer, or of the
   snapshot clock gate, hung on that leaf buffer's input net and placed among
   the group's registers, so the new registers arrive with the frozen
   leaves. The gate copies of each link take the snapshot enable from a
   buffer of that link's own, placed among them.
#. Each link has a scan enable buffer fed by the buffer behind the
   ``scan_en`` port. It drives one buffer for each group of new registers,
   which drives the scan enable of the group's registers and of its gate
   copy.
#. The new registers are shared among the 16 core chains so that every chain
   ends equally long, each chain taking a run of them in order of x, one
   link's band after the other. The run goes just ahead of the chain's last
   frozen register, which keeps driving the scan output.
#. Every signal net is routed anew, as the frozen flow routed it. Repair
   against the global routes may add only buffers and hold cells, and
   repairs hold only where it is missed. A frozen cell that repair resizes
   gets its master back and dont_touch, and repair runs again to buffer
   around it. A frozen cell whose master then differs fails the stage.
#. ``flow/eco_fix.tcl`` repairs slew, setup and hold on the extracted ECO
   database with buffers only, to the flow's slew and setup margins and a
   hold margin of 10 ps. The global router then routes only the nets that
   repair changed, and every other net keeps the guides of the ECO's own
   global route. Every signal net is routed again in detail along its
   guides, so the unchanged nets keep the routes on which repair judged
   them. A second round at the limits runs on the result and is not
   written. It reports how many buffers it would add, which must be none.

The ECO's hand-off views are written by the frozen design's own targets.
``flow/eco_netlist.tcl`` applies the same patch to the frozen synthesized
netlist. This logical ECO netlist is the reference of the equivalence check,
so every unchanged unit is compared with its own frozen gates.

``signoff/pickering_pec_eco.toml`` signs off the ECO to the frozen design's
limits, with a ``[frozen]`` table that holds the ports, pins, pin order,
outline and placement of the frozen database. The late change adds its own
targets. The figures named ``bench_*`` are the sign-off's, from ``FIGURE``
lines that the patched testbench prints at the end of each run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Measured by
   * - Per-channel counts equal to the testbench's reference in every run
     - no mismatch
     - ``bench_max_channel_count_mismatches``
   * - Every run compares each of the 18 per-channel counts (nine a link) at
       each of its counter checks, of which the bench makes at least four a run
     - at least 72 comparisons a run
     - ``bench_min_channel_counts_compared``
   * - Some run counts uncorrectable codewords and retransmissions by channel
     - at least 1 of each
     - ``bench_max_channel_uncorrectable_counted``,
       ``bench_max_channel_retransmissions_counted``
   * - Count registers beside their link's reorder macros
     - within 50 um of the nearest macro of the link
     - ``make signoff-count-placement``
   * - Every frozen limit
     - as the frozen design
     - ``signoff run signoff/pickering_pec_eco.toml``

Known defects
-------------

Releases 1.0 (the frozen release) and 1.1 (the ECO release of the late
change) have two known defects. Neither touches the links, the
decoding or the comparison of lines. Release 1.2 fixes both (see "Defect
ECO"). The testbenches of releases 1.0 and 1.1 check the defective behaviour
exactly, so a change to it is noticed.

.. list-table::
   :header-rows: 1
   :widths: 14 32 27 27

   * - Defect
     - Effect in releases 1.0 and 1.1
     - Seen by
     - Release 1.2
   * - ``EVT_DROPPED`` undercount
     - In every cycle in which both links drop an event record while 15
       earlier drops still wait to be counted, one record is left out of
       ``EVT_DROPPED``
     - Software that reads ``EVT_DROPPED`` while both links give records in
       nearly every cycle and ``evt_tready`` is held low
     - Every dropped record is counted
   * - APB phases taken without ``apb_penable``
     - An access whose completion falls in a setup phase longer than one
       cycle raises ``apb_pready`` there and is performed again
     - Only a requester that breaks AMBA APB. Every compliant requester is
       served correctly
     - The completer acts only in the access phase

The event queue of releases 1.0 and 1.1 reports its drops as a pulse of one
record per cycle. When both links drop a record in one cycle, the second
waits in a 4-bit backlog, and the backlog stops at 15. It shrinks by one in
each cycle in which no record is dropped, so it fills only when both links
give records in nearly every cycle for more than 15 cycles. Ordinary frames
give a record every few tens of cycles and never fill it. A payload of short
packets, such as a run of frame ends, does. The bench's ``test=backpressure``
run forges one such packet of 55 frame ends on both links in the same cycle
while the queue is full. ``EVT_DROPPED`` then reads 112 where 152 records
were dropped, 40 short, one for each burst cycle after the 15th (``signoff
run signoff/pickering_pec.toml --only lock,design,bench,coverage``, ``FIGURE
evt_dropped_undercount``). A drop can also be counted up to 15 cycles late,
so a snapshot taken during such a burst puts it in the next interval. The
link counters ``LINES_CHECKED``, ``FRAMES``, ``FORMAT_ERRORS`` and ``LOST``
count every record whether or not it is dropped. To get the exact number of
dropped records from these releases, take their sum over both links after
the event stream has drained, and subtract the records that you received.

The APB completer of releases 1.0 and 1.1 decides each access from
``apb_psel`` and its own ``apb_pready`` and never reads ``apb_penable``. A
compliant requester gives a setup phase of exactly one cycle, so the decision
always falls in it. The ``test=registers`` run drives the pins with
back-to-back transfers that hold ``apb_psel`` high, wait states behind a
configuration update and a snapshot, and idle cycles in which the other pins
change, and each completes as the interface document states. With a setup
phase of three cycles, ``apb_pready`` is high in the second, and a read is
performed twice. A configuration write with a two-cycle setup waits for its
own update and then sends a second one. Read data and register values stay
correct, but an access with side effects, such as a ``CTRL`` write, can be
repeated.

Release 1.2 has three known defects, which release 2.0 mends:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Defect
     - Effect in release 1.2
   * - Early repeated request when a run grows
     - When numbers join a run of missing numbers that has already been
       requested, the tracker asks for the run again in the next uplink word
       instead of at the request's timeout
   * - Format error keeps the line number
     - After a format record the context keeps its line number, so a long
       packet taken after it resumes, with no line start or frame start
       between, is compared with that line's reference
   * - Core reset reaches the APB completer unsynchronized
     - The completer's decisions on counter accesses and ``CTRL`` writes see
       an assertion of ``core_rst_n`` as it happens, so an access decided at
       the ``apb_clk`` edge near that assertion can complete with an
       undefined response

Defect ECO (release 1.2)
------------------------

Release 1.2 fixes both known defects by a functional ECO on the routed
database of release 1.1, the database that the chip holds. Outline, pins and
macro placement stay, as for the late change. Releases 1.0 and 1.1 stay
buildable from the same checkout and keep their sign-off.

Fixed behaviour
~~~~~~~~~~~~~~~

``EVT_DROPPED`` counts every dropped record exactly. The event queue reports
the number of records dropped in each cycle (0 to ``LINKS``) as a 2-bit
count, and the counter adds it whole, so there is no backlog and no record
waits. A record is counted three ``core_clk`` cycles after the cycle in which
it is dropped. A snapshot therefore holds every record dropped up to the
third cycle before it, and with ``CLEAR`` the counter restarts from the
records dropped two cycles before the copy, so a drop in the cycle of a
snapshot or a clear, or in the two cycles before it, is counted once, in the
next interval. Like every counter, the register is 32 bits wide and wraps,
and since it can add two in a cycle it can step over 0xFFFFFFFF, for example
to 1. The interface document gives the counter's equation.

The APB completer acts only in the access phase, with ``apb_psel`` and
``apb_penable`` both high. It decides the access in the first access-phase
cycle in which it can, and raises ``apb_pready`` in the cycle after, so every access takes
at least three ``apb_clk`` cycles, one more than in releases 1.0 and 1.1.
``apb_pready`` stays low through a setup phase of any length, and each access
is performed once. Writes, ``CTRL`` commands and the error response are
decided in the access phase alone. ``apb_prdata`` is loaded in every cycle of
a selected transfer until it completes, in the setup phase too, as in
releases 1.0 and 1.1. No register has a side effect on read, so this is
harmless, and it leaves the read multiplexer as it is. Counters are cleared
only by a ``CTRL`` write with ``CLEAR``, never by a read.

The bench's ``test=backpressure`` run on release 1.2 forges the same burst
and checks that ``EVT_DROPPED`` equals every record dropped. Its register
accesses take a cycle longer, which moves the burst against the full queue,
so 166 records are dropped there, and all 166 are counted (``FIGURE
evt_dropped_undercount 0``). A snapshot with ``CLEAR`` falls inside the
burst, and its two readings add up to the records dropped.

Registers and gates that change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Registers
     - Count
     - Change
   * - ``u_reassembler.u_events.drop_backlog``
     - 4 removed
     - The backlog and its gates are taken out
   * - ``u_reassembler.stat_evt_dropped``
     - 1 changed
     - Bit 0 of the count of records dropped in the cycle
   * - ``u_reassembler.stat_evt_dropped_upper``
     - 1 new
     - Bit 1 of that count
   * - ``u_regs.u_counters.dropped_upper``
     - 1 new
     - Bit 1 of the registered count, beside ``global_increment[0]``
   * - ``u_regs.u_counters.global_count[0]``
     - 32 changed
     - ``EVT_DROPPED`` adds the 2-bit count
   * - ``u_regs.u_apb.pready_q``, ``command_wait``, ``u_regs.apb_pslverr``
     - 3 changed
     - Completion, command start and error response in the access phase
   * - ``u_regs.u_update.request``, ``command_load``, ``command_snapshot``,
       ``command_clear``
     - 4 changed
     - Configuration updates and commands issued in the access phase
   * - Clock gates of the 12 link configuration words and of ``SCRATCH``
     - 13 changed
     - Write enables in the access phase

The read data registers ``apb_prdata`` and the read multiplexer keep their
gates. The input ``apb_penable``, which reached no cell in releases 1.0 and
1.1, now drives the completer's decision. It has the budget of the other APB
inputs.

How the ECO is built
~~~~~~~~~~~~~~~~~~~~

The ECO is all-layer. The base database holds no spare cells, so the new
registers and gates are added and placed beside the logic that they change,
and every signal net is routed again along its kept guides. It reuses the
late change's scripts with release 1.1's routed database, release 1.1's
logical netlist and the patch as inputs.

#. The fix's patches in ``eco/fix/`` are applied on top of the late change's
   patches to a copy of the sources, which is synthesized with the frozen
   flow's own script.
#. ``flow/eco_cones.tcl`` takes the fan-in cone of each new register, of
   each register and clock gate listed in ``eco/fix/changed_registers.txt``,
   back to registers, ports and macros, against release 1.1's logical
   netlist. The registers that the fix removes are listed in
   ``eco/fix/removed_registers.txt``, and the step fails if any other
   register of release 1.1 is missing.
#. ``flow/eco.tcl`` copies the cones into release 1.1's routed database,
   moves the changed registers and clock gates onto their new cones, removes
   the listed registers and sweeps the gates that then drive nothing. The
   clock tree step split large gates into copies that share one enable net
   (``u_icg``, ``u_icg_1`` and so on), so every copy named after a changed
   gate moves with it, and the stage fails on a copy named otherwise. A copy
   left on its old enable would fail sign-off's proof that the layout's
   netlist equals the logical netlist, register clocks included. No cell of release 1.1 moves, and from then on none is
   resized or removed.
#. A new register that belongs to no link is placed at the middle of the
   cells that it connects to. The copied gates are spread by the global
   placer with every other cell held.
#. Each group of new registers is clocked by a copy of the nearest leaf
   buffer of the ungated ``core_clk`` tree, hung on that leaf buffer's input
   net and placed among the group's registers. Its scan enable comes from a buffer of its own, fed by the
   buffer behind the ``scan_en`` port.
#. A removed register leaves its chain, its predecessor's output joined to
   its successor's scan input. The new registers join only ``core_clk``
   chains, stitched just ahead of a chain's last register of release 1.1,
   which keeps driving the scan output. The runs record lists the chain
   lengths of release 1.2.
#. Repair against the global routes leaves alone every net that the patch
   does not change, since those nets met the limits in release 1.1 and the
   global route overstates long ones, and it uses hold cells for hold
   alone. The post-route fix and its second round then run as for the late
   change, and every signal net is routed along its kept guides.

The hand-off views are written by the frozen design's own targets. The
reference of the equivalence check is release 1.1's logical netlist with the
same patch applied by ``flow/eco_netlist.tcl``.

``signoff/pickering_pec_fix.toml`` signs off release 1.2 to the frozen
design's limits, with a ``[frozen]`` table that starts from release 1.1's
routed database and holds its ports, pins, pin order, outline and placement.
The cells that the fix removes from release 1.1, registers and swept gates,
are listed as exceptions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Measured by
   * - Dropped records left out of ``EVT_DROPPED``, or counted twice, in
       every run
     - 0
     - ``bench_max_evt_dropped_undercount``,
       ``bench_min_evt_dropped_undercount``
   * - Accesses performed more than once, in every run
     - 0
     - ``bench_max_apb_repeated_accesses``
   * - Some run drops two records a cycle for longer than the old backlog
     - at least 16 such cycles
     - ``bench_max_evt_double_drop_cycles``
   * - Some run gives setup phases of two to four cycles on every kind of
       access (counter reads, configuration writes, CTRL writes with and
       without CLEAR; the bench fails a run that misses a kind)
     - at least 121 such accesses, the count of the registers run
     - ``bench_max_apb_long_setup_accesses``
   * - The late change's count targets
     - as for release 1.1
     - as for release 1.1
   * - Every frozen limit
     - as the frozen design
     - ``signoff run signoff/pickering_pec_fix.toml``

Speed grade 1.0 GHz (release 2.0)
---------------------------------

Release 2.0 is a second speed grade of the block, for links that run at
8.0 GBd. It has the function of release 1.2 with that release's three known
defects mended (patches in ``eco/mend``, see "Known defects"), and is
implemented anew from synthesis as level ``pickering_pec_1g`` (configuration
``signoff/pickering_pec_1g.toml``, build folder ``build/pickering_pec_1g``),
in the outline, pins and keep-out of release 1.2, so it takes the same place
in the chip. Releases 1.0 to 1.2 stay buildable and signed off from the same
checkout.

Clock
~~~~~

``core_clk`` is the symbol rate times four bits, over a 32-bit word:
8.0 GBd x 4 bits / 32 bits = 1.0 GHz, a period of 1.000 ns. A link still
carries one word per cycle, now 32 Gb/s. The block keeps its uncertainty of
32 ps for setup and 8 ps for hold. ``apb_clk`` and both clocks in scan shift
stay at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Release 2.0
   * - ``core_clk``
     - 937.5 MHz (1066.6 ps)
     - 1.0 GHz (1000 ps)
   * - Symbol rate and data rate per link
     - 7.5 GBd, 30 Gb/s
     - 8.0 GBd, 32 Gb/s
   * - ``apb_clk``, scan shift
     - 100 MHz
     - 100 MHz
   * - Uncertainty, setup and hold
     - 32 ps, 8 ps
     - 32 ps, 8 ps
   * - Port skew at the port registers
     - at most 53.3 ps
     - at most 50.0 ps (5% of the period)
   * - PHY symbol ports, left inside the block
     - 1066.6 - 375 - 32 = 660 ps
     - 1000 - 375 - 32 = 593 ps
   * - AXI4-Stream ports, left inside the block
     - 1066.6 - 530 - 32 = 505 ps
     - 1000 - 530 - 32 = 438 ps
   * - APB, left inside the block
     - 5.47 ns
     - 5.47 ns
   * - Macro power for the IR analysis (256x64, 256x128, 64x64)
     - 2.0, 3.0 and 1.2 mW
     - 2.13, 3.20 and 1.28 mW

The outside budgets stay at 375, 530 and 4,500 ps, because the delays of the
PHY and of the host fabric do not shrink with the block's clock. The whole
cut of 66.6 ps therefore falls on the paths inside the block.

Everything else stays as in release 1.2: the function, which the locked
testbench and its patches fix, the die and core, the keep-out and the layers
that it blocks, the pins and their order, the landing points of the chip
grid, signals on M1 to M7, and every other target (setup at SS with 5% OCV,
hold at SS and FF, SLVT at most 28% of cells, static IR drop at most 3% per
rail, clock pin slew at TT at most 60 ps, one word per cycle on each link and
at most 100,000 cells). Macro placement, the block's own power grid and
everything inside the core may be redesigned for the shorter period.

The RTL may change for timing only where the locked testbench passes
unchanged. Such a change, like the mends, is a patch on top of the defect
fix's patches, which make applies to a copy of the sources.

Decoder latency
~~~~~~~~~~~~~~~

The decoder keeps its pipeline of 25 cycles. The testbench checks exactly
25 cycles, and the locked goal allows at most 27. The 25 cycles take 26.67 ns
at 937.5 MHz and 25.0 ns at 1.0 GHz. A decoder path that misses must
therefore be fixed by placement, sizing or logic restructured within its own
stage, never by a further stage.

Starting utilization and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die, core and keep-out are release 1.2's, so the starting utilization
follows from the netlist and is not solved for. Release 1.2's sources give
the same netlist at 1.000 ns as at 937.5 MHz (79,341 cells, 10,947.3 um2 of
cell area), because the mapping script optimizes for delay whatever the
target. With the mends the grade's netlist has 79,747 cells and
10,992.2 um2 (runs record 13). With the 20 macros (14,981.1 um2) it fills
53.26% of the placeable area at the floorplan, against 51.88% for release
1.0. The placeable area is the core less the part of the keep-out that lies
in it, 48,771.6 um2.

The grade carries spare cells for metal-only fixes. They are added after
global placement, one group at each point of an 8 by 8 grid over the core,
and a group is left out where its grid cell lies wholly in the keep-out. Each
group sits at the free site nearest its grid point, clear of the macros and
their halo.

.. list-table:: Spare cell group
   :header-rows: 1
   :widths: 30 40 30

   * - Kind
     - Cell
     - Per group
   * - Inverter
     - ``INVx1``
     - 2
   * - NAND and NOR
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
   * - AND-OR and OR-AND
     - ``AO21x1``, ``AO22x1``, ``OA21x2``
     - 1 each
   * - Exclusive OR
     - ``XOR2x2``
     - 1
   * - Buffer
     - ``BUFx2``, ``BUFx4``
     - 1 each
   * - Flip-flop
     - ``DFFHQNx1``
     - 1
   * - Tie-low
     - ``TIELOx1``
     - 1

The kit has no multiplexer cell, so a 2:1 multiplexer is made from a group's
``AO22x1`` and its second inverter on the select. All cells are of the LVT
flavour, which the flow gives to flops, ties and clock buffers.

Every input of a group, the flop's D and clock included, is tied to the
group's own tie-low cell, and the outputs are left open. The gates, buffers,
tie cells and tie nets are marked dont_touch, so that repair never reuses or
removes them. The flops are not, because a dont_touch flop can stop the clock
tree builder. A spare flop has no scan input, so it stays out of the scan
chains, and its tied clock keeps it off the clock tree. The spares are in the
layout netlist and the GDS, so LVS sees them as placed. They have no output
load, so they add no logic for equivalence. The constraint check skips the
spare flops' clock pins, which are constant by design.

With 62 groups (grid cells 6_7 and 7_7 lie in the keep-out), the spares are
744 cells and 77.7 um2, 0.16 points of the starting utilization (53.42%
with them). The list of spare cells, with their positions and tie nets, is
written with the hand-off views (``spare_cells.tsv``).

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

The grade is held to every limit of release 1.2 at the new period, and to
the goals that show the bench reaching the fixed cases. The bench is release
1.2's with the mends' two new runs, which go in one run of the bench, and
runs at 1.0 ns because sign-off gives it the period of the grade's first
clock. It fails a run itself if a counter check or a kind of long setup is
missing. The figures below come from its twelve runs at 1.0 ns in the
record run of runs record 13.

.. list-table::
   :header-rows: 1
   :widths: 44 22 18 16

   * - Target
     - Limit
     - Bench at 1.0 ns
     - Measured by
   * - Words per 1000 cycles on each link
     - at least 1000
     - 1000
     - ``bench_link_words_per_kcycle``
   * - Decoder latency
     - at most 27 cycles
     - 25
     - ``bench_decoder_latency_cycles``
   * - Dropped records left uncounted or counted twice, every run
     - 0
     - 0
     - ``bench_max_evt_dropped_undercount``, ``bench_min_evt_dropped_undercount``
   * - Accesses performed more than once, every run
     - 0
     - 0
     - ``bench_max_apb_repeated_accesses``
   * - Per-channel count mismatches, every run
     - 0
     - 0
     - ``bench_max_channel_count_mismatches``
   * - Per-channel comparisons, every run
     - at least 72
     - 72
     - ``bench_min_channel_counts_compared``
   * - Uncorrectable codewords and retransmissions counted by channel
     - at least 1 of each in some run
     - 25 and 59
     - ``bench_max_channel_uncorrectable_counted``,
       ``bench_max_channel_retransmissions_counted``
   * - Cycles of two drops beyond the old backlog
     - at least 16 in some run
     - 55
     - ``bench_max_evt_double_drop_cycles``
   * - Setup phases of two to four cycles on every kind of access
     - at least 121 in some run
     - 121
     - ``bench_max_apb_long_setup_accesses``
   * - Outline of release 1.2
     - 52,170 to 52,180 um2
     - 
     - ``die_area_um2``, ``make check-slot``
   * - Port skew at the port registers
     - at most 50.0 ps
     - 
     - Sign-off ``clocks``

The locked limits bound the comparisons and long setups at 18 and 4. The
configuration adds the bench's own reach as above, as for release 1.2.

Timing budget at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

The budget below gives the setup slack that the released layouts would have
at 1.000 ns with nothing else changed. It was measured by
``scripts/timing_budget.tcl`` at SS on the routed database and the extracted
SS parasitics of release 1.0 (the frozen layout of runs record 06) and of
release 1.2 (runs record 11), with the functional constraints and
``core_clk_period`` set to 1000, the clock tree propagated and the port
budgets taken from the mean clock arrival as in sign-off. At the released
1066.6 ps the same script reads +75.7 ps and +66.1 ps, the recorded sign-off
figures of the two releases. To measure a layout, run from the top of the
checkout:

.. code-block:: text

   DATABASE=<route/final.odb> SPEF=<finish/pickering_pec_ss.spef> \
   SDC=<functional constraints> OUTPUT=<table.tsv> \
   openroad -no_init -no_splash -exit -threads 2 scripts/timing_budget.tcl

The script writes one row for each group: its endpoints, how many fail and
how many come within 20 ps, the worst slack, and the worst path's start, end
and delay split as ``report_checks`` gives it. It fails if a group or one of
its name patterns matches nothing, if an input file is missing, or if a
failing endpoint or the block's worst path falls in no group. A path belongs
to the first group in the table that it matches.

.. list-table:: Setup slack at SS and 1.000 ns, nothing else changed
   :header-rows: 1
   :widths: 16 30 11 11 32

   * - Group
     - Paths
     - Release 1.0
     - Release 1.2
     - Planned fix
   * - ``ref_gates``
     - ``ref_tdata``, ``ref_tvalid``, ``ref_tlast`` to clock-gate enables
       (the loader's beat gates)
     - +9.1 ps
     - -0.5 ps (2 failing)
     - Placement of the loader beside its pins, with useful skew on the
       beat gates as the reserve (below)
   * - ``ref_inputs``
     - The same ports to registers
     - +51.6 ps
     - +4.3 ps
     - The same placement. Release 1.1's buffer chain is not carried over
   * - ``ref_outputs``
     - Registers to ``ref_tready``
     - +64.2 ps
     - +61.0 ps
     - None
   * - ``evt_inputs``
     - ``evt_tready`` to registers
     - +20.7 ps
     - +17.8 ps
     - Sizing of the event queue's count logic within the SLVT share
       (below)
   * - ``evt_outputs``
     - Registers to ``evt_tdata``, ``evt_tvalid``, ``evt_tlast``
     - +21.8 ps
     - +26.1 ps
     - None
   * - ``phy_inputs``
     - ``phy_dl_rx_*``, ``phy_ul_rx_*`` to registers
     - +237.8 ps
     - +233.9 ps
     - None
   * - ``phy_outputs``
     - Registers to ``phy_dl_tx_*``, ``phy_ul_tx_*``
     - +321.9 ps
     - +339.3 ps
     - None
   * - ``reset_fanout``
     - Synchronized core reset to registers and clock-gate enables
     - +63.9 ps
     - +31.5 ps
     - None
   * - ``ribm``
     - Into ``pec_dec_ribm`` (the Berlekamp-Massey loop)
     - +145.3 ps
     - +130.5 ps
     - None
   * - ``chien_forney``
     - Into ``pec_dec_chien`` and ``pec_dec_forney``
     - +107.4 ps
     - +84.8 ps
     - None
   * - ``syndrome``
     - Into ``pec_dec_syndrome``
     - +347.6 ps
     - +339.6 ps
     - None
   * - ``crc``
     - Into the registers behind ``pec_crc16_word``, ``pec_crc8`` and
       ``pec_asm_crc``
     - +199.5 ps
     - +161.2 ps
     - None
   * - ``compare``
     - Into ``pec_asm_compare``
     - +104.1 ps
     - +97.2 ps
     - None
   * - ``clock_gates``
     - Registers to the other clock-gate enables
     - +189.8 ps
     - +167.9 ps
     - None
   * - ``macros``
     - Into and out of the macro pins
     - +122.8 ps
     - +120.7 ps
     - None
   * - ``crossings``
     - ``apb_clk`` to ``core_clk`` and back, bounded by one destination
       period
     - +674.8 ps
     - +607.4 ps
     - None
   * - ``resets``
     - ``core_rst_n``, ``apb_rst_n``, bounded by one ``core_clk`` period
     - +282.8 ps
     - +299.8 ps
     - None
   * - ``scan_ports``
     - ``scan_in`` and ``scan_out`` in the functional mode
     - +244.1 ps
     - +232.2 ps
     - None
   * - ``apb``
     - ``apb_clk`` to ``apb_clk``
     - +4602.8 ps
     - +3900.2 ps
     - None
   * - ``core_other``
     - Every other ``core_clk`` path
     - +170.4 ps
     - +121.7 ps
     - None

Every ``core_clk`` group loses 66.6 ps against the released period, and the
APB paths keep their slack. Only the two stream input groups fail or come
within 20 ps. The Berlekamp-Massey loop, the decoder's planned critical path,
keeps more than 130 ps on both layouts.

Stream input to the beat gates
""""""""""""""""""""""""""""""

The worst path of every release runs from ``ref_tvalid`` to the enable of
``u_reassembler.u_loader.u_beat_gate.u_icg_13``. Of the 438 ps that the
budget leaves inside the block, the clock gate takes a setup of 66 ps, and
its clock arrives 73 to 78 ps before the register that the port budget counts
from, because a gate stands one gate delay above the registers that it
clocks. The rest is the data path:

.. list-table:: ``ref_tvalid`` to the beat gate at 1.000 ns, in ps
   :header-rows: 1

   * - Part
     - Release 1.0
     - Release 1.2
   * - Left inside the block
     - 438.00
     - 438.00
   * - Gate clock ahead of the budget's reference register
     - 72.55 (321.27 - 248.72)
     - 78.02 (333.81 - 255.79)
   * - Clock gating setup (``ICGx4``)
     - 65.85
     - 65.78
   * - Data path over 8 cells
     - 290.46, of which 38.0 in wires
     - 294.67, of which 40.6 in wires
   * - Slack
     - +9.14
     - -0.48

``ref_tvalid`` enters the south edge at x = 191.7 um, and the 14 beat gates
stand among their write registers between the reference banks, at y = 110 to
138 um, 167 um away. The path passes the port buffer, the reset gate of the
valid, a ``BUFx3`` that drives the wire north (75 to 77 ps with its wire),
the take and enable logic, and three buffers that spread the enable over the
14 gate copies. The released layouts were sized for 1066.6 ps, so the first
fix is a new implementation at 1.000 ns, whose repair sizes this path and
gives it SLVT cells within the share. If that leaves the path within 20 ps,
the next fix is placement. The loader, its take and enable
logic, its beat gates and its write registers are placed south of the
reference banks, beside the ``ref_t*`` pins (x = 188.6 to 248.7 um), so that
the port paths stay short. The 128-bit write then leaves from registers and
crosses to the banks within a full cycle. The worst of those paths in release
1.2, in the ``macros`` group, has +120.7 ps over 45 um, and the placement
must keep them positive over the longer distance. The same placement also
serves ``ref_inputs``. In release 1.2 its worst path is ``ref_tdata[124]``,
which still carries the five buffers that release 1.1's repair put on a 214
um route (runs record 11). A new implementation does not carry them, and on
release 1.0 the worst of the group is +51.6 ps.

If placement too leaves the beat gates within 20 ps, the clock tree hangs
them up to 20 ps later. This useful skew is taken from the early gate clock
above. A later gate clock gives the enable that much more time, and the
``ref_tdata`` paths into the write registers gain the same, since those
registers are clocked through the gates. The write to the banks loses it, and
so does hold from the ``ref_t*`` inputs, whose outside minimum is 0 ps, so
you must check hold at SS and FF again after such a change.

Event stream ready
""""""""""""""""""

``evt_tready`` reaches ``u_reassembler.u_events.count[0]`` over 18 um, so
distance plays no part. Of its 344.8 ps of data path in release 1.2, 340.6 ps
are the delays of the port's driver and of 7 cells: the port buffer, the
reset gate of the ready, the AND that forms the pop, a ``BUFx2`` that spreads
the pop (70.9 ps), and the count's adder, two ``XNOR2`` gates (77.4 and 45.4
ps) and the synchronous reset. The planned fix is sizing within the SLVT
share. The cone of a few cells takes stronger cells and SLVT, out of a share
of which release 1.2 uses 13.86%. Should that not give 20 ps, the count can
take both of its next values before the pop is known and select with it. That
is an RTL change that keeps the function, patched as above and checked by the
unchanged testbench.

What was not measured
"""""""""""""""""""""

The budget is a setup check at SS on layouts built for 1066.6 ps. It does not
say what placement, the clock tree and repair will do at 1.000 ns, and it
does not cover hold, slew or the scan shift mode. Every figure through a
macro is an estimate, because the macros have typical views only.
