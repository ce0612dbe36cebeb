Pickering-PEC interface
=======================

This document states what you see at every port and register of
``pickering_pec``. A verification engineer should be able to build a complete
checker from it. Numbers that a test needs are given here once.

Ports
-----

Per-link buses carry link *n* in bits ``[32n+31:32n]``, and one-bit signals in
bit *n*. ``LINKS`` is 2. Every functional port except the APB ports is timed by
``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``
     - in
     - 937.5 MHz (1066.6 ps), 1.0 GHz (1000 ps) in release 2.0
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously
   * - ``apb_clk``
     - in
     - 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asserted asynchronously
   * - ``phy_dl_tx_data[32*LINKS-1:0]``
     - out
     - Downlink word, eight PAM-16 levels
   * - ``phy_dl_tx_start[LINKS-1:0]``
     - out
     - High with word 0 of each codeword
   * - ``phy_dl_rx_data[32*LINKS-1:0]``
     - in
     - Received downlink word
   * - ``phy_dl_rx_start[LINKS-1:0]``
     - in
     - High with word 0 of a received codeword
   * - ``phy_dl_rx_valid[LINKS-1:0]``
     - in
     - PHY locked; the word is valid
   * - ``phy_ul_tx_data[32*LINKS-1:0]``
     - out
     - Uplink message
   * - ``phy_ul_tx_valid[LINKS-1:0]``
     - out
     - One-cycle strobe of an uplink message
   * - ``phy_ul_rx_data[32*LINKS-1:0]``
     - in
     - Received uplink message
   * - ``phy_ul_rx_valid[LINKS-1:0]``
     - in
     - One-cycle strobe of a received uplink message
   * - ``ref_tdata[127:0]``, ``ref_tvalid``, ``ref_tlast``, ``ref_tready``
     - in/out
     - AXI4-Stream reference input
   * - ``evt_tdata[63:0]``, ``evt_tvalid``, ``evt_tlast``, ``evt_tready``
     - out/in
     - AXI4-Stream event output
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - APB4 requester signals, timed by ``apb_clk``
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - APB4 completer signals
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode; both 0 in functional use
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in/out
     - Scan chains 0 to 15 on ``core_clk``, chain 16 on ``apb_clk``

The PHY ports have no back-pressure. The downlink transmitter sends a word in
every ``core_clk`` cycle once the core is ready, and the receiver accepts a
word in every cycle. Until the core is ready, ``phy_dl_tx_data`` and
``phy_dl_tx_start`` are 0.

Downlink codeword
-----------------

Each link packet is protected by a Reed-Solomon RS(240,224) code over GF(2^8)
and sent as one codeword of 60 words.

.. list-table::
   :header-rows: 1

   * - Item
     - Definition
   * - Field
     - GF(2^8) with primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D),
       primitive element alpha = 0x02
   * - Generator
     - g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^15)
   * - Code
     - Systematic, 224 information bytes m0 to m223, 16 parity bytes,
       t = 8 correctable symbols
   * - Byte order
     - Codeword byte c_i is the coefficient of x^(239-i). Bytes c0 to c223 are
       m0 to m223. Bytes c224 to c239 are the remainder of
       m(x) x^16 mod g(x), highest power first
   * - Words
     - Word k (0 to 59) carries bytes 4k to 4k+3, byte 4k+i in bits
       ``[8i+7:8i]``. Word 0 is marked by the start strobe

The words are then scrambled and mapped to levels.

.. list-table::
   :header-rows: 1

   * - Item
     - Definition
   * - Scrambler
     - Additive, x^15 + x^14 + 1. The register s1 to s15 is loaded with
       1 0 0 1 0 1 0 1 0 0 0 0 0 0 0 at word 0 of every codeword. Each step
       gives o = s14 xor s15 and then shifts s15..s2 = s14..s1, s1 = o
   * - Bit order
     - Bit j of word k is stream bit 32k + j and is XORed with output o
       number 32k + j, counting from 0. Words 0 and 1 are XORed with
       0x2C106FC0 and 0xC9C51D0C
   * - Symbols
     - Nibble m of the word (bits ``[4m+3:4m]``) is symbol m. Symbol 0 is sent
       first
   * - PAM-16 map
     - Each symbol is the level index L (0 lowest, 15 highest) on the port.
       Level L carries the four bits v = L xor (L >> 1), so neighbouring
       levels differ in one bit. The transmitter sends the L whose Gray code
       is the scrambled nibble, and the receiver takes v = L xor (L >> 1)

