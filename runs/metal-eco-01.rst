Metal-only change 01: the routing method on development bases
===============================================================

The metal-only stage (``make metal-eco ECO=NAME``) was developed on a copy of
the finished tile of a fresh build at ``f1c5216`` (setup +22.9 ps, hold
+8.0 ps, as tile run 12). That tile has no spare cells yet, so
``scripts/metal_eco_dev_spares.tcl`` (removed once the trials ran on
a base with spares, ``runs/metal-eco-02.rst``; it remains in the history) put two ``INVx1_ASAP7_75t_L``
(``spare_g03_inv0`` and ``spare_g03_inv1``) in place of the two ``DECAPx1``
cells nearest the centroid of the 2,146 window and mask flops, at (80.1,
35.8) um, with both inputs on one undriven net in place of the group's tie net.
The copy then stood in ``build/rast_tile`` as the signed-off base, and the
trial change ``eco/trial_tile`` ran on it unchanged. Its rule took the flop
data pin nearest the group with at least 100 ps of setup slack,
``u_span.g_edge[0].triple_step[16]$_DFF_P_/D``, and passed its net ``_00287_``
through the two inverters::

   metal_eco: changed net _00287_: _40441_/Y spare_g03_inv0/A
   metal_eco: changed net spare_g03_tie_dev:
   metal_eco: changed net eco_trial_tile_inverted: spare_g03_inv0/Y spare_g03_inv1/A
   metal_eco: changed net eco_trial_tile_restored: spare_g03_inv1/Y {u_span.g_edge\[0\].triple_step\[16\]$_DFF_P_/D}

How the changed nets are routed
-------------------------------

The main session applies the edits to the database and checks that no cell
was added, removed, moved or resized. It unroutes the changed nets and writes
the patched DEF. A routing session reads that DEF, turns each of the other
26,879 signal nets into a special net whose segments, patches and vias become
special shapes (547,543 of them), routes the changed nets with
``global_route`` and ``detailed_route``, and writes their new wires. The main
session splices these into its database, so no other net's wire is ever
rewritten. Both routers routed only the three nets with pins::

   [INFO GRT-0014] Routed nets: 3
   [INFO DRT-0157] Number of guides:     17
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 6 um.
   Total number of vias = 21.
   metal_eco_route: wrote build/eco/trial_tile/6_routed_wires.txt in 53 s

The finished DEF equals the signed-off one in every entry but the changed
nets, and the GDS differs from the signed-off one only on routing layers::

   metal_eco: as in build/rast_tile/6_final.def: 26879 other nets, 63495 cells, 163 pins, 2 supply nets
   metal_eco: the GDS differs from the signed-off one in 66 shapes: M1 2, M2 21, V1 4, V2 12, M3 22, V3 2, M4 3

A corner spacing that the router did not see
---------------------------------------------

Sign-off at ``4c6b9b9`` passed ``frozen`` (``nets_rerouted`` 3, no cell
added, removed, resized or moved), ``equiv`` and every timing check, but
failed ``routing`` and ``drc`` at one place::

   FAIL  routing      4 of 5 items passed, 385 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: eco_trial_tile_inverted and u_span.g_edge[0].level_last[16] at 79.767 34.891 um
   FAIL  drc          3 of 4 items passed, 841 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (79.77, 34.89) in rast_tile; stock blocks have none

The router's checker (``drt::check_drc``) in a box around that place reports
the corner spacing when every net is a plain net, and nothing when the
neighbour is held as special wiring. The router therefore does not judge
corner spacing against held wires. Since ``94c9098`` the main session
writes the spliced DEF, runs the router's checker around the changed nets in a
session of its own (the checker reads a design once a session), and turns
each violation of a changed net into a keep-out one spacing wider on each side
for another route, three routes at most::

   metal_eco: Corner Spacing on M3 at 79.7580 34.8890: net:eco_trial_tile_inverted net:u_span.g_edge\[0\].level_last\[16\]
   metal_eco: route 1 of the changed nets, 1 violations on them
   metal_eco_route: keep-outs from build/eco/trial_tile/6_keepouts.txt
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   metal_eco: route 2 of the changed nets, 0 violations on them

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ``4c6b9b9``
     - ``94c9098``
   * - Changed nets (with pins)
     - 
     - 4 (3)
     - 4 (3)
   * - Other nets, cells, pins, supplies as in the base DEF
     - 
     - all
     - all
   * - Routes of the changed nets
     - 
     - 1
     - 2
   * - Detailed router's count after each route
     - 
     - 0
     - 0, 0
   * - Router's checker on the changed nets
     - 
     - not run
     - 1, then 0
   * - GDS shapes differing from the base
     - 
     - 66, routing layers only
     - 65, routing layers only
   * - Setup through the sink (SS)
     - +156.9 ps
     - +131.2 ps
     - +131.7 ps
   * - Hold through the sink (FF)
     - +69.8 ps
     - +80.2 ps
     - +80.0 ps
   * - Design setup and hold (sign-off)
     - +22.9, +8.0 ps
     - +22.9, +8.0 ps
     - +22.9, +8.0 ps
   * - ``nets_rerouted`` (sign-off)
     - 
     - 3
     - 3
   * - Sign-off ``routing``, ``drc``
     - 
     - 1 corner spacing each
     - PASS, PASS
   * - Stage time (main session, views)
     - 
     - 460 s (243, 217)
     - 502 s (298, 204)

