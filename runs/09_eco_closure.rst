Closure of the ECO
==================

The ECO layout of runs record 07 failed four sign-off checks: setup at SS
(-6.85 ps at the enables of new snapshot clock gate copies), signal slew (45
pins at SS, mostly frozen nets routed anew), clock slew (64.2 ps at TT at 14
new registers behind one gate copy) and equivalence (4 registers of link 0's
Forney multipliers undecided). Each was taken at its cause. All ECO runs
below used 8 threads on the frozen ``route/final.odb`` of commit 8b64f69,
which a clean clone rebuilt with the same figures (last section).

Equivalence
-----------

The reference netlist of the ECO had been the patched RTL synthesized anew.
Synthesis built link 0's Forney multipliers from other gates than the frozen
netlist, and the frozen layout kept the frozen gates, so the proof compared
two unlike structures and left 4 registers undecided. ``flow/eco_netlist.tcl``
now applies the ECO's own patch (``flow/eco_patch.tcl``, which the ECO also
uses) to the frozen synthesized netlist. The result, ``make eco-logical``,
is the ECO's ``files.synth``. On the layout of runs record 07, ``signoff run
signoff/pickering_pec_eco.toml --only rtl,equiv`` then reported no undecided
register:

.. code-block:: text

   fail pending/registers: nothing fails under the pending row pickering_pec_eco:equiv:registers: remove the row

Clock gate copies and their enable
----------------------------------

The ECO had grouped the new registers 16 at a time in scan order, which put
14 snapshot registers over more than 30 um behind one gate copy. The grouping
of the clock tree step (at most 16 registers within a 30 um span) moved from
``flow/cts.tcl`` into ``flow/clock_groups.tcl``, which both now source. The
frozen tree step's code is unchanged, and the clean rebuild gave the frozen
layout's figures again.

The setup misses were the enables of those gate copies, taken straight from
the frozen snapshot enable net, whose driver sits by the APB block, more than
100 um from both links' bands. Each link's gate copies now take the enable
from a buffer of their own (``BUFx12f``), placed in the middle of them. Before
repair, on global-route estimates, setup at SS went from -10.0 ps (runs
record 07) to +10.5 ps, and sign-off's slack check passed on the ECO layout
below.

Scan
----

The ECO had appended each new register to the core chain nearest in x,
which gave chains of 754 to 1,023 flops. The new registers are now shared so
that every core chain ends equally long: each of the 16 core chains took 72
to 74, as a run in order of x, one link's band after the other. The 1,170
new registers make 73.1 a core chain; the ``apb_clk`` chain cannot take
``core_clk`` registers. The core chains now hold 827 or 828 flops, so the
longest grew by 73.

Keeping the frozen wires
------------------------

The ECO of runs record 07 routed every signal net anew, and wire length grew
from 455,234 um to 606,487 um. Keeping the wires of every net that the patch
does not change was tried again, with a loop that routes anew each net whose
pin the detailed router finds without an access point (DRT-1231), for at most
four rounds. The patch changed the pins of 1,703 routed frozen nets, whose
wires were removed.

Repair against the global routes stopped at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_115011_/Y' and net 'u_reassembler.gen_lane\[1\].u_lane.u_context.next_remaining\[1\]' at grid (178125, 31635): found route to 1 pins, expected 4

The global router routes only the nets without wires (``GRT-0014 Routed
nets: 9683`` of 92,178, in a session on the same placed database), and the resizer built the tree of a net that kept its
wires from global routes that reached one of its four pins. With Steiner
trees from placement (``estimate_parasitics -placement``), repair ran. At the
flow's hold margin of 25 ps it then inserted 1,764 hold buffers, most of them
on frozen paths that had signed off with 12.7 ps at FF. The ECO now repairs
only outright hold misses before routing, and the fix stage repairs to a
margin of 10 ps on extracted wires; that run needed 205.

The detailed router then stopped in its second pass, on the same frozen pin
as in runs record 07, and in the next round on the flop beside it:

.. code-block:: text

   [ERROR DRT-1231] Pin u_link\[0\].u_decoder.error_word\[5\]$_DFF_P_/D does not have access point
   eco: pin u_link[0].u_decoder.error_word[5]$_DFF_P_/D has no access point, beside _082842_ (AND4x1_ASAP7_75t_SL), FILLER_465_1693 (FILLER_ASAP7_75t_R); net net3541 is routed anew
   [ERROR DRT-1231] Pin u_link\[0\].u_decoder.error_word\[2\]$_DFF_P_/D does not have access point

Neither flop has a new cell beside it in its row. The nearest new gates lie
one and two rows away, and a free site on each side of every new cell, tried
in this run, did not prevent it. ``pin_access`` on the ECO's placed database
gave every pin, these two included, a preferred access point, so the pin
lost its access inside the router's search and repair, after the router had
taken up the net's kept wires. The cause was not found in the placement.

