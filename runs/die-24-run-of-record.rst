Tile run 20 and die run 24: the run of record of release 1.2
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
``96704cf`` with an empty build folder on this machine, from 13:30:16. It
built the tile to its views (tile run 20) and the die through its routing,
the ECO's three sessions and GDS (die run 24), and signed off the tile. The
die's sign-off then failed only on ``signoff/pending``: the two rows written
for die run 23's slew miss at ``u_tile2/fig_data[54]`` were still there, and
nothing failed under them, which sign-off counts as a failure ("nothing
fails under the pending row ... remove the row"). The run was stopped at
17:42, in the die's sign-off. ``ccb5df0`` empties ``signoff/pending`` and
changes nothing else that the build reads (``git diff 96704cf ccb5df0``:
``signoff/pending`` only; ``6c2046b`` and its revert cancel out), and the
same command ran again in the same checkout, moved to ``ccb5df0``, on the
same build folder, from 17:43:30: make rebuilt nothing (no stage stamp had
new inputs, and both build steps passed in under a second), and every
sign-off step and own check ran again to its end. That second pass is the
run of record: 17 steps passed, 0 failed, both levels SIGNOFF PASS (the tile 27 checks, the die 29), and ``signoff/pending`` holds no row. The flow used 8 threads for the tile and 12
for the die, with four steps side by side.

First pass, at ``96704cf``::

   signoff: step build-tile started at 13:30:16
   signoff: build-tile passed                          (14:12)
   signoff: step signoff-tile started at 14:12:14      SIGNOFF PASS rast_tile, 27 checks
   signoff: step build-top started at 14:12:14
   signoff: check-peak-streams passed
   signoff: build-top passed                           (17:20)
   signoff: step signoff-top started at 17:20           stopped at 17:42
   FAIL  electrical   13 of 15 items passed, 56 s
           fail pending/slew/func/SS: nothing fails under the pending row rast_top:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row rast_top:electrical:slew/shift/SS: remove the row
   PASS  slack        30 of 30 items passed, 57 s
   PASS  routing      5 of 5 items passed, 419 s
   PASS  lvs          7 of 7 items passed, 710 s

Second pass, at ``ccb5df0`` on the same build::

   signoff: step build-tile started at 17:43:30
   signoff: build-tile passed                          (nothing rebuilt)
   signoff: build-top passed                           (nothing rebuilt)
   signoff: check-scan-tile passed, check-scan-top passed, check-xprop passed
   signoff: check-vt-tile passed, check-vt-top passed
   signoff: check-spares-tile passed, check-spares-top passed
   signoff: check-floorplan-final passed, check-die-final passed
   signoff: step signoff-tile started at 17:43:30      SIGNOFF PASS rast_tile: 27 passed
   signoff: step signoff-top started at 17:59:17       SIGNOFF PASS rast_top: 29 passed
   signoff: check-flat-ir-tile passed
   signoff: check-peak-streams passed
   signoff: step check-flat-timing started at 18:29:13
   signoff: step check-flat-ir started at 18:29:13
   signoff: check-flat-ir passed
   signoff: check-flat-timing passed                   (at 19:00)
   17 passed, 0 failed

The die's sign-off::

   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst u_tile2/fig_data[39] 0.03811 ns (at most 0.04)
   PASS  slack        30 of 30 items passed
   PASS  routing      5 of 5 items passed, 520 s
   PASS  lvs          7 of 7 items passed, 766 s
   PASS  ir           2 of 2 items passed, 788 s
           drop/VDD: 0.97786 % (at most 1.6); drop/VSS: 0.97386 % (at most 1.6)
   SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing (``make check-flat-timing``)::

   flat: pass func slow setup between registers, worst 25.6 ps to binned_valid$_SDFFE_PN0P_/D
   flat: pass func fast hold between registers, worst 8.4 ps to packet_data[69]$_DFFE_PP_/SI
   flat: pass shift slow hold between registers, worst 29.7 ps to u_figure_spine.relay_data[66]$_DFF_P_/SI
   flat: pass shift fast hold between registers, worst 8.4 ps to packet_data[69]$_DFFE_PP_/SI
   flat: shift, every tile register has a clock

``make handoff`` then gathered the hand-off from this build in 27 s: 34
files, the manifest naming commit ``ccb5df0`` with a dirty tree, the one
path being ``runs/signoff.csv``, which the run's ``--record`` rewrote and
which is committed with this record; each file is judged by this run's
sign-off (tile at 17:59, die at 18:29).

Both levels reached GDS, the die's ECO included, in 3 h 50 min (13:30 to
17:20): the tile in 42 min, the die in 3 h 8 min beside the tile's sign-off
steps. A single pass of ``make signoff SIGNOFF_FLAGS=--record`` from an
empty folder therefore takes the 3 h 50 min of the builds and about
1 h (the die's sign-off, 30 min, then flat timing and flat drop, 31 min) of sign-off steps after the die's build, about 4 h 50 min; the second pass here ran beside the trials of ``runs/metal-eco-04.rst`` and a CI run in all.
Tile run 20 gave the same netlist and DEF as tile run 19 (``cmp`` of
``6_final.v`` and ``6_final.def``), and its sign-off the same figures.

Before and after
----------------

Release 1.1 is tile run 11 and die run 18 at ``258fdbb``. Setup is at SS
and hold at FF, from sign-off's extraction unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (tile run 20, die run 24)
   * - Tile sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - Die sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Tile setup, hold
     - +22.9 ps, +8.0 ps
     - +26.2 ps, +10.0 ps
   * - Die setup, hold
     - +19.3 ps, +4.8 ps
     - +22.6 ps, +8.5 ps
   * - Flat setup, hold between registers (``check-flat-timing``, ``func``)
     - +3.0 ps, +6.3 ps
     - +25.6 ps, +8.4 ps (``shift`` hold +8.4 ps)
   * - Worst tile-input edge at SS
     - 39.5 ps (flow's extraction)
     - 38.1 ps (sign-off, ``u_tile2/fig_data[39]``)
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
     - 42 min, 3 h 8 min
   * - ``make signoff`` from an empty folder
     - 4 h 34 min
     - about 4 h 50 min (3 h 50 min of builds, then 1 h of sign-off steps)

No margin was given away: every slack, the tile-input edge and the flat
figures are at or above release 1.1's. The spare check passes at both
levels (tile: 20 groups, 300 cells, 38.78 um2; top: 12 groups, 180 cells,
23.27 um2).

The die's ECO
-------------

The finish stage gave the die setup +28.3 ps and hold +6.8 ps on the flow's
extraction. The first session stepped up 308 tile input drivers, left one
pin over 36 ps, and routed all 11,570 signal nets again (the router left 0
violations; setup +22.4 ps, hold +9.2 ps after it, 2,735 s). The second
session applied its flavour swaps (23 s). The third session, with the rounds
of ``116747b`` and the order of ``453ef13``, needed two rounds (5,577 s),
and its second round sized the input that die run 23 had passed on::

   timing: 6_resize_before setup WNS 22.4 ps TNS 0.0 ps (slow), hold WNS 9.2 ps (fast)
   eco_resize: round 1: 19 cells resized, 38 nets routed again
   eco_resize: u_pixel_gather.g_lane\[7\].u_queue.in_data\[1\]$_DFF_P_/D had no access point, _0562_ unrouted
   eco_resize: the detailed router left 244 violations (build/rast_top/reports/6_resize_drc.rpt)
   timing: 6_resize_after setup WNS 22.6 ps TNS 0.0 ps (slow), hold WNS 9.6 ps (fast)
   eco_resize: round 1: 1 tile inputs over 40 ps after the routing
   eco_resize: u_tile2/fig_data[54] at 40.1 ps
   eco_resize: u_tile2/fig_data[54] at 40.1 ps, driver load_slew6603 from BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, now 33.4 ps
   eco_resize: round 2: 1 cells resized, 2 nets routed again
   eco_resize: the detailed router left 244 violations (build/rast_top/reports/6_resize_drc.rpt)
   timing: 6_resize_after setup WNS 22.6 ps TNS 0.0 ps (slow), hold WNS 9.6 ps (fast)
   eco_resize: round 2: 0 tile inputs over 40 ps after the routing

The first round is die run 23's third session line for line (the same 19
drivers, the same DRT-1231 retry on ``_0562_``, the same input left at
40.1 ps). Each round's detailed route ran over the whole die; the router's own count
stayed at 244 in both, nearly all metal
spacing between supply wiring and clock nets held to the tree's
double-spacing rule, which sign-off's ``drc`` against the kit's deck does
not flag. The second round routed after the first round's extraction in the
same session, and the database that it wrote passes sign-off's ``routing``
and ``lvs``.

Die run 23s: the order of write and extraction
----------------------------------------------

Before this run, the third session at ``96704cf`` (rounds, with write,
stream and extract in that order) ran alone on a copy of die run 23's
finished database, as die run 23r had at ``116747b`` (extract, then write),
in a checkout with a build folder of its own, on 6 threads (3,152 s). It
took the same decisions as die run 23r: one round sized the drivers of the
6 inputs over 36 ps, ``u_tile2/fig_data[54]`` among them, routed their 12
nets, left 0 router violations and 0 inputs over 40 ps. ``signoff run
signoff/rast_top.toml -j 2 --only routing,lvs`` on its database (own output
folder)::

   PASS  lvs          7 of 7 items passed, 388 s
   PASS  routing      5 of 5 items passed, 454 s

Die run 23r's database, from the same input and the same decisions but
extracted before it was written, failed both (1,306 corner spacings and
10,943 minimum areas; 2 wires missing from the GDS). The order of writing
and extraction in the session is therefore the cause of die run 23r's
failures, as the design review's R21 row now records. It is a development
run on a fourth session of die run 23, not a run of record.

A variant that runs each round as a session of its own (``6c2046b``, die run 23t in ``runs.csv``) was
written in case a second round in one session wrote such a database; it was
started on a copy of die run 23's finished database and stopped before its
end once this run's second round had passed ``routing`` and ``lvs``, and
``124c1a9`` reverts it, so the flow is the one this run used.

Pictures
--------

The finished tile of this run with its 20 spare groups boxed (M1 and M2
dimmed; ``scripts/layout_png.py`` with ``-rd def=``, from tile run 20's
``6_final.gds`` and ``6_final.def``):

.. image:: tile-20-spares.png

The finished die of this run with its 12 spare groups boxed (M1 and M2
dimmed; ``scripts/layout_png.py`` with ``-rd def=``, from die run 24's
``6_final.gds`` and ``6_final.def``): one group beside each tile column's
reset register on each side of the spine, and two at each end beside the
die's input and output registers.

.. image:: die-24-spares.png

Held-wire routing for the third session
---------------------------------------

The metal-only stage's held-wire route (``runs/metal-eco-04.rst``) routed
its trials' 4 nets in a scratch session of 103 s at the tile and 202 s at
the die, while this run's third session took 5,577 s for its two rounds of
38 and 2 nets, each in a detailed route over the whole die (die run 23,
one round: 3,221 s). The held-wire route takes any list of nets and routes
them around the others' wires, but the stage around it checks that every cell
keeps its master and place, and the third session resizes and legalises
drivers, whose pins then move. Whether the third session can use the
held-wire route with such a check was not tried, and the session is not
changed in this release.

Not run
-------

- ``signoff run --release`` on either level.
