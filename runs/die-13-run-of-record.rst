Tile run 08 and die run 13: views with derates, slew margin, ECO reroute
========================================================================

Both levels were built from an empty build folder in a clean checkout, the
tile first and the die on the tile's new views, and ``make signoff
SIGNOFF_FLAGS=--record`` then ran the steps of the run of record. The tile
passed every step. The die's ECO did not finish, so the die's steps were run
by hand on its database before the ECO, and the run of record is not complete.
Three changes went in on the way, each from a measured cause in die run 12.
The tile's stages ran at commit ``554ddc7``, the die's up to routing at
``b2cc885`` and its ECO at ``4abeb01``. The stages hash the content of their
inputs, and no input of the tile changed between these commits.

Views and flat timing
---------------------

``write_timing_model`` sets the SDC's derates aside while it builds a view, so
the tile's views carried no on-chip variation. The die then read 5 to 28 ps
better in setup and 5 to 17 ps better in hold than flat timing through the
same tile pins (die run 12). A first attempt measured the derates before
writing the view, and the delays found in that session leaked into the view
itself: every data input took the 9 fF of its set_load as pin capacitance, and
the die missed setup by 47.1 ps on the views. The view is now written first.
Afterwards the session takes the worst slack from each data input with the
derates and without them, and adds the difference to the input's setup and
hold checks. An output's clock-to-output table serves the die's setup and hold
alike, so it takes the early derate, because hold has the smaller margin at
the die. At SS the checks grow by 12 to 61 ps (``scan_en``), at FF by 6 to
42 ps.

``make flat-timing-views`` on the routed die of run 12, with the tile of run 04
(flat less views, ps, over the eight tiles):

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup, old views
     - Setup, new views
     - Hold, old views
     - Hold, new views
   * - ``fig_data``
     - -10.3 to -5.4
     - +4.4 to +9.6
     - -10.6 to -8.7
     - -3.0 to -1.2
   * - ``fig_valid``
     - -17.5 to -11.5
     - +4.6 to +10.6
     - -11.2 to -8.8
     - -3.3 to -0.9
   * - ``pix_ready``
     - -25.1 to -16.6
     - +4.0 to +12.5
     - -13.0 to -8.0
     - -4.9 to +0.1
   * - ``rst_n``
     - -27.6 to -22.2
     - +7.2 to +12.7
     - -11.3 to -7.7
     - -3.4 to +0.2
   * - outputs (``fig_ready``, ``pix_*``)
     - -13.5 to -13.1
     - -31.0 to -28.3
     - -8.1 to -4.9
     - +0.3 to +3.1

A positive figure means that the views are the more pessimistic. The inputs
now read 4 to 13 ps worse than flat timing in setup and at most 4.9 ps better
in hold. The outputs read 28 to 31 ps better in setup, where flat timing has
133 ps or more to spare, and up to 3.1 ps worse in hold.

Slew at the notches
-------------------

In die run 12 the routed nets into the notches reached 53.5 ps at tile inputs
limited to 40 ps, after a repair 20% inside the limits. The drivers of these
nets are ``BUFx2`` to ``BUFx4`` repeaters at the notch mouths, 30 to 57 um
from their pins, whose own input edges were 36 to 48 ps::

   slew u_tile1/rst_n          53.5 ps  driver wire10736  BUFx2_ASAP7_75t_SL  in-slew 47.9  wire 54.3 um
   slew u_tile2/fig_data[17]   52.3 ps  driver wire10604  BUFx3_ASAP7_75t_L   in-slew 44.7  wire 39.6 um

The die now repairs slew 45% inside the limits (22 ps at a tile input, 176 ps
at a kit pin), with capacitance still 20% inside.

ECO routing
-----------

