Pickering-PEC integration notes
===============================

``pickering_pec`` is a flat hard block of 260.442 by 200.340 um with a fixed
outline, fixed pins and fixed macro placement from RTL freeze on. It is
handed off three times: the frozen release (1.0), the ECO release of the
late change (1.1) and the defect ECO (1.2), each of which drops into the same
place. These notes tell you what the chip around it
must provide and what it gets. The ports and registers are defined in the
Pickering-PEC interface document, and the floorplan and clocking in the
Pickering-PEC specification.

Unless a table says otherwise, its figures come from the frozen release's
views of the fourth pass (commit 8b64f69, runs record 06), read back by
``make check-views`` and ``make check-model-timing``, whose reports go to
``build/pickering_pec/checks/views`` and ``build/pickering_pec/checks/model_timing``.

Pins
----

The symbol ports are on the west edge, link 0 to the north, so the PHY must
sit to the west. The streams, APB, clocks, resets and test ports are on the
south edge, east of the link 1 macros.

.. list-table:: Signal pins in the LEF abstract (``make check-views``)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - ``phy_*`` of link 0 (bits [31:0] and [0])
     - West
     - M4
     - 133
     - y 100.2 to 158.2
   * - ``phy_*`` of link 1 (bits [63:32] and [1])
     - West
     - M4
     - 133
     - y 31.7 to 77.1
   * - ``core_clk``
     - South
     - M5
     - 1
     - x 156.2
   * - ``evt_t*``, ``apb_*`` (``apb_clk`` and ``apb_rst_n`` included),
       ``core_rst_n``, ``scan_*``, ``test_mode``
     - South
     - M5
     - 191
     - x 157.3 to 182.1
   * - ``ref_t*``
     - South
     - M5
     - 131
     - x 188.6 to 248.7

Every pin is one shape on the edge. ``make check-views`` writes the edge,
layer and centre of each pin to ``lef_pins.tsv`` in its report folder, and
fails if a pin leaves its edge, its layer or its link's band, or if the DEF
places it elsewhere than the LEF.

Monitor keep-out
----------------

The chip's thermal and process monitor goes in the block's northeast
corner. The keep-out is a square of a quarter of the outline's height,
rounded to whole rows: 50.220 um from (210.222, 150.120) to
(260.442, 200.340) um in the block's coordinates, as ``make check-views``
derives it from the floorplan settings.

.. list-table:: The keep-out in each view
   :header-rows: 1

   * - View
     - M1 to M5
     - M6 to M8
   * - Layout (DEF, GDS)
     - A hard placement blockage and routing obstructions. No cell, row, rail
       or strap enters it (``make check-floorplan``), and the GDS of either
       release has no shape on M1 to M5 inside it
     - The block's supply straps cross it, 18 on M6, 8 on M7 and 5 on M8, the
       last being parts of the supply pins. No signal wire crosses it
   * - LEF abstract
     - Open. The obstructions cover the rest of the outline, and no pin
       shape enters the square
     - Obstructed over the whole outline, the keep-out included

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which obstructs every layer that the block uses over the whole outline.
``flow/lef_keepout.tcl`` then cuts the keep-out from the obstructions on M1
to M5, so each of these layers keeps two rectangles, (0, 0) to
(260.442, 150.120) and (0, 150.120) to (210.222, 200.340) um. M6 to M8 and
the threshold-voltage layers stay obstructed over the whole outline.
``make check-views`` fails if an obstruction or a pin shape on M1 to M5
overlaps the square, or if any layer from M1 to M8 is left open outside it.

You place the monitor in the corner, within the square, as an instance that
overlaps the outline of the block there, so the chip floorplan must allow
that overlap. The cells of the monitor stay inside the square, and its own
wiring uses M1 to M5 only. The square is closed to the west and south by the
obstructions on M1 to M5 and from above by the straps on M6 to M8, so supply
and signals must reach the monitor on M1 to M5 across the north or east edge
of the block. The M9 straps of the chip grid pass over the square as they do
over the rest of the block.

Power
-----

The block runs on one supply, ``VDD`` and ``VSS``. Its supply pins are the M8
straps, 1.6 um wide, which run east to west from x 1.08 to 259.362 um.

.. list-table:: Supply pins in the LEF abstract (``make check-views``)
   :header-rows: 1

   * - Net
     - Straps on M8
     - Strap centres (y, um)
   * - ``VDD``
     - 9
     - 5.08 to 177.88, every 21.6
   * - ``VSS``
     - 10
     - 3.08 to 197.48, every 21.6

