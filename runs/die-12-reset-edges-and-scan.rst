Die run 12: tile-input edges, a reset register at each tile, scan input registers
==================================================================================

The die was built again from synthesis on a changed top RTL and changed tile
views, to close the flat setup miss of die run 09, the slew pins of die run 10
and the sixteen tile scan inputs that differed from the RTL. Flow: 8 threads,
route 108 minutes, no global-route overflow, no router marker.

Tile inputs
-----------

Die run 09 missed setup by 39.5 ps in flat timing, because the tile's views
assumed a sharp edge while 180 um of unbuffered spine wire slowed it. The views
now keep the data inputs' driver and limit each data input to 40 ps (tile run
07), and the die repairs slew and capacitance 20% inside the limits and repeats
wires over 160 um. Three attempts led there:

- A 30 ps limit left 605 tile inputs over it after placement. Top cells stay
  out of the notch, so up to about 50 um of wire runs from the last repeater
  to a pin, and a 30 ps edge at SS is out of reach there.
- Timing repair after the slew repair rebuilt long nets with no regard to the
  pins' limits (605 over after placement). A second slew repair after every
  timing repair left none over on the placement estimate.
- The routed die still has 112 tile inputs over 40 ps, worst 53.5 ps at
  ``u_tile1/rst_n``, because the router's detours into the notch add wire
  that neither estimate saw.

Reset
-----

One register drove the ``rst_n`` pin of all eight tiles. After the clock tree
it missed setup into ``u_tile3`` by 148.2 ps: the east pins lie about 400 um
away, and the tile needs 347 ps behind its pin at SS, because ``rst_n`` resets
every unit. A copy for each tile column still missed by 3.1 ps, since the two
tiles of a column have their ``rst_n`` pins 100 um apart across the spine.
Each tile now has its own copy, which the floorplan puts at the mouth of the
tile's notch with its output inverter (``flow/rast_top/registers.tcl``). The
worst flat slack through a tile's ``rst_n`` pin is now +43.6 ps (``u_tile3``).
The change was reviewed before it was built (design review, rows R12 to R14).

Scan inputs
-----------

The RTL now registers each die chain's input twice (``scan_in_sample`` near the
pin, ``scan_in_q`` beside the tile) and feeds the tile's first chain from
``scan_in_q``. The stitcher only ends the top's segment on ``scan_in_q``, so
the tile inputs keep their RTL drivers, and sign-off's equivalence and RTL
checks pass with all 1,120 macro inputs::

   PASS  equiv        6 of 6 items passed, 100 s
           note: nothing fails under the pending row rast_top:equiv:macros in signoff 1.6d: remove the row if its fault is mended
   PASS  rtl          6 of 6 items passed, 128 s

``make check-scan-top`` on the finished netlist now runs to its end in 237 s
(Verilator) and passes: 16 chains of 2,374 to 2,375 flops, 37,994 in all,
0.04% apart.

Sign-off of the finished die
----------------------------

``signoff run signoff/rast_top.toml --record`` judged the finished die before
any ECO. It ended ``SIGNOFF FAIL rast_top: 26 passed; failed: slack, levels,
record; open: electrical``. The levels and record checks failed only because
``signoff/pending`` still held their rows from die run 10: the tile in the
die's GDS now matches the tile's own, and the die's figures were written to
``runs/signoff.csv``, so both rows are gone. DRC passed on 208 of 1,040
windows with no marker outside the rules that stock blocks break::

   FAIL  slack        28 of 30 items passed
           fail hold/func/FF: -0.006762 ns (at least 0), binned_data[96]$_DFF_P_/QN to scan_in_q[8]$_DFF_P_/SI; 2 of 4969 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 128 pins over; worst output6661/A 0.3435 ns (at most 0.32), u_tile1/rst_n 0.05352 ns (at most 0.04)