A level that is received one step off changes one bit, so it damages one
codeword byte.

Receive framing
~~~~~~~~~~~~~~~

The receiver takes a word only while ``phy_dl_rx_valid`` is high. A codeword
starts at a word with ``phy_dl_rx_start`` high and is complete after 60 valid
words with no further start among them. Valid words outside a codeword, before
the first start or after a complete codeword and before the next start, are
ignored. A codeword is discarded, and counted as a framing error, when
``phy_dl_rx_valid`` falls inside it or a new start arrives before its 60th
word. Cycles with ``phy_dl_rx_valid`` low between complete codewords are
allowed.

Decoding and latency
~~~~~~~~~~~~~~~~~~~~

The decoder corrects up to eight damaged bytes of a codeword. A codeword is
uncorrectable when its error locator has a degree over eight or fewer roots in
the codeword's positions than its degree. A codeword with more than eight
damaged bytes can also be miscorrected into another valid codeword. The link
header check then rejects it in most cases. The information words of an
uncorrectable codeword are not defined: they are passed on as received, after
demapping and descrambling, except that bytes at roots already found may have
been changed. The degree of the error locator is the power of its highest
nonzero coefficient.

The decoder latency is the number of ``core_clk`` cycles from the cycle in
which a codeword's last word is at ``phy_dl_rx_data`` to the cycle in which
the first corrected word of that codeword leaves the decoder. It is 25 cycles,
and every codeword has the same latency. The block measures it for each
codeword and reports it in the ``LATENCY`` register.

Link packet
-----------

The 224 information bytes of a codeword form one link packet of 56 words:
word 0 is the link header, words 1 to 55 are the payload.

.. list-table:: Link header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - ``seq``
     - Sequence number, modulo 256
   * - ``[9:8]``
     - ``vc``
     - CSI-2 virtual channel of every CSI-2 byte in the packet
   * - ``[11:10]``
     - ``type``
     - 1 data, 2 idle, 3 replay; 0 is invalid
   * - ``[15:12]``
     - reserved
     - 0
   * - ``[23:16]``
     - ``offset``
     - Payload word (0 to 54) that holds the first CSI-2 packet header that
       starts in this packet, or 0xFF for none
   * - ``[31:24]``
     - ``check``
     - CRC-8 over bits ``[7:0]``, ``[15:8]`` and ``[23:16]`` in that order,
       polynomial x^8 + x^2 + x + 1, initial value 0, no reflection
       (``123456789`` gives 0xF4)

A header is valid when its check matches, its type is not 0 and its reserved
bits are 0. Payload word w (0 to 54) is packet word w+1.

A data packet carries its own number. A replay packet is a stored data packet
sent again with the same number, ``type`` = 3 and a new check. An idle packet
carries the number of the next data packet, virtual channel 0, offset 0xFF and
a payload of 0xFF bytes.

CSI-2 stream
~~~~~~~~~~~~

The payload carries a CSI-2 byte stream of one virtual channel.

- Every CSI-2 packet starts on a payload word boundary. A short packet is one
  word, and a long packet is a header word, the payload words and one footer
  word.
- Header word: data identifier in ``[7:0]`` (virtual channel in ``[7:6]``,
  data type in ``[5:0]``), word count or short packet data in ``[23:8]``
  (least significant byte first), ECC in ``[31:24]``.
- ECC: ``ECC[5:0]`` are the CSI-2 parity bits over the 24 bits D = ``[23:0]``
  and ``ECC[7:6]`` are 0. Parity bit Pk is the XOR of the bits of D selected
  by mask k: P0 0xF12CB7, P1 0xF2555B, P2 0x749A6D, P3 0xB8E38E,
  P4 0xDF03F0, P5 0xEFFC00. The receiver does not correct; any mismatch is an
  error.
- A long packet's word count is a multiple of 4, from 4 to 4092. Payload byte
  j is in payload word j/4, bits ``[8(j mod 4)+7:8(j mod 4)]``.
- Footer word: CRC-16 of the payload bytes in ``[15:0]``, 0xFF in ``[31:16]``.
  The CRC is the CSI-2 one: polynomial x^16 + x^12 + x^5 + 1, reflected,
  initial value 0xFFFF, no final XOR (``123456789`` gives 0x6F91).
- Data types: 0x00 to 0x0F are short packets and 0x10 to 0x3F long packets.
  Frame start 0x00 and frame end 0x01 carry the frame number, line start 0x02
  carries the line number, and other short packets are passed over. Every long
  packet is taken as a line, whatever its data type. The generator sends
  ``DATA_TYPE`` (0x2A by default).