Each failed round also left the next one worse, and the third stalled:

.. list-table::
   :header-rows: 1

   * - Round
     - Violations after pass 0
     - After pass 1
     - End
   * - 1
     - 21,682
     - 5,597
     - DRT-1231 in pass 2
   * - 2
     - 26,938
     - 10,870
     - DRT-1231 in pass 2
   * - 3
     - 32,171
     - 16,083
     - 10,504 from pass 5 on, unchanged (5,585 shorts on M2)

The wire length of that attempt was 616,658 um after the third round's
second pass, about that of routing every net anew, because the new nets
themselves make most of the growth (next section). With the frozen wires
kept the ECO did not route, and it routes every signal net anew again.
Sign-off has no item for it, so it stays open in the README's list.

Wire length
-----------

``scripts/eco_wires.tcl`` and ``scripts/eco_wires.py`` compare the routed
nets of the frozen layout and of the ECO layout below, net by net, from
``report_wire_length`` (whose totals differ from the sign-off's by a few
hundred um). A net counts as kept where its length is unchanged; a new
register's output net, which also feeds the next register's scan input,
counts as scan:

.. code-block:: text

                                                nets    frozen um       ECO um
   all routed nets                             93131       455890       613616
   frozen nets with their own wires            33984        40090        40090
   frozen nets routed anew                     50207       399561       404181
   frozen nets removed                          2712        16239            0
   new nets, clock                                77            0         2281
   new nets, count registers                      79            0         1222
   new nets, new gates                          6732            0       114639
   new nets, repair buffers and others           535            0        17826
   new nets, scan                               1420            0        31514
   new nets, snapshot words                       97            0         1863
   snapshot words: 576, from the APB read registers' middle mean 170.1 um, largest 243.1 um

The frozen nets that were routed anew came out 1.2% longer than before, so
the new nets carry the growth, and the patch's 6,730 copied gates most of it. About
3,200 of them are the APB read multiplexer, which the patch copies whole
because the changed ``apb_prdata`` registers read every register of the
block, and whose frozen copy (2,712 gates, 16,239 um of wire) it removes. The
576 snapshot words lie in the bands beside the reorder macros, on average
170 um from the middle of the APB read registers, so a bit of every new
word crosses the block before the multiplexer narrows it to 32. A read
multiplexer of each link's nine words beside its band would send only 32 bits
a link to the APB block. It would change the patch, the APB read timing and
the bench's register checks, and it is left for a later revision. The
balanced chains cost wire too: the new registers' scan and output nets take
31,514 um, against 22,939 um when each register joined its nearest chain
(the layout of runs record 07), because each chain now crosses between the
two links' bands once.

The post-route fix stage
------------------------

``flow/eco_fix.tcl`` repairs the extracted ECO database with buffers only
and then routes it again. Four starts failed before it ran:

- With ``estimate_parasitics -placement`` and the SPEF read after it,
  ``repair_design`` stopped with ``EST-0104 inconsistent parasitics state``.
- With the detailed routes as the parasitics' source
  (``est::set_parasitics_src detailed_routing``), ``repair_design`` crashed
  in ``grt::GlobalRouter::getPinGridPositions``, the same tree builder as
  RSZ-0074.
- With the SPEF read first and the placement source set, repair ran. Left
  free for slew repair, the delay cells went into long nets as buffers, and a
  chain of them cost 21.5 ps of setup at SS
  (``u_link[1].u_generator.info_valid`` to ``...remainder[59]``, -21.5 ps).
  Slew and setup repair now use buffers only, and hold repair the delay cells
  too.
- Routing only the nets that repair changed, with every other net's wires
  kept, the detailed router stopped in its first pass on a pin of a changed
  net (``DRT-1231 Pin u_regs.channel_words\[38\]$_DFF_P_/SE does not have
  access point``). The run was stopped in its second round, and the fix
  stage now routes every signal net anew, as the ECO stage does.

On the routed ECO database the fix stage found 79 slew violations, most on
the scan enable nets that the new registers joined, and 113 hold endpoints
below its margin, and added 206 buffers (93 for slew, 113 for hold).

The ECO layout
--------------