.. list-table::
   :header-rows: 1

   * - Figure
     - Die runs 08 to 10
     - Die run 12
   * - Setup at SS, die on the views
     - +11.4 ps (run 08)
     - +7.0 ps (``tile_fig_data[33]`` to ``u_tile7``)
   * - Hold at FF, die on the views
     - -4.8 ps, then pass after the ECO
     - -6.8 ps at 2 scan hops, no ECO yet
   * - Flat setup at SS between registers
     - -39.5 ps, 30 endpoints (run 09)
     - -1.5 ps, 1 endpoint (``u_tile7/right_slope[13]``)
   * - Flat hold at FF between registers
     - -4.7 ps (run 09)
     - -6.8 ps (the same scan hop as the die's own)
   * - Flat timing in ``shift``
     - setup pass, hold -4.7 ps
     - pass, hold +0.6 ps at FF
   * - Slew pins over a limit at SS
     - 111 before the ECO, 9 after it
     - 128: 112 tile inputs over 40 ps, 16 kit pins over 320 ps
   * - Tile scan inputs that differ from the RTL
     - 16
     - none
   * - Die chains
     - 2,372 to 2,373 flops
     - 2,374 to 2,375 flops
   * - Top's own cells placed
     - 9,665 (run 08)
     - 13,284 (1,922 flops, 7,288 buffers, 1,879 of them for hold)
   * - SLVT share of the top's cells
     - 3.15%
     - 8.32% (4.80% of all instances)
   * - Power, typical, testbench workload
     - 168.1 mW
     - 169 mW
   * - Static drop, top share at 1.0 times
     - 0.96%
     - 0.96% VDD, 0.95% VSS

The flat setup miss runs from the broadcast register ``tile_fig_data[33]`` in
the west quarter through 16 repeaters to ``u_tile7``: about 660 ps of the
period on the top's side. The die's sign-off on the views gives the same path
+7.0 ps, and the 8.5 ps between the two is the tile's input buffer behind the
slower routed edge.

Views against flat timing
-------------------------

``make flat-timing-views`` times the same die with the tile's views in place of
its netlist and parasitics, and prints the worst slack through each tile's port
groups, as ``make check-flat-timing`` does for the flat design. The views read
better than flat timing on every group, in setup and in hold:

.. list-table::
   :header-rows: 1

   * - Port group (``func``)
     - Flat less views, setup at SS
     - Flat less views, hold at FF
     - Worst flat setup (views)
   * - ``rst_n``
     - -22.2 to -27.6 ps
     - -7.7 to -11.3 ps
     - +43.6 ps (+69.6 ps), ``u_tile3``
   * - ``fig_valid``
     - -11.5 to -17.5 ps
     - -8.8 to -11.2 ps
     - +18.4 ps (+35.1 ps), ``u_tile3``
   * - ``fig_data``
     - -5.4 to -10.3 ps
     - -8.7 to -10.6 ps
     - -1.5 ps (+7.0 ps), ``u_tile7``
   * - ``pix_ready``
     - -16.6 to -25.1 ps
     - -8.0 to -13.0 ps
     - +84.8 ps (+101.4 ps), ``u_tile4``
   * - outputs (``fig_ready``, ``pix_*``)
     - -13.1 to -13.5 ps
     - -4.9 to -8.1 ps
     - +133.2 ps (+146.4 ps), ``u_tile7/fig_ready``

The outputs, whose edge the top does not set, still differ by 13 ps. That part
is the 5% derate on the tile's own clock tree (about 200 ps at SS), which flat
timing applies to the tile's clock path and the views' single-valued arcs do
not carry. The inputs add the tile's input buffer behind the slower routed
edge. The views therefore do not agree with flat timing within a few ps, and
the die's repair margins of 10 ps do not cover the difference.

Why the ECO missed slew
-----------------------

In die run 10 the ECO's slew repair found 14 violations where sign-off counted
111, and left 9. A trial ECO on this die, which extracted its own parasitics
because no sign-off run had left any, found no slew violation at all::

   eco: no sign-off parasitics for every corner, extracting
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
       final |     +0.0% |       0 |       0 |             0 |         0

With sign-off's SPEF read, the same repair on the same die found 392. The ECO
now writes its own extraction to SPEF and reads it back. That trial also
stopped in global routing (``GRT-0116``), so the ECO now lets the detailed
router resolve what the incremental global route leaves congested. A second
trial on a copy of the die, with sign-off's SPEF and that change, passed global
routing after inserting 395 buffers for slew and 68 for hold (486 cells new,
resized or moved, 5,883 nets unrouted). Its detailed route had not finished
at this commit, and nothing of it is judged.

Grid pictures
-------------

``make handoff`` drew each level's grid from the finished databases:
``runs/tile-07-grid.png`` (the tile's M5 and M6 straps, with the notch) and
``runs/die-12-grid.png`` (the die's M7 to M9 with the 15 VDD and 15 VSS bump
pads over the tile outlines). Its tables give the die's M7 straps 0.544 um
wide at a pitch of 2.064 um and the M8 straps 2 um wide at 6 um.

Not run or not closed
---------------------

The ECO has not been judged on this die, so the hold miss at two scan hops
and the 128 slew pins stand. The flat setup miss into ``u_tile7`` needs the
broadcast register repeated for each tile column or better repeaters on the
spine, and neither was built. The views' arcs came out the same with and
without the 9 fF on the data inputs (setup 347.5 ps at ``rst_n`` at SS), so
they rest on the bare ``BUFx4`` edge of about 12 ps, not the 32 ps of the
tile's own sign-off. The die's timing on the views therefore reads up to
8.5 ps better than flat timing at the east tiles, and the views' edge needs
another look.