A trial ECO on the die of run 12, with the repair 20% inside the limits,
inserted 395 buffers for slew and 68 for hold and changed 602 cells in all. An
incremental global route around the kept wires of the other nets then left
177,249 violations after the detailed router's first pass, against 3,920 for
the same die routed from its guides, because the kept wires took the room that
the 7,507 changed nets needed. The ECO now routes every signal net again on a
new global route after its repairs. A second trial with the repair 45% inside
the limits changed 1,269 cells (1,157 slew buffers). Its global route had no
overflow, and the detailed router's first pass left 4,110 violations. The
trial was stopped there to free the machine for this run.

Tile run 08
-----------

The tile was built from synthesis on the constraints with 9 fF of notch wire
on each data input (tile run 07 had judged the database of run 04 with them).
Flow: 8 threads, about 50 minutes to the views. ``make signoff`` ran its
sign-off with ``--record``, which renewed its row in ``runs/signoff.csv``::

   SIGNOFF PASS rast_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 07 (database of run 04)
     - Tile run 08
   * - Setup at SS, hold at FF
     - +4.4 ps, +6.9 ps
     - +22.9 ps, +8.0 ps
   * - Cells placed, taps and fill aside
     - 27,095
     - 27,192
   * - Cell area, utilization over the L
     - 3,997.8 um2, 51.2%
     - 4,002.1 um2, 51.2%
   * - SLVT share of all instances
     - 0.92%
     - 1.03% (1.14% of logic cells)
   * - Power, testbench workload, typical
     - 20.10 mW
     - 20.08 mW
   * - Peak stream ``peak_windows``, typical
     - 23.16 mW (tile run 06)
     - 23.16 mW, 8.5% above the workload
   * - Drop from the tile's pins at 1.0 times
     - 0.30%
     - 0.306% VDD, 0.283% VSS

``check-scan-tile`` shifted all 4 chains of 1,127 to 1,128 flops (106 s), and
``check-floorplan-final``, ``check-vt-tile``, ``check-peak-streams`` and
``check-flat-ir-tile`` passed.

Die run 13 before its ECO
-------------------------

Flow: 12 threads. Place 1 minute, clock tree 2 minutes, route 127 minutes to no
router marker (run 12: 108 minutes on 8 threads). The top has 15,176 cells of
its own (13,284 in run 12), with 1,760 hold buffers from the tree stage and
more repeaters from the repair 45% inside the slew limits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - Placement, ideal clocks
     - +15.8 ps
     - -15.4 ps
   * - Clock tree
     - -7.3 ps
     - +9.8 ps
   * - Global route, then after repair
     - -32.7 ps, then -8.4 ps
     - +7.4 ps, then +4.0 ps
   * - Detailed route, extracted
     - -28.1 ps (12 endpoints)
     - -5.5 ps

Sign-off was run on that database with every check but ``drc``, ``mutants``,
``bench`` and ``coverage``, in a copy of the checkout::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 199 pins over; worst u_tile2/test_mode 0.08292 ns (at most 0.04)
   FAIL  slack        27 of 30 items passed
           fail setup/func/SS: -0.028062 ns (at least 0), tile_fig_data[37]$_DFF_P_/QN to u_tile7/fig_data[37]; 12 of 4969 endpoints miss
           fail hold/func/FF: -0.004271 ns (at least 0), u_pixel_gather.g_lane[1].u_queue.skid_data[3]$_DFF_P_/QN to u_pixel_gather.g_lane[6].u_relay.skid_data[15]$_DFF_P_/SI

Equivalence and the RTL check (every tile input), placement, structure,
clocks, constraints, crossings, gate-level runs, power, grid, drop, LVS,
macros and routing passed. ``levels`` and ``goals`` failed only because the
copy held no run of the tile and no testbench run. Without the testbench's
activity the power and drop figures of this run are not comparable with die
run 12.

The setup miss is the spine again: the west broadcast register drives
``u_tile7`` through an inverter and 16 repeaters, 689.7 ps on the top's side,
now judged against views that carry the tile's derates. The slew pins grew
from 128 to 199. The last repeaters before the tile pins are ``BUFx2`` with
input edges of 55 to 75 ps, which the kit's 320 ps limit allows, 30 to 57 um
from their pins across the notch::

   slew u_tile2/test_mode   82.9 ps  driver wire12784  BUFx2_ASAP7_75t_L   in-slew 74.8  wire 52.9 um
   slew u_tile2/rst_n       75.6 ps  driver wire12356  BUFx2_ASAP7_75t_SL  in-slew 66.1  wire 54.0 um

