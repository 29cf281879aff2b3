Tile run 15: the tile with spares and a fanout limit for repair
===============================================================

Tile run 14 failed sign-off on one net: a BUFx10 that placement's repair left
on 109 pins along the figure edge reached 328.6 ps at SS against the 320 ps
limit (``runs/tile-14-spares.rst``). The tile's flow constraints now limit
fanout to 64 for repair (``constraints/rast_tile_flow.sdc``), and the tile was
built again from its floorplan on 8 threads, as in a run of record, beside a
die sign-off and a CI run. It is not a run of record: the build folder had
earlier stages of other settings, and the die was not built on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 13 (release 1.1 flow)
     - Tile run 14 (spares)
     - Tile run 15 (spares, fanout 64)
   * - cells after placement (um2)
     - 3,823.5
     - 3,866.2
     - 3,813.0
   * - cells after the tree (um2)
     - 4,024.3
     - 4,067.5
     - 4,017.3
   * - setup at the global route, before repair
     - -68.0 ps
     - -74.0 ps
     - -24.8 ps
   * - routed, over the L
     - 51.2% (4,032.6 um2)
     - 51.8% (4,078.3 um2)
     - 51.2% (4,028.9 um2)
   * - buffers (cells, um2)
     - 2,476, 345.4
     - 2,574, 352.8
     - 2,610, 304.7
   * - logic cells, finished
     - 27,192
     - 27,572
     - 27,588
   * - SLVT share of logic cells
     - 1.14%
     - 1.07%
     - 1.37%
   * - setup and hold, flow's extraction
     - +22.9 ps, +8.0 ps
     - +24.1 ps, +8.7 ps
     - +21.3 ps, +7.2 ps
   * - detailed route
     - 2,028 s
     - 5,075 s (4 threads)
     - 2,892 s

With the limit, repair splits the 20 nets of more than 64 pins into smaller
trees of smaller buffers, and the tile comes out smaller than tile run 14 and
as small as tile run 13, the spares' 38.8 um2 included. On the flow's own
extraction no pin exceeds its slew limit (``report_check_types -max_slew
-violators`` prints nothing at SS). The spare check, the floorplan check
(51.2% over the L) and the scan check pass.

The tile's sign-off ran with tile run 14's row for slew still in the pending
list. Every slew and capacitance item passed (worst slew at SS 303.3 ps, at a
row gate's SE pin), and the only failure was that row itself, which is now
removed::

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row rast_tile:electrical:slew/*: remove the row
   figures: ... cell_area_um2=3998.4 power_mw=20.347 setup_slack_ns=0.021303 hold_slack_ns=0.007187
   SIGNOFF FAIL rast_tile (not signed off): 27 passed; failed: electrical

The other 27 checks passed, equivalence, structure, DRC, LVS, timing, the
drop (0.320%) and the gate-level runs among them, with no entry for the
spares. The sign-off was not run again without the row.

Setup and hold, in sign-off as on the flow's extraction, are 1.6 ps and
0.8 ps below release 1.1's (+22.9 ps and +8.0 ps), so this tile gives some
margin away to the spares. The specification asks for none, and the next build must recover it.

.. image:: tile-15-spares.png
