Tile run 16 and die run 21: the first attempt at a release 1.2 run of record
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
``9eaddde`` with an empty build folder on this machine, from 01:39. The tile
with its 20 spare groups was built and signed off; the die with its 12 groups
was not: its ECO's third session stopped in the detailed router, and before
that the die missed setup at a tile's ``rst_n``. The run is therefore not a
run of record, and release 1.2 is not declared on it. The flow used 8
threads for the tile and 12 for the die, with four steps side by side.

::

   signoff: step build-tile started at 01:39:31
   signoff: build-tile passed
   signoff: step signoff-tile started at 02:24:54     SIGNOFF PASS rast_tile, 27 checks
   signoff: step build-top started at 02:24:54
   signoff: check-vt-tile passed
   signoff: check-spares-tile passed
   signoff: check-floorplan-final passed
   signoff: check-scan-tile passed
   signoff: signoff-tile passed
   signoff: check-flat-ir-tile passed
   signoff: check-peak-streams passed
   signoff: build-top FAILED (log build/signoff_steps/build-top.log)

The tile
--------

Tile run 16 is the tile with spares at the repair margins of ``9eaddde``
(13 ps setup, 12 ps hold, against 10 and 10 in tile run 15). It reached its
views in 45 min (01:39:31 to 02:24:54; routing 1,987 s of it), and every one
of its steps passed. ``signoff run signoff/rast_tile.toml --release`` then
passed on the same build as well (28 checks, on 3 jobs beside the die).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (tile runs 11 and 13)
     - Tile run 16
   * - Sign-off
     - SIGNOFF PASS, 27 checks; 28 with ``--release``
     - SIGNOFF PASS, 27 checks; 28 with ``--release``
   * - Setup at SS, hold at FF (sign-off, extracted)
     - +22.9 ps, +8.0 ps
     - +27.9 ps, +9.4 ps
   * - Cells after synthesis, logic cells finished
     - 26,428, 27,192
     - 26,428, 27,913 (300 of them spares)
   * - Hold buffers (clock tree stage, routing stage)
     - 432, 48
     - 755, 83
   * - Cell area (sign-off), routed over the L
     - 4,002.1 um2, 51.2%
     - 4,022.6 um2, 51.5% (4,053.2 um2 with taps)
   * - SLVT share, all instances and logic cells
     - 1.03%, 1.14%
     - 1.64%, 1.83%
   * - Scan chains (``check-scan-tile``)
     - 4 of 1,127 to 1,128 flops
     - 4 of 1,137 to 1,138 flops (4,549, the 40 spare flops included)
   * - Spare check on the finished tile
     -
     - 20 groups, 300 cells, 38.78 um2, all checks pass
   * - Power on the testbench's workload (sign-off)
     - 20.08 mW
     - 20.51 mW
   * - Peak stream ``peak_windows`` (``check-peak-streams``)
     - 23.16 mW a tile
     - 23.58 mW a tile, 8.1% above the workload
   * - Drop at 1.0 times from the tile's pins (``check-flat-ir-tile``)
     - 0.306% VDD, 0.283% VSS
     - 0.302% VDD, 0.319% VSS
   * - Tile build (8 threads)
     - 43 min
     - 45 min

The higher margins gave back the 1.6 ps of setup and 0.8 ps of hold that
tile run 15 had lost and 5.0 ps and 1.4 ps more, for 358 more hold buffers than release 1.1
and 0.3 points of utilization, within the 52%.

The die
-------

The die built to its finish stage with the tile's views of this run: setup
+37.0 ps and hold -13.1 ps after placement (ideal clocks), +14.8 ps and +9.5
ps after its tree, +5.0 ps and +10.0 ps after repair at global route, and on
the finish stage's extraction setup +9.0 ps and hold -15.2 ps (die run 19,
the release 1.1 design: +23.4 ps and +0.1 ps). Before the ECO, 6 tiles' ``rst_n`` had edges of 75 to
85 ps at SS against the views' 40 ps (die run 19, the release 1.1 design,
had none over at ``rst_n`` there; its worst tile input was 53.3 ps at a
``fig_valid``)::

   u_tile6/rst_n                          40.00   84.59  -44.59 (VIOLATED)
   u_tile2/rst_n                          40.00   82.24  -42.24 (VIOLATED)
   u_tile1/rst_n                          40.00   78.85  -38.85 (VIOLATED)

