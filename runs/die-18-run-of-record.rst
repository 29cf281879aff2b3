Tile run 11 and die run 18: the run of record at 258fdbb
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
``258fdbb`` with an empty build folder, from 01:01 to 05:35 (4 h 34 min), and
every step ran once to its end at that one commit: the tile from synthesis to
its views (tile run 11), the die from synthesis through its routing, the
ECO's three sessions and GDS (die run 18), the sign-off of each level and the
project's own checks. The checkout lay beside the project's own folder, so
``lock`` was judged at both levels. The flow used 8 threads for the tile and
12 for the die, with four steps side by side.

::

   signoff: step build-tile started at 01:01:41
   signoff: step build-top started at 01:44:55
   signoff: step signoff-tile started at 01:44:55      SIGNOFF PASS rast_tile, 27 checks
   signoff: step check-peak-streams started at 01:45:15
   signoff: step signoff-top started at 04:46:10      SIGNOFF PASS rast_top, 29 checks
   signoff: step check-scan-top started at 04:46:10
   signoff: step check-flat-ir started at 05:14:08
   signoff: step check-flat-timing started at 05:14:08
   signoff: check-flat-timing passed                  (at 05:35)
   15 passed, 0 failed

Both levels reached GDS, the die's ECO included, in 3 h 44 min (01:01 to 04:46).
``make handoff`` then gathered the hand-off from this build in 25 seconds, with
a manifest of 34 files naming commit ``258fdbb`` and a clean tree, each judged
by the sign-off of this run (tile at 01:55, die at 05:14).

Stage times
-----------

From ``build/BLOCK/logs/runtime.txt`` (wall clock, with the other steps
running beside them):

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile run 11 (8 threads)
     - Die run 18 (12 threads)
   * - Synthesis
     - 82 s
     - 8 s
   * - Floorplan, with scan swap and grid
     - 38 s
     - 187 s
   * - Global placement with scan stitching
     - 132 s
     - 185 s
   * - Placement repair and legalisation
     - 69 s
     - 49 s
   * - Clock tree
     - 122 s
     - 92 s
   * - Routing (global, repair, detailed)
     - 1,942 s
     - 3,784 s
   * - Finish (fill, extraction, GDS)
     - 63 s
     - 51 s
   * - Views, one session a corner
     - 146 s
     -
   * - ECO, first, second and third session
     -
     - 3,247 s, 35 s and 3,239 s

Results
-------

Every figure equals that of tile run 10 and die run 17b, whose inputs are the
same: ``runs/signoff.csv`` came out unchanged at both levels, the ECO chose
the same 298 sizing steps, 49 SLVT swaps and 21 resized drivers, the die's
netlist (``6_final.v``) and DEF (``6_final.def``) are byte for byte those of
die run 17b, and the layout picture is the same image
(``runs/die-18.png``). The third session's detailed router took the same
course, 516 violations after its first pass, 280, 279 and 11 after the next
three and none after the fifth.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 11
     - Die run 18
   * - Sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - Release bars (``signoff run --release`` on the same build)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks (100 min on 3 jobs, beside the other steps)
   * - Setup at SS, hold at FF (sign-off, extracted)
     - +22.9 ps, +8.0 ps
     - +19.3 ps, +4.8 ps
   * - Tile inputs over the views' 40 ps at SS
     -
     - none (6 before the third session, worst 43.0 ps; after it the worst
       is ``u_tile2/fig_data[42]`` at 39.5 ps on the flow's extraction)
   * - Power on the testbench's workload
     - 20.08 mW
     - 168.3 mW
   * - Drop at 1.0 times, from the tile's pins and from the bumps
     - 0.306% VDD, 0.283% VSS
     - 0.958% VDD, 0.953% VSS
   * - Scan shift (``check-scan-tile``, ``check-scan-top``)
     - 4 chains of 1,127 to 1,128 flops (113 s)
     - 16 chains of 2,374 to 2,375 flops, 37,994 in all (284 s)
   * - SLVT share, all instances and logic cells
     - 1.03%, 1.14%
     - 2.18%, 2.65%
   * - Own floorplan and die checks
     - passed
     - 1,855 items passed, chains 0.04% apart
   * - Four-state reset (``check-xprop``)
     -
     - 4 runs passed
   * - Peak stream ``peak_windows``
     - 23.16 mW a tile (1,473 s)
     -

The die's sign-off, as the tool printed its last lines::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run signoff/NAME.toml --release`` then ran on the same build at
each level, each into its own folder (``build/signoff/release_rast_tile``,
``build/signoff/release_rast_top``), on 3 jobs beside the other steps::

   SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The third session of the ECO::

   eco: 49 tile input drivers swapped to SLVT after the routing, 6 pins still over 40 ps, worst 43.0 ps
   eco_resize: 21 cells resized, 42 nets routed again
   timing: 6_resize_after setup WNS 9.6 ps TNS 0.0 ps (slow), hold WNS 8.2 ps (fast)
   eco_resize: 0 tile inputs over 40 ps after the routing

Flat timing and drop, with the tile of run 11::

   flat: func slow setup WNS 3.0 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps
   flat: func fast setup WNS 132.0 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps
   flat: shift slow setup WNS 4225.1 ps TNS 0.0 ps, hold WNS 27.5 ps TNS 0.0 ps
   flat: shift fast setup WNS 5245.1 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps
   flat_ir: VDD worst drop 10.547 mV, 1.507% of 0.70 V at u_tile3/clkbuf_leaf_272_clk_regs; worst tile u_tile3 at 1.507%; within the limit of 3%
   flat_ir: VSS worst drop 8.767 mV, 1.252% of 0.70 V at u_tile3/clkbuf_5_5__f_clk_regs; worst tile u_tile3 at 1.252%; within the limit of 3%

The drop maps of this run are ``runs/die-18-vdd.png`` and
``runs/die-18-vss.png``, written by ``scripts/flat_ir_map.py`` in
``check-flat-ir`` (``build/flat_ir/``); the worst tile is ``u_tile3``, at the
east end of the south row, whose east edge (x = 512.9 um) lies 30 um past
the last VDD bump on the spine (x = 482.8 um) and 76 um past the last one in
the south row of bumps (x = 436.4 um).

The worst setup path through a tile's outputs has 90.6 ps in flat timing
(``build/flat_timing/func.rpt``), as in die run 17b.

Not run or not closed
---------------------

- The margins stay thin: the worst tile input edge is 39.5 ps against 40 ps
  on the flow's extraction, and flat setup in ``func`` at SS is +3.0 ps.
- The ECO's third session repeats the first session's lock-and-legalise
  steps and the second's write steps, and the second session still streams a
  GDS that the third replaces; the third session's detailed router visits
  the whole die in each pass for 42 nets (54 minutes). The shared steps
  became procedures and the second session's GDS was dropped later, with
  the same results (die run 18r).
- The global router's ``-resistance_aware`` option (trial 16c) has not been
  run through detailed routing.
- The die has no LEF or Liberty view of its own.
