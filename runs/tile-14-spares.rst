Tile run 14 and die run 20: the first builds with spare cells
=============================================================

Commit ``676545f`` puts 20 spare groups into the tile and 12 into the top
(specification, section Spare cells). Each group is created at the floorplan,
tied, placed at its site and fixed, and the flops join ``clk`` and the scan
enable there. The tile was then built to its views with 4 threads beside
other runs (tile run 14), and the die through its clock tree on the views of
tile run 13, which has no spares (die run 20). Neither is a run of record.

Two faults of the first attempt were found on the way, each in the logs:

- ``global_connect`` skips a held cell, so spares held at creation had no
  supply pins connected (ODB-0383, 300 lines at the floorplan). The spares
  are now held only after ``global_connect``.
- With the spare flops held after the tree, hold repair stopped at the
  scan link into one of them::

     [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
     [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'dose\[14\]$_SDFFE_PN0P_/QN'.

  The flops are now never held. Like every scan flop they cannot be resized
  or swapped, since the dont-use list holds every ``SDF*`` cell.

``remove_buffers`` and the stitchers' clean-up left every group whole. The
spare check on each database::

   check_spares: 20 groups, 300 cells
   check groups whole (20 planned, 38.78 um2): pass
   check fixed at site: pass
   check inputs tied: pass
   check outputs open: pass
   check flops on the free clock: pass
   check clear of blockages (1): pass

It passed on the tile's ``3_1_gplace``, ``3_place``, ``4_cts`` and
``6_final`` databases and on the die's ``3_1_gplace``, ``3_place`` and
``4_cts`` (12 groups, 180 cells, 23.27 um2, no blockage in the top). On the
placed tile it fails when a spare is deleted or a spare flop is moved behind
a clock gate::

   check_spares: fault: spare_g00_inv0 deleted
   check groups whole (20 planned, 38.74 um2): FAIL
     spare_g00_inv0 is missing
   check_spares: fault: spare_g00_flop0 moved behind u_window.g_row\[0\].u_gate.u_cell
   check flops on the free clock: FAIL
     spare_g00_flop0/CLK: behind clock gate u_window.g_row\[0\].u_gate.u_cell

A database delete of a held cell stops with ODB-0362 and a disconnect from a
held net with ODB-0372, so the check's fault releases them first, and so must
a metal-only change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 13 (release 1.1 flow)
     - Tile run 14 (spares)
   * - cells after placement (um2)
     - 3,823.5
     - 3,866.2
   * - cells after the tree (um2)
     - 4,024.3
     - 4,067.5
   * - routed, over the L
     - 51.2%
     - 51.8% (4,078.3 um2)
   * - logic cells, finished
     - 27,192
     - 27,572
   * - scan flops, chains
     - 4,509, 1,127 to 1,128
     - 4,549, 1,137 to 1,138
   * - setup, SS (sign-off)
     - +22.9 ps
     - +23.7 ps
   * - hold, FF (sign-off)
     - +8.0 ps
     - +8.7 ps
   * - worst slew (sign-off)
     - 233.7 ps
     - 328.6 ps, 20 pins over 320 ps at SS
   * - power, typical (sign-off)
     - 20.08 mW
     - 20.23 mW

``make check-floorplan-final`` passes at 51.8%, and ``make check-scan-tile``
shifts all 4,549 flops, the 40 spare flops included (107 s). The tile's
sign-off gives 27 checks passing, equivalence, structure, DRC and LVS among
them, with no entry for the spares, and fails on slew::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 20 pins over; worst _43035_/B 0.3286 ns (at most 0.32)
   SIGNOFF FAIL rast_tile (not signed off): 27 passed; failed: electrical

The pins over the limit are the 109 loads of one BUFx10 (``place2626``)
that placement's repair put behind a NAND2 of the intake, spread 32 um along
the figure edge (x 49 to 57 um, y 42 to 75 um). In tile run 13 the same NAND2
drove two buffers of 44 and 84 loads. The net routed 148 um (M2 38 um, M3
83 um, M4 25 um), and the placement estimate on the finished database gives
its far pins 109 ps, a third of the extracted edge, so no margin on the
estimated slew finds it. A rebuild with repair 10% inside the slew and
capacitance limits at every stage, on the global route's wires too, found no
slew violation at the global route and was stopped there. The tile's flow
constraints now limit fanout to 64 for repair (sign-off judges slew, not
fanout). No other net of tile runs 13 and 14 passed 92 loads, and 20 nets of
tile run 14 had more than 64. Tile run 15 is the build with the limit
(``runs/tile-15-fanout.rst``).

The die through its clock tree (die run 20, 4 threads): placement setup
+35.0 ps with ideal clocks (+41.4 ps in die run 19), after the tree setup
+8.7 ps and hold +10.0 ps (+14.8 and +9.5 ps), 1,946 flops (1,922 and the 24
spare flops). The scan stitch put every die chain's top segment at 121 or
122 flops. The die was not routed with spares in this session.

The finished tile with its groups marked (M1 and M2 dimmed; drawn by
``scripts/spares_png.py``, since merged into ``scripts/layout_png.py``,
which marks the groups when given the DEF as ``-rd def=``):

.. image:: tile-14-spares.png

Not run here: the die to GDS with spares, the die's sign-off, and a run of
record of either level with spares.
