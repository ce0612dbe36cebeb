Clock slew closure: third and fourth passes
===========================================

The second full pass (runs record 05) missed only the clock pins' slew
limit, at 7 pins of one clock gate copy in the riBM that drove 24
registers. The synthesis, floorplan and placement of the passes below are
those of the second pass: the same 74,639 cells, outline and scan chains.

Third pass
----------

Commit 25d0092 cut each gate copy to 16 registers. ``make views`` took 57
minutes and ``signoff run --record -j 8`` 22 minutes. The tree stage made
428 copies of the 63 gates and put 90 nets on the trunk rule. The run ended
``SIGNOFF FAIL ... 26 passed; failed: electrical``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
         slew/func/TT 48.716 ps (at most 60), u_reassembler.u_events.entry_data[318]$_DFF_P_/CLK; 0 of 12348 pins over
         port_skew/func/SS/core_clk 0.026329 ns (at most 0.05333)
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 11 pins over; worst output4470/A 0.3511 ns (at most 0.32), _112405_/A1 0.3428 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
         setup/func/SS 0.084197 ns (at least 0), evt_tready to u_reassembler.u_events.count[0]$_SDFF_PP0_/D
         hold/func/SS 0.029855 ns (at least 0), ref_tdata[113] to u_reassembler.u_loader.write_data[113]$_DFF_P_/D

From ``timing/func/SS/max_slew.rpt``, the pins over the limit were an output
port's buffer, the loads of one tracker register
(``u_link[1].u_tracker.u_requests.cover_first[5]``), and the enable pins of
four riBM gate copies. The tree stage had multiplied the gate copies on one
enable net without repairing it, and the other nets met the limit only by
the global route's estimate (the flow's repair ran only there, with no
margin). Commit 8b64f69 runs ``repair_design`` after the tree as well, and
both repairs keep a 15% slew and 10% capacitance margin.

Every other check passed, among them setup (+78.8 ps at SS, an output
path), hold (+29.9 ps at SS, +16.5 ps at FF, both modes), IR drop (2.27% on
VDD) and DRC. The project's own scripts passed, with utilization 56.39% at
the end.

Fourth pass
-----------

``make views`` ran on a fresh copy of commit 8b64f69 (59 minutes). The
result was copied into the repository's build folder, where
``signoff run signoff/pickering_pec.toml --record -j 8`` (23 minutes) and
``make own-signoff`` ran. The tree stage repaired 19 slew misses with 51
buffers, and global route found one more. The run ended
``SIGNOFF PASS pickering_pec: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed
         setup/func/SS 0.075738 ns (at least 0), ref_tvalid to u_reassembler.u_loader.u_beat_gate.u_icg_13/ENA
         hold/func/SS 0.022434 ns (at least 0), ref_tdata[124] to u_reassembler.u_loader.write_data[124]$_DFF_P_/D
   PASS  electrical   13 of 13 items passed
         slew/func/SS 0 pins over; worst _119005_/A 0.2885 ns (at most 0.32)
         capacitance/func/SS 0 pins over; worst _083550_/Y 16.24 fF (at most 23.04)
   PASS  clocks       16 of 16 items passed
         slew/func/TT 49.806 ps (at most 60), u_reassembler.u_events.entry_data[893]$_DFF_P_/CLK; 0 of 12348 pins over
         port_skew/func/SS/core_clk 0.026002 ns (at most 0.05333)
   PASS  drc          3 of 3 items passed
         note: 53920 markers lie in 19 rules that stock blocks break too, and are not judged
   N/A   antenna      the kit has no antenna rules
   PASS  ir           2 of 2 items passed
         drop/VDD 2.2689 % (at most 3), 15.9 mV at u_link[1].u_decoder.g_buffer[0].u_rf.u_macro (82.75, 71.568)
         drop/VSS 2.2207 % (at most 3), 15.5 mV at u_link[1].u_decoder.g_buffer[1].u_rf.u_macro (99.76, 71.568)
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 32 of 40393 compare points rest on 20000 random cycles

The worst hold slack is +22.4 ps at SS and +11.2 ps at FF, in both modes.
The router found no violation and no antenna violation, and detailed routing
used 815,180 vias. The project's own scripts all passed: scan shift through
the 17 chains, the four-state reset simulation, SLVT 13.83% of cells,
utilization 51.88% at the start and 56.39% final, and skew and insertion
delay at SS, TT and FF in both modes. ``runs/signoff.csv`` is recorded from
this run.

.. image:: images/fourth_pass_layout.png
.. image:: images/fourth_pass_congestion.png

.. list-table:: The three passes after the freeze
   :header-rows: 1

   * - Item
     - Second (0e3a94a)
     - Third (25d0092)
     - Fourth (8b64f69)
   * - Clock slew at TT
     - 61.1 ps, 7 pins over
     - 48.7 ps
     - 49.8 ps
   * - Signal slew at SS
     - 0.306 ns
     - 0.351 ns, 11 pins over
     - 0.289 ns
   * - Setup, hold at SS
     - +47.5, +7.3 ps
     - +78.8, +29.9 ps
     - +75.7, +22.4 ps
   * - Hold at FF
     - +7.1 ps
     - +16.5 ps
     - +11.2 ps
   * - Verdict
     - FAIL (clocks)
     - FAIL (electrical)
     - PASS

Not run in these passes: DRC on the die's other 453 windows (the tool draws
114 of 567), and timing of the macros beyond their typical views.