The chip grid must cross the block with M9 straps running north to south, 40
um apart for each net, and land with vias on every M8 strap of the same net
that they cross. The IR analysis of the block is fed only at these landing
points, which ``signoff/feed_points.toml`` lists (written by
``make feed-points``). ``make check-views`` fails if a landing point misses
the LEF's supply pin of its net.

.. list-table:: Chip grid over the block
   :header-rows: 1

   * - Net
     - M9 strap centres, from the block's west edge
     - Landing points
   * - ``VDD``
     - 20, 60, 100, 140, 180 and 220 um
     - 54, on 9 M8 straps
   * - ``VSS``
     - 40, 80, 120, 160, 200 and 240 um
     - 60, on 10 M8 straps

The specification limits static IR drop to 3% per rail and does not split
that limit between the block and the chip. The sign-off of the fourth pass
(``signoff run signoff/pickering_pec.toml``, runs record 06) measured the
block alone, fed at the landing points, with the specification's macro powers
(2.0 mW per 256x64, 3.0 mW per 256x128, 1.2 mW per 64x64) and the sustained
workload's activity, 126.6 mW in all:

.. list-table:: Static IR drop of the block
   :header-rows: 1

   * - Rail
     - Block, landing points to cells
     - Left for the chip grid within 3%
   * - ``VDD``
     - 2.27% (15.9 mV)
     - 0.73%
   * - ``VSS``
     - 2.22% (15.5 mV)
     - 0.78%

The two drops add, so the chip grid's own drop at the landing points must
stay within the right-hand column if the total is to hold 3%. The worst
points lie at the link 1 delay buffers, whose power is the specification's
figure rather than a model's, so the drop figures are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - What the chip provides
   * - ``core_clk``
     - 937.5 MHz (1066.6 ps) from the PHY's symbol clock divided to the word
       rate, on the south edge. In scan shift, 100 MHz
   * - ``apb_clk``
     - 100 MHz, any phase relation to ``core_clk``

