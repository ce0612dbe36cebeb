Release 2.0 with the mends and the count band
=============================================

Release 1.2 was found to have three defects, each seen at the block's ports
or, for the third, on the APB completer with one register holding its value
at the edge where the core reset lands. Release 2.0, the 1.0 GHz grade, had
not been released, so the mends went into its sources and it was placed and
routed anew. The same run moves the per-channel count registers beside their
reorder macros, which the grade's first layout missed (runs record 12).

The defects and their tests
---------------------------

Each test was written from the interface document and the defect's input,
as a patch of its own beside the locked bench (``eco/mend/tb.patch`` and
``eco/mend/unit.patch``), and was run on release 1.2's sources before the
mend:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Defect
     - Test
     - Release 1.2
   * - A growing run of missing numbers is requested again at once, and each
       repeat uses a retry
     - Bench run ``request_growth``: packet 6 lost, idle packets 7 to 10
       spaced 200 and 600 cycles apart, on both links
     - Fails with 16 errors: requests at t+116, 308, 500 and 692, and 6 given
       up 1621 cycles after its first request, under 4 x ``TIMEOUT``
   * - A format error keeps the context's line number
     - Bench run ``format_line``: a line start numbered 100, then a wrong
       ECC, word counts 0, 4096 and 10, and another channel's data
       identifier, each followed by a line with no line start, with
       ``CHECK_EN`` clear and set
     - Fails with 20 errors: every following line record has a = 100
       instead of a = 0 with flag bit 1
   * - The core reset reaches the APB completer's decisions unsynchronized
     - Register unit test ``core_reset_race``: a waiting ``CTRL`` write,
       ``core_rst_n`` falling 300 ps before an ``apb_clk`` edge, and each
       completer register whose D logic takes the core reset's copy held at
       that edge in turn
     - Fails with 5 errors: with ``apb_pslverr`` held the waiting write
       completes OKAY, and with ``command_wait`` held the next ``CTRL`` write
       completes in three cycles with no snapshot

The mends
---------

The patch ``eco/mend/rtl.patch`` goes on top of release 1.2's patches:

- ``pec_trk_requests`` held a request as covering the current run only while
  both its first and last numbers lay in the range last requested, so a run
  that grew made a request due at once. Only the first number is now
  compared, and the repeat after ``TIMEOUT`` names the run as it then stands.
- ``pec_asm_context`` cleared the channel's line number on a long packet
  header and a frame start but not on a format error. It now clears it on a
  format error too.
- ``pec_reg_apb`` took the core reset's APB copy, which asserts
  asynchronously, into the D logic of ``command_wait``, ``pready_q``,
  ``apb_pslverr`` and ``apb_prdata``. Only one register,
  ``core_rst_seen``, now samples it. An access to core state that is decided
  at the same edge is refused at the outputs from that register, so the
  refusal still comes at the first edge after ``core_rst_n`` falls, and
  ``command_wait`` is cleared by the refusal.
- A search of every register that takes an asynchronously asserted reset
  copy in its D logic found two more in the core domain that the reset does
  not clear: the sender's ``read_slot`` and the loader's beat ``address``.
  Both now have a synchronous reset.

A first version of the third mend passed the copy through a two-flop
synchronizer before the completer used it. The locked bench's ``resets``
run and the register unit bench's reset tests then failed, because they
require a ``CTRL`` write whose last edge follows the fall of ``core_rst_n``
to be refused (``core_rst_n fell 15.0 ns before its apb_pready``). The
single sampling register keeps that timing and passes both.

On the mended sources all twelve bench runs pass, with the three new
tests, and so do the register unit bench and release 1.2's six proofs
(``make 1g-proofs``, which leave ``core_rst`` free). The crossing entry of
scheme ``reset`` now lists only the four reset synchronizers, and
``signoff run --only crossings`` passes with it on release 1.0's layout
(7 of 7 items).

The count band
--------------

The late change's count registers must stand within 50 um of their link's
reorder macros (``make signoff-count-placement``). The ECO levels placed
them there by hand, and the grade's first global placement put them up to
123.1 um away. Three ways were tried on that placement, at release 1.2's
function, before the mended run:

.. list-table::
   :header-rows: 1

   * - Placement of the count registers
     - Farthest register
     - Legalized HPWL
     - SS clock latency, mean
     - Setup and FF hold after the tree
   * - Global placement alone (runs record 12)
     - 123.1 um
     - 387,290 um
     - 334 ps
     - +11.8 ps, +16.0 ps
   * - An inclusive placement region 4 to 38.6 um from the macros
     - 38.5 um
     - 428,771 um
     - 398 ps
     - +18.3 ps, +7.9 ps
   * - Moved to the band's edge after global placement
     - 45.9 um
     - 444,469 um
     - 334 ps
     - +21.2 ps, +16.9 ps

