Metal-only change 03: both trials on the second attempt at release 1.2
======================================================================

Both trial changes ran with ``make metal-eco`` on the finished databases of
the second attempt at a release 1.2 run of record (tile run 19 and die run
23, ``make signoff SIGNOFF_FLAGS=--record`` at commit ``9e375c5``,
``runs/die-23-run-of-record.rst``), each in a checkout of ``9e375c5`` whose
``build/rast_tile`` and ``build/rast_top`` were that run's folders and whose
``build/eco`` was a folder of its own. Each change passes one net through two
spare inverters, which restore its polarity, so the function is unchanged.
The stage ran on 4 threads. The die of that run missed its sign-off by
0.05 ps of slew at one tile input, so the run is not a run of record and
neither trial is a trial of record. The tile's trial passed its full
sign-off; the die's trial failed in its routing with a sink 317 um from its
group, and routed clean at ``23ccd41``, which bounds the sink's distance.

The tile: ``eco/trial_tile``
----------------------------

The change takes the data pin of the window or mask register nearest to
group ``g03`` (site 58, 32 um, in the centre east of the notch) with at least
100 ps of setup slack. On tile run 19 that is a mask register,
``mask[1011]``, 16 um south of the group; its net ``_06633_`` now ends at
``spare_g03_inv0/A``, and two new nets pass it on::

   metal_eco: trial sink mask\[1011\]$_SDFF_PN0_/D on _06633_, through spare_g03_inv0 and inv1
   metal_eco: spares used: spare_g03_inv0 spare_g03_inv1
   metal_eco: changed net _06633_: _37872_/Y spare_g03_inv0/A
   metal_eco: changed net spare_g03_low: spare_g03_buf0/A spare_g03_flop0/D ... spare_g03_xor0/B
   metal_eco: changed net eco_trial_tile_inverted: spare_g03_inv0/Y spare_g03_inv1/A
   metal_eco: changed net eco_trial_tile_restored: {mask\[1011\]$_SDFF_PN0_/D} spare_g03_inv1/Y
   metal_eco: 4 changed nets
   metal_eco_route: 27384 nets held as 552954 special shapes, 4 nets to route
   metal_eco_route: wrote build/eco/trial_tile/6_routed_wires.txt in 158 s
   metal_eco: route 1 of the changed nets, 0 violations on them
   metal_eco: dont_touch lifted and set again on 3 cells and nets
   metal_eco: as in build/rast_tile/6_final.def: 27384 other nets, 64302 cells, 163 pins, 2 supply nets
   metal_eco: design setup WNS 26.2 ps before, 26.2 ps after; hold WNS 10.0 ps before, 10.0 ps after
   metal_eco: through mask[1011]$_SDFF_PN0_/D setup 225.9 -> 168.7 ps, hold 70.3 -> 92.4 ps
   metal_eco: the GDS differs from the signed-off one in 294 shapes: M1 8, M2 96, V1 20, V2 53, M3 93, V3 6, M4 13, V4 2, M5 3
   metal_eco: 4 nets changed in 446 s
   metal-eco: trial_tile on rast_tile took 724 s

The global router routed only the four nets (``GRT-0014 Routed nets: 4``);
the detailed router found one violation after its first pass and none after
the second (47 um of new wire). The stage took 724 s: 446 s for the main
session, with its routing session of 158 s, and the rest for the views, one
session a corner; all three views keep every data input within 1.5 fF. The
stage ran beside the die's build and the tile's sign-off steps, at a load of
about 18 on 15 cores, against 495 s for the same stage on tile run 16 in
``runs/metal-eco-02.rst``.

The spare check of the changed tile, with the stage's list of used spares,
passes::

   check_spares: 2 cells in use by the change: spare_g03_inv0 spare_g03_inv1
   check_spares: 20 groups, 300 cells
   check groups whole (20 planned, 38.78 um2): pass
   check inputs tied: pass
   check outputs open: pass
   check_spares: all passed