The block balances ``core_clk`` across both links, so the PHY sees one mean
arrival for all its ports. The clock script (``make signoff-clocks``, which
runs ``scripts/signoff/clocks.sh`` on the routed database of the fourth pass
with the sign-off's extracted parasitics) measured the trees in functional
mode from the port to every register and macro clock pin:

.. list-table:: Insertion delay and skew (``make signoff-clocks``)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion delay, min to max (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 12,097
     - 291.6 to 347.5
     - 321.3
     - 55.9
   * - ``core_clk``
     - TT
     - 12,097
     - 219.7 to 261.4
     - 242.4
     - 41.7
   * - ``core_clk``
     - FF
     - 12,097
     - 179.1 to 214.1
     - 197.9
     - 35.1
   * - ``apb_clk``
     - SS
     - 275
     - 208.3 to 235.0
     - 222.2
     - 26.7
   * - ``apb_clk``
     - TT
     - 275
     - 146.7 to 164.5
     - 155.7
     - 17.9
   * - ``apb_clk``
     - FF
     - 275
     - 112.5 to 125.8
     - 119.0
     - 13.4

The skew at the port registers alone, which the port budgets depend on, was
26.0 ps at SS against a limit of 53.3 ps (sign-off of the fourth pass). The
timing models include the insertion delay in their setup, hold and clock to
output figures, so you time the block with an ideal clock at its pin.

Resets
------

.. list-table::
   :header-rows: 1

   * - Signal
     - What the chip provides
   * - ``core_rst_n``, ``apb_rst_n``
     - Active low, asserted at any time, alone or together, held for at
       least 4 ``apb_clk`` periods (40 ns, 38 ``core_clk`` cycles). Release
       is synchronized inside the block in both domains

The minimum length is derived in the interface document ("Resets"). In
``test_mode`` the reset synchronizers pass the reset pins straight through, so
the tester controls every reset. ``ref_tready``, ``evt_tvalid`` and
``phy_ul_tx_valid`` fall as soon as ``core_rst_n`` is asserted, through one
gate from the reset pin. Their path from ``core_rst_n`` is bounded in the
constraints to one ``core_clk`` period, and the timing models carry it as a
combinational arc.

Port timing
-----------

Input and output delays are budgets from the mean clock arrival at the
block's port registers. The chip must meet them outside the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Driver and load assumed
   * - ``phy_*``
     - 375 ps in and out, on ``core_clk``
     - BUFx2 drive, 3 fF load
   * - ``ref_t*``, ``evt_t*``
     - 530 ps in and out, on ``core_clk``
     - BUFx2 drive, 6 fF load
   * - ``apb_p*``
     - 4.5 ns in and out, on ``apb_clk``
     - BUFx2 drive, 4 fF load
   * - ``scan_*``
     - 4.5 ns in and out, in scan shift at 100 MHz
     - BUFx2 drive, 4 fF load

In the SDC views, each budget names as its reference pin the register clock
pin nearest the mean arrival, so the budgets hold only against this layout's
tree. ``apb_paddr[1:0]`` and ``apb_pstrb`` reach no cell, nor does
``apb_penable`` in releases 1.0 and 1.1, and ten outputs are tied (``evt_tlast``, ``evt_tdata[63,59,55:51]``,
``phy_ul_tx_data[54,22]``), so the models have no arc for them.

Timing models
~~~~~~~~~~~~~

Each corner has two Liberty models of the cell ``pickering_pec``, a late one
for the chip's latest paths and an early one for its earliest paths. Both are
written in one session of their own corner from the functional constraints.
Read both models of a corner into the same analysis, the late one as the
maximum library and the early one as the minimum library (in OpenSTA,
``read_liberty -max`` and ``read_liberty -min``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup analysis (latest paths)
     - Hold analysis (earliest paths)
   * - SS
     - ``pickering_pec_ss.lib``
     - ``pickering_pec_ss_early.lib``
   * - TT
     - ``pickering_pec_tt.lib``
     - ``pickering_pec_tt_early.lib``
   * - FF
     - ``pickering_pec_ff.lib``
     - ``pickering_pec_ff_early.lib``

The block signs off setup at SS and hold at SS and FF. The TT models are
given for the chip's own analyses.

The models assume the drivers and loads of the port table above, and a BUFx2
at each clock, reset and test pin. Your analysis times your own driver into the model's pin capacitance, so the
models leave out the delay of the assumed driver into that capacitance. They
keep the edge that it gives at the pin, because that edge sets the delay of
the first cells behind the pin. ``apb_clk`` has 14.5 fF behind its pin, the
wire from the south edge to the root buffer, where a BUFx2 gives a 119 ps
edge at SS and makes the APB clock tree 21 ps slower than an ideal edge
would. With a faster edge at a clock pin, the block's insertion delay is
shorter than the models give.

The two models of a corner have the same pins, arcs, setup and hold checks,
transition tables and load indexes. They differ only in the delay tables of
the clock to output arcs and of the arcs from ``core_rst_n`` to
``ref_tready``, ``evt_tvalid`` and ``phy_ul_tx_valid``. Each of these
tables keeps the slope over its load index that ``write_timing_model`` gives
it, and passes through the latest arrival (late model) or the earliest
arrival (early model) of flat timing at the pin's own capacitance plus the
assumed load. The transition tables are shared, because the earliest and
latest slews at the ports differ by at most 0.3 ps.

An input's setup check is its latest arrival at a register against the
earliest clock arrival there, and its hold check its earliest arrival
against the latest clock arrival, each with the register's own setup or hold
time. The hold check is therefore already the figure of the earliest paths,
and the early model carries the same checks as the late one.

The early model is earlier by the following amounts. The figures are the
latest arrival less the earliest at the worst port of each group, with the
assumed loads.

.. list-table:: Late less early output delay in the models, ps (``make check-model-timing``)
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - PHY downlink out
     - 22.1
     - 16.2
     - 12.4
   * - PHY uplink out
     - 33.9
     - 20.0
     - 17.9
   * - Reference stream
     - 82.1
     - 63.5
     - 56.0
   * - Event stream
     - 200.7
     - 137.7
     - 108.8
   * - APB
     - 86.5
     - 61.0
     - 51.4
   * - Scan ports (``apb_clk``)
     - 21.1
     - 15.7
     - 12.4
   * - Scan ports (``core_clk``)
     - 29.0
     - 22.1
     - 17.7
   * - ``core_rst_n`` to output
     - 13.2
     - 14.0
     - 18.1

Before you use the models, note what they leave out:

- The memory macros have typical views only, so every timing, power and drop
  figure through a macro, the models' included, is an estimate.
- The models carry no on-chip variation: ``write_timing_model`` sets the
  block's 5% derates aside, and no clock uncertainty is in them.
- Only the functional mode is modelled. Time scan shift on the netlist with
  the shift SDC view.
- ``VDD`` and ``VSS`` appear in the models as plain input pins.

``make check-model-timing`` times every port through the SS, TT and FF
models, each instantiated in a wrapper, and flat on the routed netlist with
the SPEF of that corner and the functional SDC view, one corner per session.
Both sides use the SDC's drivers and loads and a zero port delay. Without
derates at either level, as the models are written, the check fails where a
late figure, a setup or a hold time of the models lies more than 2 ps below
flat timing's, where an early figure lies more than 2 ps above flat timing's
earliest, or where an early figure equals the late one while flat timing's
earliest and latest differ by more than 2 ps. Every figure of the models
lies within 0.1 ps of flat timing at all three corners.

Flat timing with the 5% derates then differs from the models as follows. The
table gives, for each port group, the worst flat figure less the worst model
figure in ps. A positive setup, hold or late clock to output difference, and
a negative early one, means that the model is optimistic. These differences
are the derates alone, over the data path and the clock tree, up to 48 ps.
You must add them to the models' figures, or derate the models in the chip's
analysis, to keep the block's sign-off margins at its ports.

.. list-table:: Flat timing with derates less model at the worst port of each group, ps (``make check-model-timing``)
   :header-rows: 1

   * - Ports
     - Figure
     - SS
     - TT
     - FF
   * - PHY downlink in
     - Setup
     - +25.1
     - +17.9
     - +14.2
   * -
     - Hold
     - +20.1
     - +14.9
     - +12.4
   * - PHY uplink in
     - Setup
     - +28.2
     - +19.9
     - +15.4
   * -
     - Hold
     - +23.4
     - +17.2
     - +13.7
   * - PHY downlink out
     - Clock to output, late
     - +23.0
     - +17.0
     - +13.6
   * -
     - Clock to output, early
     - -20.1
     - -14.9
     - -12.0
   * - PHY uplink out
     - Clock to output, late
     - +28.2
     - +20.4
     - +16.3
   * -
     - Clock to output, early
     - -22.0
     - -16.4
     - -13.0
   * - Reference stream
     - Setup
     - +26.9
     - +20.4
     - +16.5
   * -
     - Hold
     - +18.9
     - +14.2
     - +11.5
   * -
     - Clock to output, late
     - +33.2
     - +24.8
     - +20.0
   * -
     - Clock to output, early
     - -29.1
     - -21.6
     - -17.2
   * - Event stream
     - Setup
     - +30.9
     - +21.9
     - +17.1
   * -
     - Hold
     - +24.8
     - +18.1
     - +14.3
   * -
     - Clock to output, late
     - +35.3
     - +25.4
     - +20.2
   * -
     - Clock to output, early
     - -23.8
     - -17.6
     - -13.9
   * - APB
     - Setup
     - +48.4
     - +35.1
     - +28.6
   * -
     - Hold
     - +15.6
     - +11.0
     - +8.4
   * -
     - Clock to output, late
     - +25.3
     - +17.6
     - +13.5
   * -
     - Clock to output, early
     - -16.3
     - -11.4
     - -8.6
   * - Scan ports (apb_clk)
     - Setup
     - +17.6
     - +12.1
     - +9.0
   * - Scan ports (core_clk)
     - Setup
     - +29.2
     - +20.6
     - +16.3
   * - Scan ports (apb_clk)
     - Hold
     - +16.5
     - +11.4
     - +9.0
   * - Scan ports (core_clk)
     - Hold
     - +19.7
     - +15.3
     - +13.4
   * - Scan ports (apb_clk)
     - Clock to output, late
     - +21.6
     - +15.2
     - +11.6
   * - Scan ports (core_clk)
     - Clock to output, late
     - +27.4
     - +20.5
     - +16.8
   * - Scan ports (apb_clk)
     - Clock to output, early
     - -20.6
     - -14.4
     - -11.0
   * - Scan ports (core_clk)
     - Clock to output, early
     - -20.4
     - -15.0
     - -11.9
   * - Resets
     - Setup
     - +28.3
     - +21.3
     - +17.2
   * -
     - Reset to output
     - +16.3
     - +12.1
     - +9.9

The figures in this section are those of ``make check-model-timing`` on the
frozen layout (release 1.0) with models written by the current flow. The
late change (release 1.1) also lies within 0.1 ps of flat timing without
derates. With derates its APB setup differs by up to 80.0 ps at SS, since its
worst APB setup time is 1231 ps against 594 ps.

The models first handed off with releases 1.0 and 1.1 were written without
the port drivers, so each pin had an ideal edge. Their late clock to output
figures lay 4.8 to 5.6 ps below flat timing's latest on the ``core_clk``
ports at SS, and 14.3 to 18.8 ps on the ``apb_clk`` ports, whose insertion
delay was 10 to 15 ps short. Replace views of either release that were
written before this change.

PHY
---

The PHY delivers and takes one 32-bit word per ``core_clk`` cycle per link.
The block sustains one word per cycle on each link only while the PHY's
downlink and uplink latencies add up to at most 512 cycles and ``UL_GAP`` is
128 or less. A longer round trip still works, at a lower rate, because the
generator then sends idle packets while its window is full.

After a core reset the tracker discards received codewords and the generator
ignores uplink words for 1024 cycles, so the PHY needs no flush.

Scan
----

Every flip-flop but those of the reset synchronizers is on one of 17 chains.
In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
In functional use both must be 0.

.. list-table:: Scan chains of the frozen release (``scan_chains.tsv``)
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flip-flops per chain
   * - 3, 6, 8, 10, 11
     - ``core_clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 755
   * - 0 to 15, the others
     - ``core_clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 754
   * - 16
     - ``apb_clk``
     - ``scan_in[16]``, ``scan_out[16]``
     - 271

The chains invert, because the kit's scan flip-flop has only an inverted
output. The chain list gives each flip-flop's position and parity, and is
checked against the netlist by ``make check-views``. Use the chain list of
the release that you test.

Late change
-----------

The per-channel counts of uncorrectable codewords and retransmissions are
added by an ECO on the frozen routed database. In the frozen release, offsets
B+0x80 to B+0xBF of each link block (B = 0x100 x (n+1)) read as 0. In the ECO
release, B+0x80 to B+0xA0 hold the nine counts of the interface's
"Per-channel counts" section, and B+0xA4 to B+0xBF read as 0.

For integration, nothing else changes: the outline, the pins, their order
and layers, the supply straps and the macros are the same in both releases,
so the ECO release drops into the frozen release's place, on the same chip
grid. The ECO adds 73 or 74 registers to each core chain, which then holds
827 or 828 flip-flops, so its chain list differs. Its views are checked by
the same targets with
``FINAL=build/pickering_pec_eco/tree/build/pickering_pec/route/final.odb
CHECKS=build/pickering_pec_eco/checks``, as ``make signoff`` runs them.

The ECO release is signed off to the frozen release's limits (runs record
10). Its figures beside the frozen release's, from release 1.1's clean run:

.. list-table:: Core clock insertion delay and skew of both releases (``make signoff-clocks``)
   :header-rows: 1

   * - Corner
     - Frozen sinks
     - Frozen insertion, min to max (ps)
     - Frozen skew (ps)
     - ECO sinks
     - ECO insertion, min to max (ps)
     - ECO skew (ps)
   * - SS
     - 12,097
     - 291.6 to 347.5
     - 55.9
     - 13,267
     - 293.4 to 379.0
     - 85.6
   * - TT
     - 12,097
     - 219.7 to 261.4
     - 41.7
     - 13,267
     - 222.4 to 283.6
     - 61.2
   * - FF
     - 12,097
     - 179.1 to 214.1
     - 35.1
     - 13,267
     - 182.0 to 229.6
     - 47.6

The ECO's new registers are clocked by copies of leaf buffers and of the
snapshot clock gate, hung on the input nets of the tree's leaf buffers, so
they arrive with the frozen leaves. The copies load the nets above the
leaves, and the ECO routes the clock nets anew, so some frozen registers
arrive later than in the frozen release, and the latest sink at SS and TT is
a frozen register. The skew figure is the spread of all arrivals. The port
registers, which the port budgets depend on, are the subject of the port
skew check: 26.9 ps at SS in the ECO and 26.0 ps in the frozen release,
against the 53.3 ps that the budgets allow. Every scan output is still
driven by a frozen register. The ECO's IR drop is 2.27% on the worse rail,
as in the frozen release, and its power at TT 127.4 mW (sign-off ``ir`` and
``power``).

Defect ECO
----------

Release 1.2 fixes the two known defects of releases 1.0 and 1.1 by a second
ECO, on release 1.1's routed database. It drops into the same place as the
earlier releases: the outline, the pins, their order and layers, the supply
straps and the macros are unchanged.

What changes for software:

- ``EVT_DROPPED`` counts every dropped event record, two in one cycle
  included, so you can read the number of dropped records directly instead
  of taking it from the link counters.
- Every APB access takes at least three ``apb_clk`` cycles, one more than
  before, because the block decides an access in its access phase. Software
  that times register sequences by cycle count must allow for it.
- An access whose setup phase lasts more than one cycle is performed once,
  and ``apb_pready`` stays low until the access phase.

What changes for the chip:

- ``apb_penable`` now has a load, an input buffer beside its pin, and an arc
  in the timing models with the budget of the other APB inputs. The APB
  bridge must accept one wait state on every access, which AMBA APB allows.
- The views of release 1.2 are built by ``make fix-views`` under
  ``build/pickering_pec_fix/tree/build/pickering_pec/finish``, with the same
  names as the other releases' views.
- The scan chains change: chain 4 loses three registers and takes the two
  new ones, and chain 6 loses one, so both hold 827 flip-flops. Take the
  chain list from release 1.2's views.

Release 1.2 meets the frozen release's limits in its record run (runs
record 11). Against release 1.1, its port skew is 26.6 ps at SS (26.9 ps),
its core skew 89.9, 64.3 and 52.7 ps at SS, TT and FF (85.6, 61.2 and 47.6
ps), its IR drop 2.27% and its power at TT 127.9 mW (127.4 mW). The earliest
core sink is now one of the two new registers, whose clock copy hangs one
level above the leaves.

Speed grade 1.0 GHz
-------------------

Release 2.0 is a second speed grade for links at 8.0 GBd. It has release
1.2's register map, so nothing changes for software, and release 1.2's
function with that release's three known defects mended (specification,
"Known defects"). It is placed and routed anew at a ``core_clk`` of
1.000 ns. It fits release 1.2's place in the chip: the outline, the pins
with their layers and order, the monitor keep-out and the landing points of
the chip grid are release 1.2's, and ``make check-slot`` holds the layout to
them.