- Padding: a link packet ends where the virtual channel changes, or where the
  stream has no more bytes to send. The rest of the packet is filled with
  0xFF. A data identifier of 0xFF (data type 0x3F) is never sent, so a word
  that starts with 0xFF where a header is due means the rest of the link
  packet is padding.
- A long packet may continue into the next link packet of the same virtual
  channel, with no header in between.

Generated frames
~~~~~~~~~~~~~~~~

With ``GEN_EN`` set, the generator sends frames without a gap. The enabled
channels are those set in ``VC_MASK`` (channel 0 alone if it is 0), taken in
ascending order at each step:

1. a frame start on each enabled channel, with that channel's frame number,
2. for each line k from 1 to ``LINES``: on each enabled channel a line start
   with number k, then one long packet of ``LINE_BYTES`` bytes,
3. a frame end on each enabled channel, with the same frame number.

Frame numbers of a channel count 1, 2, 3 and so on from the last reset,
wrapping from 65535 to 1. Payload byte j of line k is
(``SEED`` + k x ``LINE_STEP`` + j) mod 256 on every channel. The generator
samples its registers when it begins a frame, so a change takes effect at the
next frame start.

A frame begins as soon as the last word of the previous frame has been made,
ahead of the packets that carry it. The generator builds up to two packets
ahead of the one being sent, and a frame end on a later channel can take a
packet of its own, so up to three data packets can be sent between the
beginning of a frame and the packet that carries its first frame start. With
data packets sent back to back, a frame begins at most 243 cycles before
that packet's codeword starts at ``phy_dl_tx_start``. Packets that are
already built still go out after the link becomes quiet, the window fills or
``GEN_EN`` is cleared, and a frame that has begun waits with them.

Uplink message
--------------

Each uplink word carries the cumulative acknowledge and at most one request.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - ``ack``
     - Every number before ``ack`` is acknowledged
   * - ``[15:8]``
     - ``first``
     - First number requested
   * - ``[19:16]``
     - ``count``
     - Numbers requested minus one (1 to 16)
   * - ``[20]``
     - ``request``
     - 1 when the word carries a request
   * - ``[23:21]``
     - tag
     - 0b101
   * - ``[31:24]``
     - ``check``
     - CRC-8 over ``[7:0]``, ``[15:8]``, ``[23:16]`` as for the link header

A received uplink word with a wrong check or tag is ignored. A word without a
request has ``first`` and ``count`` at 0.

Retransmission protocol
-----------------------

The generator keeps its last acknowledge A and its next number N. The window
is the numbers from A to N-1, at most 16. Every data packet is written to the
replay buffer at slot (number mod 16) and is not overwritten before it is
acknowledged.

Generator rules:

- At each codeword boundary it sends, in this order of priority: the oldest
  packet marked for replay, a new data packet if the window holds fewer than
  16 and the frame source has bytes, or an idle packet.
- An uplink word counts for the choice of a codeword that starts at
  ``phy_dl_tx_start`` 9 or more cycles after the word is at
  ``phy_ul_rx_data``. A new data packet's number joins the window in that
  choice, so a request that reaches the port 7 or fewer cycles before the
  packet starts can name it.
- A data packet is built in its replay slot before it is chosen, so a packet
  in a slot that an acknowledge frees goes out only in a codeword that starts
  at ``phy_dl_tx_start`` 66 or more cycles after the acknowledge is at
  ``phy_ul_rx_data``. Until then a boundary with no marked number sends an
  idle packet.
- An uplink word's acknowledge is applied first. A value a is taken when
  (a - A) mod 256 is at most (N - A) mod 256, so an acknowledge of an unsent
  number is ignored. It clears the replay marks of the numbers it
  acknowledges.
- A request (first f, count c) marks each number in f to f+c-1 that lies in
  the window. Numbers outside the window (already acknowledged, or not yet
  sent) are ignored.
- The mark of a number is cleared when its replay starts. A request that
  arrives while that replay is being sent marks it again, so it is sent once
  more.

Tracker rules, with E the next number to release and H the number after the
highest number known to be sent:

- Every codeword is written into a free slot of the reorder buffer as it
  arrives. When its last word gives its status, the slot is entered in the
  table from sequence number to slot only if the codeword is correctable,
  the header is valid, the type is data or replay, (seq - E) mod 256 is below
  16 and that number is not already held. Otherwise the slot is freed, and a
  correctable data or replay codeword with a valid header is counted as a
  duplicate.