The repair 45% inside the limits therefore made the tile inputs worse, and the
flow is back at 20%. Three trials on the same synthesized top, judged after
the global route's repair with the tile's views of run 08, looked for sharper
edges ahead of the last repeater:

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers of the top
     - Setup at SS
     - Tile inputs over 40 ps (estimate)
     - Worst input edge of their drivers
   * - repair 20% inside the limits
     - 7,283
     - -5.6 ps
     - 0 (worst 39.4 ps)
     - 203.5 ps
   * - and a 60 ps limit on every top net
     - 11,893 at placement
     - -504.0 ps at placement
     - not routed
     - not routed
   * - and no ``BUFx2`` for repair
     - 5,849
     - +3.0 ps
     - 0 (worst 38.9 ps)
     - 190.2 ps

The 60 ps limit strung ``BUFx2`` repeaters 20 ps apart along the spine, and
the trial was stopped after placement. Without ``BUFx2`` the repair places
fewer, stronger repeaters, and setup after the clock tree rose from -0.3 ps
to +18.6 ps. The flow now keeps repair off ``BUFx2`` at the die. The drivers
of the tile inputs still see input edges up to 190 ps on the estimate, and no
routed die has been built with either change.

The die's own checks on the same database: ``check-die-final`` passed (16 die
chains of 2,374 to 2,375 flops, 0.04% apart), ``check-vt-top`` passed (SLVT
6.57% of all instances, 9.11% of the top's logic cells), ``check-xprop``
passed (4 of 4 runs), and ``check-scan-top`` shifted all 16 chains, 37,994
flops, in 236 s.

Flat timing and flat drop
-------------------------

``make check-flat-timing`` on the same die with tile run 08: setup -21.3 ps at
SS (TNS -79.4 ps) from ``tile_fig_data[33]`` to ``u_tile7/right_slope[13]``,
hold -4.8 ps at FF on the top's scan hop above, and in ``shift`` hold -1.7 ps
at FF. ``make flat-timing-views`` on the same die gives the differences of the
table above to within 1 ps on the inputs (setup +2.1 to +12.7 ps on ``rst_n``,
-0.8 to +11.9 ps on ``pix_ready``), and 27 to 33 ps better setup on the
outputs.

``make check-flat-ir`` at 1.25 times the peak stream (242.2 mW, bumps only):
VDD 1.507% and VSS 1.254% of 0.70 V, both worst in ``u_tile3``, within 3%
(``runs/die-13-vdd.png``, ``runs/die-13-vss.png``). The top's cells draw
8.5 mW of it, from the sign-off run above, which had no testbench activity.

The ECO
-------

The ECO on the finished die repaired 960 slew violations with 959 buffers,
setup to +10.2 ps with 165 resized cells and hold to +10.0 ps with 54 buffers,
all on its own extraction read back as SPEF (1,145 cells new, resized or
moved). Its new global route of every net then ran overflow iterations for
17 minutes and was still at 49 of 50 when it was stopped, since the detailed
route that follows takes about two hours on this die and the die's sign-off
another 45 minutes. Nothing after the ECO's repairs is judged.

Not run or not closed
---------------------

- The die's sign-off after an ECO, its ``drc`` and ``mutants`` checks, and the
  hand-off from this build were not run.
- ``make signoff`` did not reach its end, so there is no run of record.
- The die without ``BUFx2`` and with the repair at 20% has been taken only to
  the global route's repair, and its routed slew at the tile inputs is not
  known.
- The spine's setup miss into ``u_tile7`` needs a register stage nearer the
  east tiles or stronger repeaters; the ECO's repair reached +10.2 ps on its
  extraction, which the routing may not keep.