Sign-off of the change, ``signoff run signoff/eco_trial_tile.toml -j 4
--record --out build/eco/trial_tile/signoff`` (every check, not a subset)::

   PASS  frozen       4 of 4 items passed, 224 s
   PASS  slack        30 of 30 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 337 s
   PASS  equiv        5 of 5 items passed, 478 s
   PASS  routing      5 of 5 items passed, 715 s
   PASS  drc          3 of 3 items passed, 1637 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS eco_trial_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 19 (base)
     - ``eco_trial_tile``
   * - ``frozen``: base layers, pins, outline, clock tree
     -
     - 0 changes each
   * - ``frozen``: cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - ``nets_rerouted`` (goal at most 4, the trial's own nets)
     -
     - 4
   * - Setup at SS, hold at FF (sign-off)
     - +26.2 ps, +10.0 ps
     - +26.2 ps, +10.0 ps
   * - Setup and hold through the sink (flow's extraction)
     - +225.9 ps, +70.3 ps
     - +168.7 ps, +92.4 ps
   * - Power (sign-off, testbench workload)
     - 20.51 mW
     - 20.51 mW
   * - Wire length (sign-off)
     - 120,774 um
     - 120,807 um

The touched region, 53 to 69 um by 6 to 36 um, with M1 and M2 dimmed, the
spare groups ``g00`` (south) and ``g03`` (north) boxed in yellow, and the
151 new metal and via shapes inside the box that differ from the base
outlined in white (``scripts/layout_png.py`` with ``-rd box="53 6 69 36"``
and the base GDS as ``-rd base=``):

.. image:: metal-eco-03-tile.png

Flat timing of the changed tile
-------------------------------

``make metal-eco-flat-timing ECO=trial_tile`` timed die run 23 flat with the
changed tile's netlist and SPEF in all eight places (``scripts/flat_timing.tcl``),
in both modes at SS and FF. Every check passes, with the same worst slacks
as die run 23 with tile run 19 (``runs/die-23-run-of-record.rst``), since the
changed path has 168.7 ps of setup and is not the worst::

   flat: pass func slow setup between registers, worst 25.6 ps to binned_valid$_SDFFE_PN0P_/D
   flat: pass func slow hold between registers, worst 29.7 ps to u_figure_spine.relay_data[66]$_DFF_P_/SI
   flat: pass func fast setup between registers, worst 408.0 ps to u_tile0/u_pop.g_tree[0].quarter_count[18]$_DFF_P_/D
   flat: pass func fast hold between registers, worst 8.4 ps to packet_data[69]$_DFFE_PP_/SI
   flat: pass shift slow hold between registers, worst 29.7 ps to u_figure_spine.relay_data[66]$_DFF_P_/SI
   flat: pass shift fast hold between registers, worst 8.4 ps to packet_data[69]$_DFFE_PP_/SI

The die: ``eco/trial_top``
--------------------------

The change takes the data pin of the spine register nearest to group
``g03`` (beside the reset register of ``u_tile3``) with at least 100 ps of
setup slack: ``tile_fig_data[26]``. The stage changed the four nets and
routed them with the die's 11,607 other nets held as special wiring, but the
detailed router left a corner spacing on M3 against a held net in each of
its three routes, the second and third with keep-outs at the earlier
violations, and the stage failed as written (1,206 s, on 4 threads beside
the die's own checks)::

   metal_eco: trial sink tile_fig_data\[26\]$_DFF_P_/D on _0215_, through spare_g03_inv0 and inv1
   metal_eco: 4 changed nets
   metal_eco_route: 11607 nets held as 239317 special shapes, 4 nets to route
   metal_eco_route: wrote build/eco/trial_top/6_routed_wires.txt in 371 s
   metal_eco: Corner Spacing on M3 at 246.2580 89.5150: net:eco_trial_top_restored net:net5090
   metal_eco: Corner Spacing on M3 at 265.3380 88.8890: net:_0215_ net:net4930
   metal_eco: Corner Spacing on M3 at 270.1980 89.4650: net:eco_trial_top_restored net:net5532
   metal_eco: route 1 of the changed nets, 3 violations on them
   metal_eco_route: keep-outs from build/eco/trial_top/6_keepouts.txt
   metal_eco: Corner Spacing on M3 at 265.2660 88.8890: net:_0215_ net:net1932
   metal_eco: Corner Spacing on M2 at 270.2800 89.4600: net:eco_trial_top_restored net:net1933
   metal_eco: Corner Spacing on M3 at 270.2700 89.4650: net:eco_trial_top_restored net:net1933
   metal_eco: route 2 of the changed nets, 3 violations on them
   metal_eco: Corner Spacing on M3 at 265.2300 88.8890: net:_0215_ net:net1932
   metal_eco: route 3 of the changed nets, 1 violations on them
   Error: metal_eco.tcl, 353 metal_eco: the changed nets still have violations after 3 routes

The sink ``tile_fig_data[26]`` stands at x = 80.1 um, and group ``g03`` at
x = 397.1 um: the change took the nearest register of its name patterns
(``u_figure_spine.*``, ``tile_fig_data*``) with 100 ps of setup slack, with
no bound on the distance, so both the sink's old net and the restored net
ran some 317 um along the spine, across its densest M2 and M3 tracks, where
every other wire is held as special wiring; the scratch session's router
placed the new wires and only its checker afterwards saw the corner spacing
to a held neighbour. No other net moved: the stage stops before it splices
or writes anything.

``23ccd41`` bounds the sink to 25 um from its group (Manhattan), failing the
change if none qualifies, and lets the die's trial take any register of the
top, all of which stand in the spine. In the same checkout moved to
``23ccd41``, on the same die, the trial took the reset register of
``u_tile3``, 5.3 um from the group, and routed clean in its first route
(the detailed router's passes: 6, 1, 1, 0 violations)::

   metal_eco: trial sink tile_reset_n\[3\]$_DFF_P_/D on net6709, through spare_g03_inv0 and inv1
   metal_eco: changed net net6709: spare_g03_inv0/A {tile_reset_n\[7\]$_DFF_P_/D} wire6725/Y
   metal_eco: changed net eco_trial_top_inverted: spare_g03_inv0/Y spare_g03_inv1/A
   metal_eco: changed net eco_trial_top_restored: spare_g03_inv1/Y {tile_reset_n\[3\]$_DFF_P_/D}
   metal_eco: 4 changed nets
   metal_eco_route: 11607 nets held as 239296 special shapes, 4 nets to route
   metal_eco_route: wrote build/eco/trial_top/6_routed_wires.txt in 203 s
   metal_eco: route 1 of the changed nets, 0 violations on them
   metal_eco: as in build/rast_top/6_final.def: 11607 other nets, 61977 cells, 299 pins, 2 supply nets
   metal_eco: design setup WNS 22.6 ps before, 22.6 ps after; hold WNS 9.6 ps before, 9.6 ps after
   metal_eco: through tile_reset_n[3]$_DFF_P_/D setup 456.2 -> 426.8 ps, hold 151.0 -> 169.4 ps
   metal_eco: tile inputs over 40 ps: 1 before, 1 after
   metal_eco: the GDS differs from the signed-off one in 355 shapes: M1 6, M2 99, V1 20, V2 55, M3 97, V3 9, M4 28, V4 7, M5 21, V5 6, M6 7
   metal_eco: 4 nets changed in 444 s
   metal-eco: trial_top on rast_top took 447 s

The sink's old net also feeds ``tile_reset_n[7]`` from ``wire6725`` at
x = 281.7 um, so that net's wiring from x = 281 um to the group was routed
again with it. The one tile input over 40 ps before and after is the base's
``u_tile2/fig_data[54]``. The touched region, 275 to 405 um by 80 to 98 um,
with the groups boxed in yellow and the 181 new shapes inside the box that
differ from the base outlined in white:

.. image:: metal-eco-03-top.png

Sign-off of the change, ``signoff run signoff/eco_trial_top.toml -j 6 --out
build/eco/trial_top/signoff`` (every check, without ``--record``)::

   PASS  frozen       4 of 4 items passed, 84 s
   FAIL  electrical   11 of 13 items passed, 91 s
           fail slew/func/SS: 1 pins over; worst u_tile2/fig_data[54] 0.04007 ns (at most 0.04)
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  slack        30 of 30 items passed, 94 s
   PASS  routing      5 of 5 items passed, 488 s
   PASS  drc          3 of 3 items passed, 2743 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rast_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for eco_trial_top: run once with --record, and commit it
   SIGNOFF FAIL eco_trial_top (not signed off): 28 passed; failed: electrical, levels, record; not applicable: antenna, rebuilt, faults

``frozen`` passes with 0 changes to the base layers, pins, outline and clock
tree, and 0 cells added, removed, resized or moved; ``nets_rerouted`` is 4,
the trial's own nets (goal at most 4); setup +22.6 ps and hold +8.5 ps, as
the base. The three failures are not the change's: ``electrical`` is the
base's own miss (die run 23's ``u_tile2/fig_data[54]``, 40.07 ps here
against 40.05 ps on the base); ``levels`` found no sign-off of the tile
under this checkout's build folder, which held only links to the run's
level folders; ``record`` needs a first ``--record`` run, which was left
out because the base is not signed off. Its power figure (7.68 mW) leaves
the tiles out for the same reason as ``levels``. The change is therefore
not signed off.

Not run
-------

- The die's configuration for a tile change
  (``signoff/eco_tile_change_top.toml``), which waits for the first
  functional change.