A fresh clone of the project with an empty build folder built the frozen
layout with ``make views`` at commit e84d480 (61 minutes on 4 and 8
threads), and then, as the commits below landed, the ECO and both releases'
views with ``make eco-views``, whose stages are stamped by the content of
their inputs. The frozen flow's inputs did not change after commit e84d480.
At commit 14ac7fc the ECO stage took 35 minutes and the fix stage about 30,
both on 8 threads, beside sign-off runs. ``signoff run
signoff/pickering_pec.toml --record -j 4`` (commit 14ac7fc) and ``signoff run
signoff/pickering_pec_eco.toml --record -j 8`` (commit 41cb700, the same flow)
then ran on these layouts, followed by the project's own scripts as ``make
signoff`` runs them. The frozen figures equal those of runs record 06:
setup +75.7 ps at SS, hold +22.4 ps at SS and +11.2 ps at FF, 455,234 um of
wire, 126.6 mW.

.. image:: images/eco_closure_layout.png
   :alt: Routed ECO layout
   :width: 600

.. image:: images/eco_closure_congestion.png
   :alt: Routing congestion of the ECO layout
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO, runs record 07
     - ECO, this record
   * - Setup at SS
     - +75.7 ps
     - -6.9 ps
     - +66.6 ps
   * - Hold at SS / FF
     - +22.4 / +11.2 ps
     - +19.7 / +12.7 ps
     - +8.1 / +1.8 ps
   * - Signal slew over 0.32 ns at SS / FF
     - 0 / 0
     - 45 / 49
     - 7 / 3
   * - Clock pin slew at TT
     - 49.8 ps
     - 64.2 ps
     - 49.4 ps
   * - Port skew at SS
     - 26.0 ps
     - 51.7 ps
     - 63.0 ps
   * - Equivalence with the reference netlist
     - proved
     - 4 registers undecided
     - proved
   * - Cells in the reference netlist
     - 74,639
     - 79,309
     - 79,633
   * - Cells added / removed / moved
     - not applicable
     - 9,417 / 2,712 / 0
     - 8,940 / 2,712 / 0
   * - Nets routed anew (sign-off ``frozen``)
     - not applicable
     - 68,176
     - 67,882
   * - Wire length
     - 455,234 um
     - 606,487 um
     - 612,781 um
   * - Vias
     - 815,180
     - 933,431
     - 934,073
   * - Utilization (sign-off)
     - 54.19%
     - 55.94%
     - 55.86%
   * - Static IR drop, worst rail
     - 2.27%
     - 2.27%
     - 2.27%
   * - Power at TT
     - 126.6 mW
     - 127.4 mW
     - 127.4 mW
   * - Longest scan chain
     - 755
     - 1,023
     - 828

The flow's own extraction read setup +66.1 ps and hold +5.7 ps at SS and
-1.3 ps at FF after the ECO stage, and +70.0, +8.1 and +1.8 ps after the fix
stage. Sign-off gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 175 s
   PASS  frozen       6 of 6 items passed, 298 s
   PASS  slack        42 of 42 items passed, 307 s
   OPEN  electrical   9 of 13 items passed, 302 s
           fail slew/func/SS: 7 pins over; worst u_reassembler.u_loader.write_data[100]$_DFF_P_/D 0.3534 ns (at most 0.32), u_reassembler.u_loader.write_data[81]$_DFF_P_/D 0.329 ns (at most 0.32) ...
           fail slew/func/FF: 3 pins over; worst u_regs.u_counters.u_link[0].u_channels.count[2][12]$_SDFFCE_PN0P_/SE 0.3208 ns (at most 0.32), ...
   OPEN  clocks       15 of 16 items passed, 733 s
           fail port_skew/func/SS/core_clk: 0.062972 ns (at most 0.05333), u_regs.channel_words[512]$_DFF_P_/CLK at 0.3751, mean 0.3121; 2 of 1557 port registers over
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF OPEN pickering_pec_eco (not signed off): 26 passed; open: clocks, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

Two items stay open. The fix stage repaired slew on the extracted wires and
then routed every net anew, which moved some long routes, so 7 pins at SS and
3 at FF are over the limit again. A second round of the fix stage on this
layout (repair and routing again, not signed off) left 5 pins over the limit at SS in the flow's extraction (worst 0.357 ns, at other pins), so the repair does not converge while every net is routed anew. The port
skew misses are the snapshot registers that the ECO stitched at the end of a
chain: their clock comes through a copy of the snapshot clock gate, 63 ps
later than the mean port register, and their output drives ``scan_out``.
Stitching the new registers ahead of each chain's last frozen register would
keep the port registers as they were; it changes the ECO stage, and it was
not run.

The project's own clock script measured the core clock's insertion delay at
SS from 291.6 to 347.5 ps in the frozen layout (skew 55.9 ps) and from 288.1
to 409.6 ps in the ECO (121.5 ps, 111.8 ps in runs record 07). The latest
sinks are the new snapshot registers behind the gate copies, which hang on
leaf nets of the finished tree and so add one gate delay that the tree step
never balanced. The integration notes give all three corners. It was
explained, not reduced.
