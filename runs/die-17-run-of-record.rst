Tile run 10 and die runs 17 and 17b: one clean run to its end, and the ECO's third session
==========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
``b798378`` with an empty build folder, from 18:41 to 22:55 (4 h 14 min), and
every step ran once to its end at that one commit: the tile from synthesis to
its views (tile run 10), the die from synthesis through its routing, ECO and
GDS (die run 17), the sign-off of each level and the project's own checks.
The checkout lay beside the project's own folder, so ``lock`` was judged at
both levels. The flow used 8 threads for the tile and 12 for the die, with
four steps side by side.

::

   signoff: step build-tile started at 18:41:06
   signoff: step build-top started at 19:35:29
   signoff: step signoff-tile started at 19:35:29      SIGNOFF PASS rast_tile, 27 checks
   signoff: step check-peak-streams started at 19:35:50
   signoff: step signoff-top started at 21:53:46      SIGNOFF OPEN rast_top, 28 checks
   signoff: step check-flat-timing started at 22:33:52
   signoff: step check-flat-ir started at 22:33:52
   signoff: check-flat-timing passed                  (at 22:55)
   15 passed, 0 failed

Both levels reached GDS in 3 h 13 min (18:41 to 21:54). ``make handoff``
then gathered the hand-off from this build in 26 seconds, with a manifest of
the same 34 files as before, naming commit ``b798378``.

Stage times
-----------

From ``build/BLOCK/logs/runtime.txt`` (wall clock, with the other steps
running beside them):

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile run 10 (8 threads)
     - Die run 17 (12 threads)
   * - Synthesis
     - 75 s
     - 8 s
   * - Floorplan, with scan swap and grid
     - 40 s
     - 226 s
   * - Global placement with scan stitching
     - 147 s
     - 197 s
   * - Placement repair and legalisation
     - 79 s
     - 70 s
   * - Clock tree
     - 140 s
     - 115 s
   * - Routing (global, repair, detailed)
     - 2,521 s
     - 3,958 s
   * - Finish (fill, extraction, GDS)
     - 84 s
     - 69 s
   * - Views, one session a corner
     - 177 s
     -
   * - ECO, first and second session
     -
     - 3,617 s and 36 s

Results
-------