- A correctable codeword with a valid header moves H forward: a data or
  replay packet s to s+1, an idle packet to its number, as long as the new H
  lies no more than 16 ahead of E.
- A number from E to H-1 that is not held is missing. A request names the
  first missing number f and the count of the run of consecutive missing
  numbers from f, up to 16. It goes in the first uplink word after f becomes
  missing and is repeated every ``TIMEOUT`` cycles, counted from the uplink
  word that carried it, while f is still missing. Each repeat carries the
  count of the run as it then stands, so numbers that join the run after it
  was requested are asked for in its next repeat, and a request is never
  repeated before ``TIMEOUT``. Release 1.2 repeats a request early when its
  run grows (see the specification, "Known defects").
- With nothing missing and no correctable codeword for ``TIMEOUT`` cycles,
  the tracker requests E with a count of 1. The timeout since the last
  correctable codeword restarts with every correctable codeword.
- A request for E counts toward ``RETRY_LIMIT`` only while E is below H, so
  requests made while E may not have been sent, such as during a loss of
  lock, do not use up its retries. A request for E made while nothing is
  missing is not a request for a missing E. When E becomes missing, it is
  requested in the next uplink word, and that request is the first to count
  toward ``RETRY_LIMIT``. When E is still missing ``TIMEOUT`` cycles after
  the ``RETRY_LIMIT``-th request for it, and E is below H, the tracker gives
  E up.
  It then reports the loss to the reassembler and moves E on. While E is not
  below H, it keeps requesting and never gives up.
- An uncorrectable codeword never starts a request by itself.
- Packets are released to the reassembler in sequence order. ``ack`` is E,
  so a packet is acknowledged once it has been released or given up. At most
  16 numbers are therefore held, and the 32 slots of the reorder buffer
  always have room.

Uplink timing
~~~~~~~~~~~~~

The tracker sends its first uplink word in the first cycle after the quiet
time, and then one word every ``UL_GAP`` cycles, whether or not a request is
due, so the acknowledge is never older than ``UL_GAP`` cycles. A request that
falls due waits for the next word.

A repeated request goes in the first word that leaves more than ``TIMEOUT``
cycles after the word that carried the last request (1088 cycles at the reset
values). So with ``TIMEOUT`` a multiple of ``UL_GAP``, a repeat comes
``UL_GAP`` cycles late. With no correctable codeword after the quiet time, the
first timeout request goes in the word that leaves ``TIMEOUT`` cycles after
the first uplink word (1024 cycles at the reset values).

Round-trip bound
~~~~~~~~~~~~~~~~

One word per cycle is sustained when the round trip from a packet's first word
at ``phy_dl_tx_start`` to the first word of the packet that reuses its replay
slot stays within 16 codewords (960 cycles). So the acknowledge of a packet
must reach ``phy_ul_rx_data`` at most 894 cycles after the packet's first
word leaves. The block's own part of the round trip is at most 208 cycles
plus ``UL_GAP`` (336 cycles with ``UL_GAP`` at 128): one codeword, the
decoder latency, writing the packet into the reorder buffer, the wait for the
next uplink word, and the packet build of the generator rules. The PHY's
downlink and uplink latencies together must not exceed 512 cycles with
``UL_GAP`` at 128 or less. The timeout and the quiet time below are 1024
cycles, which is above the largest round trip that this bound allows.

After a core reset
~~~~~~~~~~~~~~~~~~

For 1024 cycles from the cycle in which the core becomes ready
(``CORE_READY``), each link is quiet: the tracker sends no uplink word and
discards every decoded codeword without counting or reporting it, and the
generator ignores uplink words. The generator starts its first codeword in
the first quiet cycle and a new one every 60 cycles after it. A codeword that
starts while the link is quiet is an idle packet with number 0, so the first
18 codewords are idle and the first data packet is codeword 18. Old packets
and acknowledges that were in flight before the reset cannot then be taken
for new ones. Both ends start at number 0.

Seen at the ports, with T the cycle of the first ``phy_dl_tx_start`` after a
core reset, the generator takes uplink words from cycle T+1018, the tracker
takes codewords whose last word is at ``phy_dl_rx_data`` in cycle T+993 or
later and discards earlier ones, and the first uplink word leaves in cycle
T+1019.

The decoder's counters, ``CW_RECEIVED`` to ``FRAMING_ERRORS``, and
``LATENCY`` count every codeword and framing error received, in the quiet
time too.