What changes for the chip:

- ``core_clk`` runs at 1.0 GHz (1000 ps). ``apb_clk`` and scan shift stay at
  100 MHz, and every port budget keeps its picoseconds, so the chip's paths
  outside the block are timed as before.
- The timing models are the grade's own, written by the same steps from its
  routed layout. The port skew at the port registers is 20.8 ps at SS,
  against 50.0 ps allowed at this period, and the core clock's mean arrival
  at SS is 314.7 ps (sign-off record of runs record 13).
- The scan chains are the grade's own. Take the chain list from its views.
- The block carries 62 groups of spare cells for metal-only fixes, listed
  with their positions and tie nets in ``spare_cells.tsv`` beside the views.
  Each group has two inverters, NAND2, NOR2, AO21, AO22, OA21, XOR2, two
  buffers, a flip-flop and its own tie-low cell. The spare flip-flops are
  on no scan chain.
- The reset minimum of 40 ns is 40 ``core_clk`` cycles.

The views of release 2.0 are built by ``make 1g-views`` under
``build/pickering_pec_1g/tree/build/pickering_pec/finish``, with the same
names as the other releases' views.

The grade's static IR drop is 2.41% (16.9 mV) on the worse rail, at 135.7 mW
with the macro powers scaled to 1.0 GHz (2.13, 3.20 and 1.28 mW), against
2.27% for release 1.2. That leaves 0.59% of the 3% for the chip grid's own
drop at the landing points when the grade is used.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/pickering_pec/finish``
     - Built by
   * - GDS
     - ``pickering_pec.gds``
     - ``make views``
   * - LEF abstract
     - ``pickering_pec.lef``
     - ``make views``
   * - Sign-off netlist
     - ``pickering_pec.v``
     - ``make views``
   * - Layout
     - ``pickering_pec.def``
     - ``make views``
   * - Parasitics
     - ``pickering_pec_ss.spef``, ``_tt``, ``_ff``
     - ``make views``
   * - Timing models, late (setup)
     - ``pickering_pec_ss.lib``, ``_tt``, ``_ff``
     - ``make views``
   * - Timing models, early (hold)
     - ``pickering_pec_ss_early.lib``, ``_tt_early``, ``_ff_early``
     - ``make views``
   * - Constraints
     - ``pickering_pec_func.sdc``, ``pickering_pec_shift.sdc``
     - ``make views``
   * - Scan chain list
     - ``scan_chains.tsv``
     - ``make views``

``make eco-views`` builds the same views of the ECO release under
``build/pickering_pec_eco/tree/build/pickering_pec/finish``. The kit has one
set of extraction rules, so the three SPEF files hold the same extraction.
The GDS keeps the memory macros as empty cells, because the kit gives them
no layout, so you must merge the macros' own layout in the chip.