Every figure equals that of the run of record at ``5c22738`` and
``fbb235e`` (tile run 09, die run 16b), whose inputs are the same:
``runs/signoff.csv`` came out unchanged at both levels, the ECO chose the
same 49 SLVT swaps, and the layout picture of the die is the same image
(``runs/die-16.png``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 10
     - Die run 17
   * - Sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF OPEN, 28 checks passed, ``electrical`` open
   * - Setup at SS, hold at FF (sign-off, extracted)
     - +22.9 ps, +8.0 ps
     - +19.8 ps, +4.9 ps
   * - Tile inputs over the views' 40 ps at SS
     -
     - 6, worst 43.0 ps (``u_tile3/fig_data[29]``)
   * - Power on the testbench's workload
     - 20.08 mW
     - 168.3 mW
   * - Drop at 1.0 times, from the tile's pins and from the bumps
     - 0.306% VDD, 0.283% VSS
     - 0.958% VDD, 0.953% VSS
   * - Scan shift (``check-scan-tile``, ``check-scan-top``)
     - 4 chains of 1,127 to 1,128 flops
     - 16 chains of 2,374 to 2,375 flops (37,994)
   * - SLVT share, all instances and logic cells
     - 1.03%, 1.14%
     - 1.85%, 2.65%
   * - Own floorplan and die checks
     - passed
     - 1,855 items passed, chains 0.04% apart
   * - Peak stream ``peak_windows``
     - 23.16 mW a tile
     -

The die's open item, from its sign-off::

   OPEN  electrical   11 of 13 items passed, 58 s
           fail slew/func/SS: 6 pins over; worst u_tile3/fig_data[29] 0.04298 ns (at most 0.04), u_tile2/fig_data[2] 0.04251 ns (at most 0.04)
   SIGNOFF OPEN rast_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing and drop, with the tile of run 10::

   flat: func slow setup WNS 3.3 ps TNS 0.0 ps, hold WNS 24.9 ps TNS 0.0 ps
   flat: func fast setup WNS 132.3 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps
   flat: shift slow setup WNS 4225.3 ps TNS 0.0 ps, hold WNS 27.5 ps TNS 0.0 ps
   flat: shift fast setup WNS 5245.2 ps TNS 0.0 ps, hold WNS 6.7 ps TNS 0.0 ps
   flat_ir: VDD worst drop 10.547 mV, 1.507% of 0.70 V at u_tile3/clkbuf_leaf_272_clk_regs; worst tile u_tile3 at 1.507%; within the limit of 3%
   flat_ir: VSS worst drop 8.767 mV, 1.252% of 0.70 V at u_tile3/clkbuf_5_5__f_clk_regs; worst tile u_tile3 at 1.252%; within the limit of 3%

Die run 17b: the ECO's third session
------------------------------------

Commit ``bcf5749`` gave the die's ECO a third session,
``flow/rast_top/eco_resize.tcl``, which make's ``eco`` rule runs after the
other two. It reads the extraction of the routed database, sizes each driver
of a tile input still over 36 ps (90% of the views' limit) on those wires,
legalises the resized cells with every other cell locked, and routes only
their nets again. Trial 16c showed, on the same wires, that a larger driver
brings every such pin under 40 ps.

The session ran by hand on a copy of die run 17's build, in a clean checkout
of ``bcf5749``, with the same command that the rule uses (``make run-tcl
BLOCK=rast_top SCRIPT=flow/rast_top/eco_resize.tcl``, 12 threads), since
make's ``eco`` rule would have run the first two sessions again. Their
output is die run 17's, so the database equals what ``make signoff`` gives at
``bcf5749``. It took 69 minutes, 66 of them in the detailed router, which
visits the whole die in each pass however few nets changed::

   eco_resize: u_tile3/fig_data[29] at 43.0 ps, driver wire8481 from BUFx3_ASAP7_75t_SL to BUFx5_ASAP7_75t_SL, now 35.5 ps
   eco_resize: u_tile2/fig_data[2] at 42.5 ps, driver wire8570 from BUFx6f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, now 36.1 ps
   eco_resize: u_tile2/fig_valid at 41.7 ps, driver wire8518 from BUFx10_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, now 38.2 ps
   eco_resize: 21 cells resized, 42 nets routed again
   [INFO DRT-0199]   Number of violations = 516.      (0th pass, then 280, 279, 11 and 0)
   timing: 6_resize_after setup WNS 9.6 ps TNS 0.0 ps (slow), hold WNS 8.2 ps (fast)
   eco_resize: 0 tile inputs over 40 ps after the routing

The 21 drivers grew by one to four sizes (the largest to BUFx16f) and moved
at most 4.2 um in legalisation. On the session's own extraction the worst tile
input is ``u_tile2/fig_data[42]`` at 39.5 ps, a net that was not resized but
has new neighbours.

Sign-off of the die in that checkout first reported only the pending row for
the slew, which no longer matched anything::

   FAIL  electrical   13 of 14 items passed, 56 s
           fail pending/slew/*: nothing fails under the pending row rast_top:electrical:slew/*: remove the row

With the row removed from ``signoff/pending``, it ran again on the same
database::

   PASS  electrical   13 of 13 items passed, 62 s
   SIGNOFF PASS rast_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Die run 17
     - Die run 17b
   * - Setup at SS, hold at FF (sign-off, extracted)
     - +19.8 ps, +4.9 ps
     - +19.3 ps, +4.8 ps
   * - Tile inputs over 40 ps at SS
     - 6, worst 43.0 ps
     - none (worst 39.5 ps on the flow's extraction)
   * - Flat timing, ``func`` setup at SS and hold at FF
     - +3.3 ps, +6.3 ps
     - +3.0 ps, +6.3 ps
   * - Flat timing, ``shift`` hold at FF
     - +6.7 ps
     - +6.7 ps
   * - Flat drop at 1.25 times the peak, VDD and VSS
     - 1.507%, 1.252%
     - 1.507%, 1.252% (241.2 mW)
   * - Top cell area, wire length, power
     - 1,819.5 um2, 201,157 um, 168.303 mW
     - 1,820.5 um2, 201,190 um, 168.306 mW
   * - Clock arrival at the top's registers, late, SS, mean
     - 538.1 ps
     - 539.0 ps

``check-scan-top`` (16 chains of 2,374 to 2,375 flops), ``check-xprop`` (4
runs), ``check-vt-top`` and ``check-die-final`` (1,855 items) passed on the
database of die run 17b, and ``check-flat-timing`` and ``check-flat-ir`` read
the outputs of its first sign-off (``build/signoff/rast_top``), which judged
the same database; the second wrote to ``build/signoff/rast_top_pass`` and
renewed the die's row in ``runs/signoff.csv``. Each ran by its own command in
the checkout of ``bcf5749``. The picture is ``runs/die-17b.png``.

Not run or not closed
---------------------

- ``make signoff`` has not run from a clean checkout at ``bcf5749`` or
  later. Die run 17b rests on die run 17's build and on the third session run
  by hand; by the project's rule the design counts as signed off only after
  one such run to its end, which would take about 5 h 25 min here (run 17's
  4 h 14 min and the third session's 69 minutes).
- ``signoff run --release`` was not run in this pass, and ``make handoff``
  was run on die run 17's build only (release 1.0).
- The third session repeats the first session's lock-and-legalise steps and
  the second's write steps, and the second session still streams a GDS that
  the third replaces. After this run, the procedures for the tile input limit
  and the pins over it were moved unchanged from ``flow/rast_top/eco.tcl``
  into ``flow/rast_top/tile_inputs.tcl``, which both sessions now read.