Reassembler
-----------

Each link has a lane that takes the released packets in order. The lane keeps
a separate parsing context for each virtual channel and switches context at
every link packet.

Normal operation:

- A frame start sets the channel's frame number, clears its line counts and
  drops a line number not yet used.
- A line start gives the line number for the next long packet.
- A long packet is checked: its CRC-16, and when ``CHECK_EN`` is set and a
  line number is known, each payload byte against the reference line.
  ``CHECK_EN`` is sampled at the long packet's header. The line then gives a
  line record, and its number is used up.
- A frame end gives a frame record with the counts of line records and of
  bad lines since the frame start, and the number that the frame start
  carried (0 if the channel has seen no frame start since the reset).

A line is bad when its CRC is wrong or a compared byte differs.

Recovery:

- When the tracker gives up a packet, the lane sends a loss record. Every
  context of that link loses its place and its line number, because the lost
  packet's channel is unknown. A line that the loss cuts gives no line record.
- A context without its place skips link packets until one of its channel has
  an offset from 0 to 54, and resumes at that payload word. Offsets from 55 to
  254 are taken as none.
- A context without a line number compares nothing until the next line start
  or frame start.
- A header with a wrong ECC, a word count that is 0, over 4092 or not a
  multiple of 4, or a data identifier whose channel differs from the link
  header's, gives a format record, and the context loses its place and its
  line number.
- After a format error before the link packet's first-header offset, the
  context resumes at that offset.

Reference lines
~~~~~~~~~~~~~~~

The reference memory holds 1024 beats of 16 bytes. Reference byte j of a line
is byte j mod 16 of beat j/16 from the line's first beat. Line k of link n
starts at beat (``REF_BASE`` + (k mod 2^``LINES_LOG2``) x
2^``STRIDE_LOG2``) mod 1024, and the beat address wraps at 1024.

The reference stream loads the memory. The first beat of each stream packet
carries only the start beat address, in ``ref_tdata[9:0]``. The second beat
is written to that address and each later beat to the next one. ``ref_tlast`` ends the packet. Beat byte i is in
``ref_tdata[8i+7:8i]``. ``ref_tready`` can be low in any cycle, and the memory
loads at least half a beat per cycle on average.

The memory has four banks, and beat a lies in bank a mod 4. Each bank has a
fixed four-cycle round of single accesses: one read slot for each lane, and
the other slots for the loader. The rounds of the banks are staggered by one
cycle, so a lane can read consecutive beats in consecutive cycles. A lane's
read sees every write whose beat was accepted before the read's slot. The
block does not stop a line from being compared while its reference is loaded,
and the result for that line then depends on the order of the slots. Load a
line's reference before the line arrives.

Event stream
------------

Each record is one 64-bit beat with ``evt_tlast`` high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:60]``
     - Kind: 1 line, 2 frame end, 3 loss, 4 format error
   * - ``[59:58]``
     - Link
   * - ``[57:56]``
     - Virtual channel (0 for a loss)
   * - ``[55:48]``
     - Flags
   * - ``[47:32]``
     - Field a
   * - ``[31:16]``
     - Field b
   * - ``[15:0]``
     - Field c

.. list-table::
   :header-rows: 1

   * - Kind
     - Flags
     - a
     - b
     - c
   * - Line
     - bit 0 CRC error, bit 1 not compared
     - Line number, or 0 if none is known
     - Word count in bytes
     - Bytes that differ
   * - Frame end
     - 0
     - Frame number of the frame start
     - Bad lines
     - Lines with a record
   * - Loss
     - 0
     - Sequence number given up (bits ``[7:0]``)
     - 0
     - 0
   * - Format error
     - bit 0 ECC, bit 1 word count, bit 2 channel
     - Header bits ``[23:8]``
     - Data identifier
     - 0

A line that is not compared (no line number, or ``CHECK_EN`` clear) has flag
bit 1 set and c = 0. The records of each link keep their order. Records of the
two links are merged in arrival order, link 0 first when both arrive in one
cycle. The output queue holds 16 records, the one on ``evt_tdata`` included.
A record that finds no free entry is dropped and counted in ``EVT_DROPPED``,
so back-pressure on the event stream never stalls a link. Free entries are
counted at the start of the cycle, before a record leaves in it, and link 0
takes a free entry first. So with 16 records held, both records of a cycle
are dropped even if the head leaves in that cycle, and with 15 held, link 1's
is dropped.

