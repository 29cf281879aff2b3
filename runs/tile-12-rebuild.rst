Tile run 12: the tile rebuilt on a new machine at 9e32e20
=========================================================

The build folders of the earlier runs were lost with the machine that held
them. ``make signoff SIGNOFF_FLAGS=--record`` then ran in a clean checkout of
commit ``9e32e20`` with an empty build folder on a new machine of the same
kind, with 8 threads for the tile as in the run of record. The tile's flow has
not changed since ``258fdbb``; the commits after it change CI, the form of the
die's ECO scripts, run records and the README.

Every tile step ran to its end; the die's build was stopped in its routing
stage at 15:29, since it could not end within the session, and no die figure
comes from this run::

   signoff: step build-tile started at 14:11:14
   signoff: build-tile passed                      (at 15:00, 49 min)
   signoff: check-vt-tile passed
   signoff: check-floorplan-final passed
   signoff: check-scan-tile passed
   signoff: signoff-tile passed
   signoff: check-flat-ir-tile passed
   signoff: check-peak-streams passed

The sign-off, with ``--record``, left ``runs/signoff.csv`` unchanged: every
figure of the tile is that of tile run 11::

   figures: ... synth_cells=26428 die_area_um2=9840.5 core_area_um2=9736.8
   cell_area_um2=4002 wire_length_um=1.1993e+05 power_mw=20.077 period_ns=0.909
   setup_slack_ns=0.022899 hold_slack_ns=0.008039 timed_endpoints=22623
   SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

The project's own checks gave the same figures as well::

   scan: PASS rast_tile: 4 chains of 1127 to 1128 flops (4509 in all) shift as traced (85 s)
   vt: rast_tile: logic cells: 27192: LVT 26883 (98.86%), SLVT 309 (1.14%), RVT 0 (0.00%)
   check_floorplan: cells 4032.6 um2, utilization over the L 51.2% (routed)
   flat_ir: VDD worst drop 2.144 mV, 0.306% of 0.70 V; VSS 1.982 mV, 0.283%
   peak_streams: peak: peak_windows at 23.16 mW a tile

Stage times from ``build/rast_tile/logs/runtime.txt`` (wall clock; CI ran
beside the first 12 minutes): synthesis 57 s, floorplan 38 s, global
placement 170 s, placement 62 s, clock tree 105 s, routing 2,275 s, finish
73 s, views 46 to 55 s a corner.

The routed tile, M1 to M6, as the finish stage drew it
(``build/rast_tile/6_final.png``): the L outline with the notch at the upper
left, the M6 straps across the rows.

.. image:: tile-12.png

What this run shows: on a replaced machine, ``make`` rebuilds the tile from
committed files to the same signed-off figures. It does not show the same for
the die, whose last full run is die run 18 at ``258fdbb`` (the ECO at
``7a1eb82`` in die run 18r). The netlist and GDS were not compared byte for
byte with tile run 11's, whose build is gone.
