Tile run 19 and die run 23: the second attempt at a release 1.2 run of record
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
``9e375c5`` with an empty build folder on this machine, from 07:33:20, with
the fixes of ``runs/die-21-run-of-record.rst`` (held tile input buffers, the
views' capacitance check, the ECO's base copy and retry). The tile was built
and signed off. The die was built to GDS with its three ECO sessions and
passed 28 of its 29 sign-off checks: ``electrical`` failed by 0.05 ps of
slew at one tile input. The run is therefore not a run of record, and
release 1.2 is not declared on it. The flow used 8 threads for the tile and
12 for the die, with four steps side by side::

   signoff: step build-tile started at 07:33:20
   signoff: build-tile passed
   signoff: step signoff-tile started at 08:20:19
   signoff: step build-top started at 08:20:19
   signoff: check-vt-tile passed
   signoff: check-spares-tile passed
   signoff: check-floorplan-final passed
   signoff: check-scan-tile passed
   signoff: signoff-tile passed
   signoff: check-flat-ir-tile passed
   signoff: check-peak-streams passed
   signoff: build-top passed
   signoff: step signoff-top started at 11:00:51
   signoff: check-vt-top passed
   signoff: check-spares-top passed
   signoff: check-die-final passed
   signoff: check-xprop passed
   signoff: check-scan-top passed
   signoff: check-flat-timing FAILED, not run since signoff-top failed
   signoff: check-flat-ir FAILED, not run since signoff-top failed
   14 passed, 3 failed

The die's sign-off::

   FAIL  electrical   11 of 13 items passed, 55 s
           fail slew/func/SS: 1 pins over; worst u_tile2/fig_data[54] 0.04005 ns (at most 0.04)
           fail slew/shift/SS: 1 pins over; worst u_tile2/fig_data[54] 0.04005 ns (at most 0.04)
   PASS  slack        30 of 30 items passed, 56 s
   PASS  routing      5 of 5 items passed, 358 s
   PASS  drc          3 of 3 items passed, 1174 s
   SIGNOFF FAIL rast_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``make check-flat-timing`` and ``make check-flat-ir`` then ran by hand in
the same checkout on the same build, for their figures (both pass, below).
They are figures of a die that is not signed off.

Before and after
----------------

Release 1.1 is tile run 11 and die run 18 at ``258fdbb``. Setup is at SS
and hold at FF, from sign-off's extraction unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run (tile run 19, die run 23)
   * - Tile sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - Die sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL, 28 of 29 (``electrical``: one tile input at 40.05 ps)
   * - Tile setup, hold
     - +22.9 ps, +8.0 ps
     - +26.2 ps, +10.0 ps
   * - Die setup, hold
     - +19.3 ps, +4.8 ps
     - +22.6 ps, +8.5 ps
   * - Flat setup, hold between registers (``check-flat-timing``, ``func``)
     - +3.0 ps, +6.3 ps
     - +25.6 ps, +8.4 ps (``shift`` hold +8.4 ps)
   * - Worst tile-input edge at SS (flow's extraction; sign-off)
     - 39.5 ps
     - 40.1 ps; 40.05 ps
   * - Tile logic cells (spares included), cells after synthesis
     - 27,192, 26,428
     - 27,916 (300 spares), 26,428
   * - Top instances placed (logic cells), cells after synthesis
     - 11,361, 6,093
     - 11,552 (180 spares), 6,093
   * - Die instances placed, taps and fill aside
     - 228,897
     - 234,880 (8 x 27,916 + 11,552)
   * - Tile utilization over the L (``check-floorplan-final``)
     - 51.2%
     - 51.5%
   * - Tile hold buffers (tree stage, routing stage)
     - 432, 48
     - 755, 83
   * - SLVT share, tile and top (all instances)
     - 1.03%, 2.18%
     - 1.78%, 2.58%
   * - Power on the testbench's workload: tile, top
     - 20.08 mW, 168.3 mW
     - 20.51 mW, 171.8 mW
   * - Peak stream ``peak_windows`` a tile (``check-peak-streams``)
     - 23.16 mW
     - 23.58 mW, 8.1% above the workload
   * - Tile drop at 1.0 times (``check-flat-ir-tile``)
     - 0.306% VDD, 0.283% VSS
     - 0.304% VDD, 0.321% VSS
   * - Top drop, bumps to tile pins (sign-off)
     - 0.958% VDD, 0.953% VSS
     - 0.978% VDD, 0.974% VSS
   * - Flat drop at 1.25 times the peak (``check-flat-ir``)
     - 1.507% VDD, 1.252% VSS (241.2 mW)
     - 1.563% VDD, 1.257% VSS (245.4 mW)
   * - Scan chains, die (``check-scan-top``)
     - 16 of 2,374 to 2,375 flops
     - 16 of 2,396 to 2,397 flops (38,338 in all)
   * - Build: tile to views, die to GDS with its ECO
     - 43 min, 3 h 1 min
     - 47 min, 2 h 41 min
   * - ``make signoff`` from an empty folder
     - 4 h 34 min
     - 4 h 9 min to its end (failed)

No margin was given away: the tile keeps 26.2 ps of setup and 10.0 ps of
hold, and the die's sign-off setup, hold and flat figures are all above
release 1.1's. The spare check passes at both levels (tile: 20 groups, 300
cells, 38.78 um2; top: 12 groups, 180 cells, 23.27 um2).