The global placer reserves a region's whole area for its members, so the
tracker's logic beside the macros was pushed away, and the clock tree came
out 65 ps longer. Moving the registers after global placement left every
other cell in place. Legalization then spread the registers that had landed
on one line, up to 7 um beyond the band, so ``flow/count_band.tcl`` now
spreads the moved registers over eight heights in the band. On the same
placement the farthest register then lay 41.3 um from its macros, with at
most 3.1 um of legalization displacement. Release 1.0's placement rebuilt
with the changed placement script is byte-identical to the one it was built
with (``cmp`` of ``placed.def`` and of the scan chain list).

The implementation run
----------------------

The grade was built anew from the mended sources through make (``make
1g-place``, ``make 1g-views``) at the flow's pinned threads, 4 for the stages
and 8 for detailed routing, beside the ECO levels' builds of the working
folder. Synthesis, the floorplan and the power grid are the flow's own, and
the slot, the spare cells and the scan chains come out as in runs record 12:

.. code-block:: text

   slot: 589 signal pins placed and fixed from grade/slot.tsv, 2 supply pins left to the grid
   count band: link 0, 297 of 297 registers moved into 61.61 118.69 147.99 153.25
   count band: link 1, 124 of 297 registers moved into 61.61 47.10 147.99 81.66
   spares: 744 cells, 77.7 um2, 0.25% of the row area
   scan: swapped 13511 flops
   cts: ss core_clk latency, link other: mean 342.9 ps, 306.1 to 383.5 ps over 7827 registers
   cts: after repair, ss setup 17.9 ps, hold 27.3 ps
   cts: after repair, ff setup 194.1 ps, hold 8.9 ps
   route: at global route, ss setup 20.2 ps, hold 15.8 ps
   route: at global route, ff setup 191.7 ps, hold 9.6 ps
   route: 0 routing violations, 0 antenna violations
   route: extracted, ss setup 25.1 ps, hold 7.4 ps
   route: extracted, ff setup 193.4 ps, hold 4.9 ps

After placement the count placement check read 39.9 um. The global route
had no overflow (M2 32.9%, M3 28.8% of capacity), so detailed routing was
started at once, and it ended with no violation. No ECO stage was needed.

.. list-table:: Release 2.0 before and after the mends and the count band
   :header-rows: 1

   * - Figure
     - Runs record 12
     - This run
   * - Count registers, farthest from their macros
     - 123.1 um
     - 39.9 um after placement
   * - SS clock latency after the tree, mean
     - 334.2 ps
     - 342.9 ps
   * - Setup at SS after the tree, at global route, extracted
     - +11.8, +23.7, +33.6 ps
     - +17.9, +20.2, +25.1 ps
   * - Hold at FF after the tree and extracted
     - +16.0, +15.8 ps
     - +8.9, +4.9 ps

.. image:: images/mended_grade_layout.png
   :alt: Routed layout of release 2.0 with the mends and the count band

.. image:: images/mended_grade_congestion.png
   :alt: Global routing congestion of release 2.0 with the mends and the count band

Sign-off
--------

A first record run on this layout (commit ca709ad) was stopped once two
checks had failed, the rest of it being of no further use:

.. code-block:: text

   FAIL  crossings    5 of 8 items passed, 425 s
         fail unlisted/func: 1772 crossings with no [[crossing]] entry: u_regs.channel_words[9] (core_clk) to u_regs.u_apb.prdata_q[9] (apb_clk), ...
         fail qualified/u_regs.global_words: u_regs.global_words, u_regs.link_words, u_regs.u_apb.apb_prdata: matches no crossing that an earlier entry has not taken; ...
   FAIL  electrical   11 of 13 items passed, 567 s
         fail slew/func/SS: 2 pins over; worst u_regs.u_counters.u_link[0].u_channels.count[8][17]$_SDFFCE_PN0P_/D 0.3454 ns (at most 0.32), u_regs.u_counters.u_link[0].u_channels.count[7][13]$_SDFFCE_PN0P_/D 0.335 ns (at most 0.32)

The mend renamed the read data register from ``apb_prdata``, now the
gated output, to ``prdata_q``, and the configuration still named the old
register. The grade's entry now names ``prdata_q`` for every snapshot word,
and the entry of releases 1.0 to 1.2 moved to their own file. With it the
crossings pass on the grade (7 of 7 items) and again on releases 1.0 and
1.1 (7 and 8 items).

The two slew misses are count registers of link 0 that the band moved 92 um
from the AND3x1 gates that drive their D inputs. Global routing's repair
met the limit with its 15% margin, and the detailed wires (21 fF) did not.
The new stage ``flow/slew_fix.tcl``, run by ``make 1g-views`` between the
route and the views, swaps each such driver on the routed database to its
SLVT twin, which has the same footprint and pins, so no wire changes. It
fails when a driver has no faster flavour or a pin is still over the limit,
which a run with a limit of 200 ps showed:

.. code-block:: text

   slew fix: 2 pins over the limit
   slew fix: _137862_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_SL for u_regs.u_counters.u_link[0].u_channels.count[7][13]$_SDFFCE_PN0P_/D
   slew fix: _137143_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_SL for u_regs.u_counters.u_link[0].u_channels.count[8][17]$_SDFFCE_PN0P_/D
   slew fix: ss setup 25.1 ps, hold 7.4 ps
   slew fix: ff setup 193.4 ps, hold 4.9 ps

   FAILED: slew fix: the driver _097207_ of _097207_/Y is XNOR2x1_ASAP7_75t_SL, which has no faster flavour

The record was then written in a run of its own on the working build (``make
signoff-1g SIGNOFF_FLAGS=--record``, commit 185f054), and its figures are in
``runs/signoff.csv``:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 257 s
   PASS  electrical   13 of 13 items passed, 345 s
   PASS  slack        42 of 42 items passed, 347 s
   PASS  rtl          7 of 7 items passed, 1716 s
   PASS  drc          3 of 3 items passed, 1745 s
   PASS  mutants      2 of 2 items passed, 1841 s
   SIGNOFF PASS pickering_pec_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant draw left the same two survivors as release 1.2's (93 and 104),
and coverage stayed at 100% of lines and 99.5% of branches. The project's own
scripts passed on the layout in the same run:

.. code-block:: text

   PASS: scan_shift: every chain shifts its pattern out after exactly its length, with its parity
   PASS: reset_x: no control output is unknown after both resets of the minimum length
   PASS: slvt_share: 12.18% of the cells are SLVT, within the limit of 28%
   PASS: utilization: 53.26% at the start, 58.49% final
   PASS: views: GDS, DEF, LEF, netlist, chain list, late and early Liberty at SS, TT and FF, ...
   PASS: model_timing: the models of SS, TT, FF have every port figure of the flat timing, ...
   count_placement_um 39.9 (limit 50.0) at u_regs.u_counters.u_link[1].u_channels.count[8][11]$_SDFFCE_PN0P_
   PASS: count_placement: 594 count registers within 50.0 um of their link's reorder macros
   PASS: build/pickering_pec_1g/tree/build/pickering_pec/route/final.odb fits the slot of grade/slot.tsv

.. list-table:: Release 2.0 sign-off figures before and after
   :header-rows: 1

   * - Figure
     - Runs record 12
     - This record
   * - Setup at SS
     - +33.2 ps
     - +18.9 ps
   * - Hold at SS and FF
     - +40.3 and +15.8 ps
     - +2.5 and +4.8 ps
   * - Port skew at SS
     - 36.2 ps
     - 20.8 ps
   * - Core clock skew at SS
     - 72.1 ps
     - 71.7 ps
   * - Clock pin slew at TT
     - 46.6 ps
     - 48.8 ps
   * - Static IR drop, worse rail
     - 2.41%
     - 2.41%
   * - Power
     - 135.6 mW
     - 135.7 mW
   * - SLVT share
     - 12.49%
     - 12.18%
   * - Wire length
     - 504,426 um
     - 549,562 um
   * - Cells (sign-off ``synth_cells``)
     - 79,321
     - 79,727
   * - Count registers, farthest from their macros
     - 123.1 um
     - 39.9 um

The worst setup path is the event queue's read select to ``evt_tdata[23]``
(+18.9 ps), in the same group as in runs record 12 (``evt_tdata[61]``). Hold
at SS is the thinnest margin: ``ref_tdata[114]`` into the loader's write
data at +2.5 ps, against +7.4 ps in the flow's own extraction. Placement's
wire length rose from 387,290 to 431,607 um with the band.

Release run
-----------

The release run ran in a fresh clone of commit f83e3d2 under /var/cache,
with an empty build folder, the locked files beside it and an empty home,
as one make target: ``make -j3 signoff-1g SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12``, with nothing else on the machine. It built the grade
from the RTL and signed it off from 15:03 to 16:17 (1 h 13 min), and its
rows are in ``runs/runs.csv``. Every stage gave the working build's figures
(after the tree +17.9 ps, extracted +25.1 ps, FF hold +4.9 ps), and the slew
fix swapped the same two drivers. Its figures equal the record's:

.. code-block:: text

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS pickering_pec_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own scripts passed on its layout in the same run: scan shift,
four-state reset, SLVT share (12.18%), utilization (53.26% to 58.49%), clock
insertion delay and skew, the views read back, both timing models against
flat timing, the count placement (39.9 um), the slot and the spare cells
(744 in 62 groups).

Releases 1.0 to 1.2 were not signed off whole on these commits. Their
sign-off runs in the working build were stopped to leave the machine to the
release run, and release 1.2's ECO build had not ended.