The ECO's first session (3,082 s) stepped up 311 tile input drivers, left 7
pins over 36 ps, added 32 hold buffers and routed every signal net again.
Its extracted result missed setup at ``u_tile2/rst_n``::

   timing: 6_final setup WNS -21.3 ps TNS -21.3 ps (slow), hold WNS 5.9 ps (fast)

   0.0  517.7 ^ tile_reset_n[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  69.3  587.0 ^ tile_reset_n[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  15.8  602.7 v _9269_/Y (INVx1_ASAP7_75t_L)
  24.7  627.5 v place5802/Y (BUFx6f_ASAP7_75t_L)
  71.5  698.9 v wire6947/Y (BUFx6f_ASAP7_75t_L)
  19.8  718.8 v wire7331/Y (BUFx6f_ASAP7_75t_L)
  21.4  740.2 v wire8411/Y (BUFx6f_ASAP7_75t_L)
  78.6  818.8 v wire8584/Y (BUFx16f_ASAP7_75t_L)
  25.3  844.1 v wire8792/Y (BUFx6f_ASAP7_75t_L)
  15.1  859.2 v u_tile2/rst_n (rast_tile)
       -21.3   slack (VIOLATED)

The third session sized the 27 drivers still over 36 ps, which left the
``rst_n`` of ``u_tile5``, ``u_tile6`` and ``u_tile7`` at 81 to 88 ps and the
others at 45 to 47 ps, with setup at -17.7 ps::

   eco_resize: u_tile6/rst_n at 100.4 ps, driver wire8791 from BUFx6f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, now 87.9 ps
   timing: 6_resize_sized setup WNS -17.7 ps TNS -17.7 ps (slow), hold WNS 5.9 ps (fast)
   eco_resize: 27 cells resized, 54 nets routed again

Its detailed router then stopped 8 minutes into its first pass on a pin of a
net that the session had not touched::

   [ERROR DRT-1231] Pin u_figure_binner.g_stripe\[5\].origin\[11\]$_DFF_P_/D does not have access point
   Error: eco_resize.tcl, 74 DRT-1231

Cause
-----

The tile's views of this run give ``rst_n`` a pin capacitance of 10.8 fF at
SS and 11.3 fF at FF, and ``scan_en`` 2.3 and 2.7 fF, against 1.03 and 1.19
fF for ``rst_n`` in release 1.1; no other data input passes 0.79 fF.
The fanout limit of 64 that tile run 15 brought into the tile's flow
constraints lets global placement's timing-driven repair drive the ``rst_n``
port straight into a ``BUFx24`` and a ``BUFx2`` (``wire509``, ``fanout492``)
and ``scan_en`` into a ``BUFx16f``, and ``buffer_ports`` then skips these
two ports, since each already drives only buffers. At the die, a 10.8 fF pin
42 um inside the notch needs repeaters, which may not stand in the notch: the
repair put three of them 86 um south, at the die's edge below the tile (y =
2.4 to 3.0 um), and the net runs there and back. The tile's own sign-off has
no rule for a port's capacitance, so it passed.

A fault of the flow came to light after the failure. ``make signoff`` runs
every step, and each step builds its own targets first; the die's sign-off
step therefore started the die's ECO again, and the ECO rule took the second
session's ``6_final.odb`` as the finish stage's database, because it judged
the base by date against a ``6_eco.done`` that the failed session had not
written. That second ECO was stopped at 04:57. The die's own checks that ran
after ``build-top`` failed (``check-scan-top``, ``check-xprop``,
``check-vt-top``, ``check-spares-top``, ``check-die-final``) judged the
second session's database and are not results of this run; nor are the die's
sign-off, flat timing and flat drop, which did not run.

Fixes, for the next run of record
---------------------------------

- ``c89c439``: the tile's placement gives every data input one ``BUFx2`` of
  its own and holds it with the port's net (``HOLD_INPUT_BUFFERS``). On the
  same inputs the placed tile has ``rst_n`` and ``scan_en`` each on one
  ``BUFx2`` (``input_held0``, ``input_held1``), 137 inputs held, placement
  timing unchanged at +12.8 ps and +13.4 ps.
  The held buffers first missed their supplies, since ``global_connect``
  skips a held cell: CI's supply check failed on 274 pins at ``baf451a``,
  and the sign-off of tile run 17, built so on 4 threads, failed ``grid``
  and ``ir`` on the same pins. ``2e5d630`` joins them to the supplies
  before holding them.
- ``bc03962``: the views fail on a data input over 1.5 fF
  (``VIEW_INPUT_CAP_FF``). On this run's finished tile they fail at the fast
  corner::

     Error: views.tcl, 138 views: 2 data inputs over 1.5 fF: rst_n 11.3244 fF, scan_en 2.7453 fF

- ``644592f``: only the finish stage drops the ECO's copy of its database, so
  a failed ECO starts again from the finish stage's database; the third
  session unroutes a net whose pin loses its access point and routes again,
  as the first session does (one procedure, ``eco_detailed_route``); and a
  sign-off step whose earlier steps failed counts as failed without running.

Tile run 17 and die run 22: the fix judged at global route
----------------------------------------------------------

Tile run 17 built the tile at ``c89c439`` on 4 threads (its held input
buffers unpowered, as above, so it is no base for anything). Its finished
tile had setup +26.2 ps and hold +10.0 ps on the flow's extraction, 51.5%
over the L, and its views give ``rst_n`` 0.54 fF at SS and 0.62 fF at FF; no
data input passes 0.91 fF, and the views' check at ``bc03962`` passes on it::

   views: every data input within 1.5 fF

Die run 22 took the die with spares to global route on these views (8
threads, stopped in detailed routing). Each tile's ``rst_n`` is again driven
by one ``BUFx6f`` at the notch's mouth, above the pin, as in release 1.1
(``u_tile1``: ``place5796`` at 144.342, 88.83 um, against 144.342, 88.83 um
for ``place5880`` in die run 19), with no repeater at the die's edge:

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS, hold at FF)
     - Die run 19 (release 1.1 design)
     - Die run 21 (tile run 16's views)
     - Die run 22 (tile run 17's views)
   * - Placement, ideal clocks
     - +41.4 ps, -15.8 ps
     - +37.0 ps, -13.1 ps
     - +38.0 ps, -14.1 ps
   * - Clock tree
     - +14.8 ps, +9.5 ps
     - +14.8 ps, +9.5 ps
     - +19.0 ps, +9.8 ps
   * - Global route, before repair
     - -45.7 ps, +1.4 ps
     - -43.2 ps, +5.9 ps
     - -27.7 ps, +7.7 ps
   * - Global route, repaired
     - +11.5 ps, +10.0 ps
     - +5.0 ps, +10.0 ps
     - +11.8 ps, +10.0 ps

Tile run 18: the tile with the mended fix
-----------------------------------------

Tile run 18 built the tile at ``2e5d630`` from an empty folder on 8 threads
(45 min to its views) and ran ``signoff run signoff/rast_tile.toml`` on it
without ``--record``. All three views pass the capacitance check (``views:
every data input within 1.5 fF``), and 27 of the 28 checks pass, ``grid``
and ``ir`` among them; ``record`` fails only because the committed figures
are release 1.1's::

   PASS  grid         7 of 7 items passed, 46 s
   PASS  slack        30 of 30 items passed, 114 s
   PASS  ir           2 of 2 items passed, 786 s
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 20.509, recorded as 20.077 (within 0.402)
   SIGNOFF FAIL rast_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures: setup +26.2 ps, hold +10.0 ps, cell area 4,022.9 um2, 51.5%
over the L (``make check-floorplan-final`` passes), 755 and 83 hold buffers,
power 20.51 mW. It is not a run of record, and the die was not built on its
views. Its finished tile, with the spare groups boxed (M1 and M2 dimmed;
``scripts/layout_png.py`` with ``-rd def=``):

.. image:: tile-18-spares.png

Not run or not closed
---------------------

- The die with spares has no finished, signed-off database, so the
  before-and-after table lacks the die's cells, setup and hold, flat setup
  and hold, the worst tile-input edge and the flat drop per rail, and the
  build time of both levels.
- ``runs/signoff.csv`` was renewed in the run's checkout for the tile only;
  since the run is not a run of record, the committed file keeps release
  1.1's figures.
- The layout pictures of tile run 16's finished tile are
  ``runs/tile-16-spares.png`` (groups marked) and ``runs/tile-16.png``.
  The die's picture with its 12 groups marked, below, is drawn from the
  finish stage's GDS of die run 21, before the ECO; the die has no finished
  GDS with spares.

.. image:: die-21-spares.png