Sign-off at ``94c9098`` (``--only frozen,equiv,timing,goals,placement,routing,drc,lvs``)
passed all 15 checks it ran::

   PASS  frozen       4 of 4 items passed, 112 s
   PASS  routing      5 of 5 items passed, 355 s
   PASS  drc          3 of 3 items passed, 864 s
           note: the deck ran on 36 of the die's 117 windows; --seed draws others
   SIGNOFF PARTIAL eco_trial_tile (not signed off): 15 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, macros, grid, antenna, power, ir, rebuilt, levels, faults, record

Its figures give no cell added, removed, resized or moved and the base's
setup and hold. The deck runs on a drawn share of the windows (36 of 117),
with the same default draw as the failing run, in which it found the corner
spacing at the changed nets.

A second run of the stage, at ``bee5b66``, wrote the same DEF, netlist and new
wires byte for byte, in 562 s.

The base layers hold every spare and its tie nets with ``dont_touch``, and the
database then refuses the edits (``[ERROR ODB-0369] Attempt to connect iterm
of dont_touch instance spare_g03_inv0``, on a stand-in held so). The stage
lifts the flag from the cells and nets of the change's pins and sets it again
before writing. With the stand-ins and their tie net held, the trials of both
levels wrote the same DEF, netlist and new wires as without::

   metal_eco: dont_touch lifted and set again on 3 cells and nets

The stage ran on 4 threads beside a die build. Each route of the changed nets
takes about a minute, most of it reading the DEF, holding the other nets and
the router's pin access. The tile's views from the changed database have the
same LEF as the base and Liberty tables within 0.1 ps of the base's.
The dev tie net has no wire, so ``nets_rerouted`` is 3 here and will be 4 on
the spare base, which is the bound in ``signoff/eco_trial_tile.toml``.

The die
-------

The die's finish stage of the same build, before its ECO, became a
development die base in the same way: ``spare_g03_inv0`` and
``spare_g03_inv1`` replaced two ``DECAPx1`` cells at the centroid of the 414
flops of ``u_figure_spine``, at (52.2, 93.9) um. The tile's views were those
of the same build. ``eco/trial_top`` took ``tile_fig_data[39]$_DFF_P_/D``, a
register of the spine that feeds a tile, and ran unchanged::

   metal_eco_route: 11536 nets held as 239782 special shapes, 4 nets to route
   [INFO GRT-0014] Routed nets: 3
   [INFO DRT-0199]   Number of violations = 0.
   metal_eco_route: wrote build/eco/trial_top/6_routed_wires.txt in 46 s
   metal_eco: route 1 of the changed nets, 0 violations on them
   metal_eco: as in build/rast_top/6_final.def: 11536 other nets, 61702 cells, 299 pins, 2 supply nets
   metal_eco: through tile_fig_data[39]$_DFF_P_/D setup 392.7 -> 374.4 ps, hold 57.9 -> 65.4 ps
   metal_eco: tile inputs over 40 ps: 58 before, 58 after
   metal_eco: the GDS differs from the signed-off one in 37 shapes: M2 14, V1 6, V2 4, M3 8, V3 2, M4 3
   metal-eco: trial_top on rast_top took 219 s

Sign-off (``--only frozen,equiv,goals,routing,slack``) passed ``frozen``
(``nets_rerouted`` 3, no cell added, removed, resized or moved), ``equiv`` and
``routing``. ``slack`` failed on one hold path, ``pix_ready`` to
``u_pixel_gather.beat_ready`` by 7.2 ps at SS, which the base without the
change misses by the same 7.2 ps: the base is the die before the ECO that
mends its hold and its 58 slow tile inputs. ``goals`` had no bench or
placement figures under ``--only``.

After the tile's trial, ``make metal-eco-die ECO=trial_tile`` streamed the
development die again with the changed tile in 13 s. ``strmxor -u`` finds it
different from the base die's GDS in the tile's own 65 shapes, 520 flat in the
eight placements, and nowhere else.

Not run
-------

- The trial of record: the spare base of both levels did not exist yet.
  ``eco/trial_tile`` and ``eco/trial_top`` name group ``g03`` until then.
- The die's trial on a signed-off die, and the deck and LVS on the changed die.
- A whole run of ``signoff/eco_tile_change_top.toml``, which waits for the
  first functional change in the tile. A stand-in change (the trial's edits
  with a patch that adds a comment to the intake's RTL, not kept) took the
  stage through the RTL copy, its synthesis (the same netlist as the frozen
  one) and the die's GDS. On it the configuration passed ``design`` (14 items,
  the generated design file naming the patched copy) and ``macros`` (7 items,
  the changed tile's views and GDS), and ``levels`` failed for want of the
  tile change's own sign-off report, as it must. A ``[frozen]`` table in this
  configuration ended in an error, since its start was the final layout itself
  (the die's own database does not change), so the configuration has none.
- ``make metal-eco-flat-timing``, which needs a signed-off die.
- The function checks, power, drop and ``record`` of the change
  configurations.
