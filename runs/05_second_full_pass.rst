Second full pass: fixes of the first pass, RTL freeze
=====================================================

The first full pass (runs record 04) left five misses. This pass fixed their
causes and took the design from synthesis to GDS again with ``make views`` on
commit 0e3a94a (67 minutes on four to eight threads), then ran
``signoff run signoff/pickering_pec.toml --record -j 8`` (21 minutes) and
``make own-signoff`` (10 minutes) on the result. The RTL is frozen at commit
39f04ca, whose synthesis and floorplan this pass used.

Causes and fixes
----------------

- rtl: 1982 registers and two uplink outputs were not shown equal to the
  RTL. Register arrays that are read whole had been widened into one memory
  word, so their flops were named ``theta[0][108]`` for the RTL's
  ``theta[13][4]``; registers merged into the read ports of inferred tables
  lost their names; and Yosys re-encoded the generator's frame state machine.
  Each step was tried on the synthesized netlist with ``--only rtl``: with
  the names kept, 1353 registers still differed, all fed by the re-encoded
  state machine, and with ``synth -nofsm`` the check passed. Synthesis now
  maps register arrays element by element and runs with ``-nordff`` and
  ``-nofsm``.
- Clock slew (145 ps at TT against 60) came from the macros' clock pins,
  which had been hung on register leaves with up to 75 um of wire, and from
  clock gates whose registers spread over 75 um. Each macro now has its own
  copy of the nearest leaf's buffer, and a gate's copies keep their registers
  within 30 um.
- Port skew (136 ps against 53) came from the reassembler's channel gates,
  which stood behind the lane's gate. They now take the ungated clock with
  the lane's enable ANDed into their own (RTL change, commit 39f04ca).
- Electrical slew (0.337 ns against 0.32) was one tie cell's net along the
  whole south edge. ``repair_tie_fanout`` now runs in placement.
- DRC M6.W.3 flagged the ends of double-width trunk wires on M6. The trunks
  now take three times the minimum width on M6 and M7.
- The IR analysis is now fed only at the 114 landing points of the chip grid
  that the integration notes require (``signoff/feed_points.toml``).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 74,639 cells and 20 macros, 10,322.6 um2 of cells; die 260.442 by
       200.340 um, keep-out 50.220 um, 51.88% at the start
   * - Scan
     - 12,340 flops swapped; 16 chains of 754 or 755 on ``core_clk``, one of
       271 on ``apb_clk``
   * - Clock tree, SS
     - 63 gates and 314 copies, 20 macro buffers, 74 trunk nets; mean latency
       326 ps (link 0), 336 ps (link 1), 329 ps elsewhere, 301 to 384 ps
   * - After the tree's repair
     - SS setup +24.1 ps, hold +27.4 ps; FF hold -2.6 ps
   * - Global route
     - 0 overflow, 13.9% usage, 596,945 um; after repair SS setup +45.8 ps,
       hold +36.7 ps, FF hold +24.6 ps
   * - Detailed route
     - 0 violations, 0 antenna violations, 814,226 vias
   * - Extracted
     - SS setup +29.3 ps, hold +19.3 ps; FF setup +220.9 ps, hold +11.8 ps

.. image:: images/second_pass_layout.png
.. image:: images/second_pass_congestion.png

The congestion map is the global router's, drawn by ``flow/picture.tcl``
from the routed database. Usage is highest in the decoders' band and beside
the reference macros, with no overflow.

Sign-off
--------

The run ended ``SIGNOFF FAIL pickering_pec (not signed off): 26 passed;
failed: clocks``. Lock did not apply, because the run was made in a copy of
the repository outside its usual place. The tool's lines for each class:

.. code-block:: text

   PASS  slack        42 of 42 items passed
         setup/func/SS 0.047518 ns (at least 0), ref_tvalid to u_reassembler.u_loader.address[4]$_DFFE_PP_/D
         hold/func/SS 0.007264 ns (at least 0), ref_tdata[107] to u_reassembler.u_loader.write_data[107]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed
         slew/func/SS 0 pins over; worst u_reassembler.u_loader.write_data[100]$_DFF_P_/SI 0.3061 ns (at most 0.32)
         capacitance/func/SS 0 pins over; worst _083550_/Y 16.08 fF (at most 23.04)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 61.1 ps (at most 60), u_link[0].u_decoder.evaluator[1]$_DFF_P_/CLK; 7 of 12348 pins over
         port_skew/func/SS/core_clk 0.027562 ns (at most 0.05333)
   PASS  drc          3 of 3 items passed
         note: 53759 markers lie in 19 rules that stock blocks break too, and are not judged
   N/A   antenna      the kit has no antenna rules
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 2.268 % (at most 3), 15.9 mV at u_link[1].u_decoder.g_buffer[0].u_rf.u_macro (82.75, 71.568)
         drop/VSS 2.2236 % (at most 3), 15.6 mV at u_link[1].u_decoder.g_buffer[1].u_rf.u_macro (99.76, 71.568)
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed   (126.2 mW at TT)

The router's own antenna check found no violation. Every hold slack of both
modes at SS and FF is at least +7.1 ps. The project's own scripts all passed:
scan shift through the 17 chains, the four-state reset simulation, SLVT
13.85% of cells, utilization 51.88% at the start and 56.31% final, and skew
and insertion delay at SS, TT and FF in both modes.

.. list-table:: Before and after
   :header-rows: 1

   * - Item
     - First pass (04)
     - This pass
   * - rtl
     - 1982 registers, 2 outputs
     - passed
   * - Clock slew at TT
     - 145 ps, 380 pins over
     - 61.1 ps, 7 pins over
   * - Port skew at SS
     - 136 ps
     - 28 ps
   * - Signal slew
     - 0.337 ns, 10 pins over
     - 0.306 ns
   * - DRC M6.W.3
     - 2 markers
     - 0
   * - IR drop
     - 1.83%, over all M8 pins
     - 2.27%, at the landing points
   * - Setup, hold at sign-off
     - +56.3, +14.9 ps
     - +47.5, +7.1 ps

The seven clock pins over the limit are the registers of one clock gate copy
in the riBM that drove 24 registers. Gate copies now drive at most 16
registers (commit 25d0092), which needs a new pass from the clock tree on.