The die's ECO
-------------

The finish stage gave the die setup +28.3 ps and hold +6.8 ps on the flow's
extraction (die run 21: +9.0 ps and -15.2 ps), since each tile's ``rst_n``
is now one small pin. The first session stepped up 308 tile input drivers
and left one pin over 36 ps, then routed every signal net again. The third
session sized the 19 drivers over 36 ps on the routed wires and routed their
38 nets again, but the routing moved another input over the limit, and the
session only reported it::

   eco_resize: 19 cells resized, 38 nets routed again
   eco_resize: u_pixel_gather.g_lane\[7\].u_queue.in_data\[1\]$_DFF_P_/D had no access point, _0562_ unrouted
   timing: 6_resize_after setup WNS 22.6 ps TNS 0.0 ps (slow), hold WNS 9.6 ps (fast)
   eco_resize: 1 tile inputs over 40 ps after the routing
   eco_resize: u_tile2/fig_data[54] at 40.1 ps

The retry for DRT-1231 of ``644592f`` served here for the first time: the
router stopped on an untouched pin in the gather, the session unrouted that
net and routed again, and the die's ``routing`` and ``drc`` checks pass. The
router's own count stayed at 244 violations through its last 60 passes, all
but two of them metal spacing between supply wiring and clock nets held to
the tree's double-spacing rule, which sign-off's ``drc`` against the kit's
deck does not flag (its routing check notes that such nets are held to the
LEF's spacing); the first session's route ended with none.

The finished tile of this run with its 20 spare groups boxed (M1 and M2
dimmed; ``scripts/layout_png.py`` with ``-rd def=``, from tile run 19's
``6_final.gds`` and ``6_final.def``):

.. image:: tile-19-spares.png

The finished die of this run with its 12 spare groups boxed (M1 and M2
dimmed; ``scripts/layout_png.py`` with ``-rd def=``, from die run 23's
``6_final.gds`` and ``6_final.def``):

.. image:: die-23-spares.png

Fix
---

``116747b``: the third session now sizes and routes in rounds, at most
three: the first sizes every driver over 36 ps, and each later round sizes
the drivers of the inputs still over 40 ps after the routing and routes
their nets again; the session fails if an input stays over 40 ps, so that
such a die can no longer reach sign-off. The ECO's detailed routes also
print the router's leftover violations.

Die run 23r: the fixed session on die run 23's finished die
-----------------------------------------------------------

The third session at ``116747b`` ran once more, alone, on a copy of die run
23's finished database (its ``6_final.odb`` and ``6_final.spef``, tile run
19's views), in a checkout of ``116747b`` with a build folder of its own, on
12 threads. It is therefore a fourth ECO session on that die, not the
flow's own sequence, and not a run of record. Its first round sized the
drivers of the 6 inputs over 36 ps on the routed wires, ``u_tile2/fig_data[54]``
among them, and routed their 12 nets again; none was over 40 ps after the
routing, so it needed no second round (2,188 s)::

   timing: 6_resize_before setup WNS 22.6 ps TNS 0.0 ps (slow), hold WNS 9.6 ps (fast)
   eco_resize: u_tile2/fig_data[54] at 40.1 ps, driver load_slew6603 from BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, now 33.4 ps
   eco_resize: round 1: 6 cells resized, 12 nets routed again
   eco_resize: the detailed router left 0 violations (build/rast_top/reports/6_resize_drc.rpt)
   timing: 6_resize_after setup WNS 22.6 ps TNS 0.0 ps (slow), hold WNS 9.4 ps (fast)
   eco_resize: round 1: 0 tile inputs over 40 ps after the routing

``signoff run signoff/rast_top.toml -j 10`` on that database (own output
folder, no ``--record``): ``electrical`` now passes (13 of 13), and
``slack`` and ``equiv`` pass, but ``routing`` and ``lvs`` fail::

   PASS  electrical   13 of 13 items passed, 65 s
   PASS  slack        30 of 30 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 96 s
   FAIL  lvs          6 of 7 items passed, 674 s
           fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 9.114 96.237 um, on M2 at 13.116 96.543 um
   FAIL  routing      4 of 14 items passed, 716 s
           fail rules/Corner_Spacing/M3: 908 in .../routing/violations.txt: _0001_ and u_pixel_gather.g_lane[7].u_queue.in_data[5] at 435.663 98.217 um, ...
           fail rules/Min_Area/M2: 9218 in .../routing/violations.txt: _0004_ at 436.833 99.945 um, ...

In all 1,306 corner spacings (M2 to M6) and 10,943 minimum areas (M2 to
M6), though the session's own router left none. Of the 28 checks, 23 had passed
when the sign-off was stopped, after ``routing`` and ``lvs`` had failed;
``drc``, ``mutants``, ``levels`` and ``goals`` had not ended and are
not results. The cause is not
found. The one order that differs from the session before rounds is
that the rounds extracted the database before writing and streaming it,
while the session before wrote, streamed and then extracted; OpenROAD's
extraction orders each net's wire in the database, and that is the suspect,
not a proven cause. ``453ef13`` restores the old order in every round
(write, stream, extract), so a first round is the session that die runs 18
and 23 ran. The fixed session has not been run again, and the next run of
record is the test of both changes.