Every dropped record is counted, two in one cycle included. With n(c) the
number of records dropped in ``core_clk`` cycle c, the counter holds
count(c+1) = count(c) + n(c-2), modulo 2^32, so a record is counted three
cycles after the one in which it is dropped. A snapshot and clear in cycle s
are described in "Counters and snapshots". Releases 1.0 and 1.1 count at
most one record a cycle and leave some out (see the specification, "Known
defects").

Registers
---------

The APB map is 4 KB. Registers are 32 bits wide at word addresses, and
``apb_pstrb`` is ignored. An address that is not listed reads as 0 and ignores
writes. Bits outside the listed fields read as 0 and ignore writes. The block
acts on an access only in its access phase, with ``apb_psel`` and
``apb_penable`` both high, and performs it once. It decides the access in the
first access-phase cycle in which the APB domain is out of reset and, for a
write, no update or snapshot is in progress, and raises ``apb_pready`` in the
cycle after. So every access takes at least three ``apb_clk`` cycles: a setup
phase of one cycle or more, and an access phase of two cycles or more.
``apb_pready`` is low in every setup phase, however long, and in the first
cycle of every access phase. The requester must lower ``apb_penable`` after the
cycle in which ``apb_pready`` is high, as AMBA APB requires. An access phase
held on after it is taken as a new access.

This is the behaviour of release 1.2. Releases 1.0 and 1.1 decide an access
in its setup phase, take two cycles, and repeat an access whose completion
falls in a setup phase longer than one cycle (see the specification, "Known
defects").

Global registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50454301
     - Block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x00000002
     - ``[1:0]`` ``LINKS``
   * - 0x008
     - ``CTRL``
     - WO
     - 0
     - ``[0]`` ``SNAPSHOT``: copy every counter to its register.
       ``[1]`` ``CLEAR``: clear every counter after the copy. Reads as 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` ``CORE_READY``, ``[1]`` ``BUSY`` (a configuration update or
       snapshot is in progress)
   * - 0x010
     - ``SCRATCH``
     - RW
     - 0
     - Free for software
   * - 0x014
     - ``EVT_DROPPED``
     - Counter
     - 0
     - Event records dropped
   * - 0x018
     - ``REF_BEATS``
     - Counter
     - 0
     - Reference beats written
   * - 0x01C
     - ``REF_PACKETS``
     - Counter
     - 0
     - Reference stream packets ended by ``ref_tlast``

Link n registers, at base B = 0x100 x (n+1):

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - B+0x00
     - ``LINK_CTRL``
     - RW
     - 0x00002A10
     - ``[0]`` ``GEN_EN``, ``[1]`` ``CHECK_EN``, ``[7:4]`` ``VC_MASK``,
       ``[13:8]`` ``DATA_TYPE``. ``DATA_TYPE`` must be 0x10 to 0x3F, and not
       0x3F while ``VC_MASK`` enables channel 3
   * - B+0x04
     - ``FRAME_CFG``
     - RW
     - 0x00100100
     - ``[11:0]`` ``LINE_BYTES`` (bits ``[1:0]`` are taken as 0, and 0 as 4),
       ``[27:16]`` ``LINES`` (0 is taken as 1)
   * - B+0x08
     - ``PATTERN``
     - RW
     - 0x00002000
     - ``[7:0]`` ``SEED``, ``[15:8]`` ``LINE_STEP``
   * - B+0x0C
     - ``UPLINK``
     - RW
     - 0x00000440
     - ``[7:0]`` ``UL_GAP`` (below 16 is taken as 16), ``[11:8]``
       ``RETRY_LIMIT`` (0 is taken as 1)
   * - B+0x10
     - ``TIMEOUT``
     - RW
     - 0x00000400
     - ``[15:0]`` cycles (below 1024 is taken as 1024)
   * - B+0x14
     - ``REF_CFG``
     - RW
     - 0x0000D000
     - ``[9:0]`` ``REF_BASE``, ``[13:10]`` ``STRIDE_LOG2``, ``[17:14]``
       ``LINES_LOG2`` (values over 10 are taken as 10)
   * - B+0x18
     - ``LAST_CW``
     - Counter
     - 0
     - Last codeword report: ``[7:0]`` sequence number, ``[9:8]`` channel,
       ``[11:10]`` type, ``[12]`` correctable, ``[13]`` header valid,
       ``[23:16]`` last number given up. The header fields are those of the
       header word as it left the decoder
   * - B+0x1C
     - ``LATENCY``
     - Counter
     - 0
     - ``[7:0]`` latency of the last codeword, ``[15:8]`` largest latency
       since the last clear
   * - B+0x40 to B+0x7C
     - counters
     - Counter
     - 0
     - See below
   * - B+0x80 to B+0xA0
     - per-channel counts
     - Counter
     - 0
     - Reserved in the frozen release, which reads them as 0. See
       "Per-channel counts"
   * - B+0xA4 to B+0xBF
     - reserved
     - RO
     - 0
     - Reads as 0

A field's value "taken as" another is stored as written and reads back as
written. The hardware uses the bound.

Link counters, each 32 bits and wrapping:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Counts
   * - B+0x40
     - ``CW_RECEIVED``
     - Complete codewords received
   * - B+0x44
     - ``CW_CORRECTED``
     - Correctable codewords with at least one byte corrected
   * - B+0x48
     - ``SYMBOLS_CORRECTED``
     - Bytes corrected in correctable codewords
   * - B+0x4C
     - ``CW_UNCORRECTABLE``
     - Uncorrectable codewords
   * - B+0x50
     - ``FRAMING_ERRORS``
     - Codewords discarded by receive framing
   * - B+0x54
     - ``HEADER_FAILS``
     - Correctable codewords whose link header is not valid
   * - B+0x58
     - ``RELEASED``
     - Packets released to the reassembler
   * - B+0x5C
     - ``LOST``
     - Packets given up
   * - B+0x60
     - ``REQUESTS``
     - Uplink words that carried a request
   * - B+0x64
     - ``REPLAYS_RECEIVED``
     - Correctable replay codewords with a valid header
   * - B+0x68
     - ``DUPLICATES``
     - Correctable data or replay codewords that were not entered
   * - B+0x6C
     - ``REPLAYS_SENT``
     - Replay packets sent by the generator
   * - B+0x70
     - ``LINES_CHECKED``
     - Line records
   * - B+0x74
     - ``LINES_BAD``
     - Line records with a CRC error or a differing byte
   * - B+0x78
     - ``FRAMES``
     - Frame records
   * - B+0x7C
     - ``FORMAT_ERRORS``
     - Format records

Per-channel counts
~~~~~~~~~~~~~~~~~~

The ECO release of the block counts uncorrectable codewords and
retransmissions for each virtual channel of a link. The counts are taken from
the tracker's codeword reports, which are the ones that ``LAST_CW`` shows, so
codewords that the tracker discards during the quiet time are not counted.
A link header is valid as defined in "Link packet". The frozen release
has none of these registers and reads B+0x80 to B+0xA0 as 0 without refusing
them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Counts
   * - B+0x80 + 4c
     - ``UNCORRECTABLE_VC0`` to ``UNCORRECTABLE_VC3``
     - Uncorrectable codewords whose link header is valid and of type data
       or replay, on virtual channel c (0 to 3)
   * - B+0x90 + 4c
     - ``RETRANSMISSIONS_VC0`` to ``RETRANSMISSIONS_VC3``
     - Correctable replay codewords whose link header is valid, on virtual
       channel c (0 to 3)
   * - B+0xA0
     - ``UNATTRIBUTED``
     - Uncorrectable codewords whose link header is not valid or is of type
       idle

Every uncorrectable codeword that the tracker reports is counted in exactly
one of the five uncorrectable counts, and the four ``RETRANSMISSIONS_VC``
counts add up to ``REPLAYS_RECEIVED``. The header of an uncorrectable codeword
is read as it was received, so a damaged header can pass its check by chance
(about one in 256) and the codeword is then counted on the channel that the
damaged header names.

These are counter registers. Each is 32 bits and wraps, and each is copied by
``SNAPSHOT``, cleared by ``CLEAR`` and refused while the core is in reset or
has not loaded its configuration, as the link counters are.

Counters and snapshots
~~~~~~~~~~~~~~~~~~~~~~

The counters run in the ``core_clk`` domain. A write of ``CTRL`` with
``SNAPSHOT`` set copies all of them to their registers in one ``core_clk``
cycle, so the values read afterwards belong to one instant. With ``CLEAR``
also set, the counters restart from 0 in the cycle after the copy, so no
event is lost between the two. ``CLEAR`` alone clears without a copy.
``CLEAR`` also clears ``LAST_CW`` and ``LATENCY``. No register is cleared by
a read. A counter wraps past 0xFFFFFFFF to 0.

In release 1.2, with the copy and clear in ``core_clk`` cycle s, the
snapshot of ``EVT_DROPPED`` is count(s), which holds every record dropped up
to cycle s-3, and the counter restarts as count(s+1) = n(s-2). A record
dropped in cycle s-2 or later is counted in the next interval, never lost or
counted twice. Cycle s falls after the first cycle of the ``CTRL`` write's
access phase and before its ``apb_pready``. So seen from the ports, every
record dropped three or more ``core_clk`` cycles before that access phase
starts is in the snapshot, and no record dropped after ``apb_pready`` is.
Because two records can be counted in one cycle, ``EVT_DROPPED`` can step
over 0xFFFFFFFF, for example from 0xFFFFFFFF to 1. In releases 1.0 and 1.1 a
drop can be counted up to 15 cycles late.

The write completes when the core has done it, about five ``apb_clk`` cycles
after its access phase starts. While it is in progress the bus is held, so
no counter read can meet a snapshot. A counter register holds its value
until the next snapshot.

Configuration updates
~~~~~~~~~~~~~~~~~~~~~

Configuration registers live in the ``apb_clk`` domain. Each write is sent to
the core by a handshake through two-stage synchronizers each way, which
keeps ``BUSY`` set for two or three ``apb_clk`` cycles after the write is
decided. The write itself completes without waiting for it, in the shortest
access. In release 1.2 the shortest access outlasts the handshake, so a
write that follows a write with no idle cycle between them rarely waits. A further write of any register, or a ``CTRL``
write, that arrives while an update or a snapshot is in progress waits
(``apb_pready`` low) until it ends. Reads of configuration registers never
wait beyond the shortest access. Reads of counter registers wait while a snapshot is in progress.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Each is also synchronized into the other domain, and both ends
of every crossing are held in reset while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Event
     - Result
   * - ``apb_rst_n`` alone
     - Configuration registers and ``SCRATCH`` return to their reset values.
       The core keeps running on its loaded configuration, and no update or
       snapshot is in progress afterwards. Every update sends all
       registers, so the next write also gives the core the reset values of
       the registers not written since. ``apb_pready`` is low while the
       APB domain is in reset
   * - ``core_rst_n`` alone
     - Every link, counter, buffer and stream stops and clears. The APB
       registers keep their values. After release the register block sends
       the whole configuration again. Until the core has loaded it,
       ``ref_tready`` is low, ``evt_tvalid`` is low, the links send nothing,
       and every access to a counter register, and every ``CTRL`` write,
       completes with ``apb_pslverr`` high and ``apb_prdata`` 0
   * - Both
     - As for each, and the core loads the reset values

Minimum length: each reset must stay asserted for at least 4 ``apb_clk``
periods (40 ns, 38 ``core_clk`` cycles, 40 in release 2.0). This covers the two-stage
synchronizers of both domains, the synchronous clear of every register,
registers behind closed clock gates (the synchronized reset opens every gate),
and any handshake in progress between the domains.

No port accepts a transfer while the logic behind it is in reset:
``ref_tready``, ``evt_tvalid`` and ``phy_ul_tx_valid`` are gated by
``core_rst_n`` directly, so they fall in the same cycle as the reset, and
``apb_pready`` is low while the APB domain is in reset. An access that starts
in the first cycle after a reset ends is served normally.

An APB transfer under way when ``apb_rst_n`` is asserted is abandoned. A
requester on the same reset drops ``apb_psel``. A requester that holds its
access phase through the reset gets it performed after the reset as a new
access, even if it was performed before. A ``CTRL`` write that an APB reset
abandons may have been done. Take a snapshot again after the reset. While the
core is in reset or has
not loaded its configuration, a counter access or a ``CTRL`` write completes
in the shortest access with ``apb_pslverr`` high. This refusal comes before
any wait for an update in progress, and a ``CTRL`` write that is already
waiting when ``core_rst_n`` is asserted is refused in the same way.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Reference load against a compare read of the same beat
     - The read sees the write only if its beat was accepted in an earlier
       slot. See Reference lines
   * - APB write against a snapshot in progress
     - The write waits until the snapshot ends, then takes effect
   * - APB read of a counter during a snapshot
     - Cannot happen, because the ``CTRL`` write holds the bus until the
       snapshot ends
   * - Request against a replay in progress of the same number
     - The number is marked again and sent once more after the current replay
   * - Acknowledge and request in one uplink word
     - The acknowledge is applied first, then the request, filtered by the new
       window
   * - Request for a number outside the window
     - Ignored
   * - Two codewords with the same number
     - The first correctable one is entered; later ones are duplicates
