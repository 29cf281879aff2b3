Metal-only change 04: the trials of record on release 1.2
=========================================================

Both trial changes ran with ``make metal-eco`` on the finished databases of
release 1.2's run of record (tile run 20 and die run 24, ``make signoff
SIGNOFF_FLAGS=--record`` from an empty folder at commit ``96704cf``, signed
off at ``ccb5df0``, ``runs/die-24-run-of-record.rst``), each in a checkout
of ``96704cf`` (the stage, the changes and their configurations are the same
at ``ccb5df0``) whose
``build/rast_tile`` and ``build/rast_top`` were that run's folders and whose
``build/eco`` was a folder of its own. Each change passes one net through two
spare inverters, which restore its polarity, so the function is unchanged.
The stage ran on 4 threads, beside the die's build.

The tile: ``eco/trial_tile``
----------------------------

Tile run 20 gave the same netlist and DEF as tile run 19 (``cmp`` of
``6_final.v`` and ``6_final.def``), so the change took the same sink as in
``runs/metal-eco-03.rst``: the mask register ``mask[1011]``, 16 um south of
group ``g03`` (site 58, 32 um, in the centre east of the notch), with at
least 100 ps of setup slack::

   metal_eco: trial sink mask\[1011\]$_SDFF_PN0_/D on _06633_, through spare_g03_inv0 and inv1
   metal_eco: spares used: spare_g03_inv0 spare_g03_inv1
   metal_eco: changed net _06633_: _37872_/Y spare_g03_inv0/A
   metal_eco: changed net spare_g03_low: spare_g03_buf0/A spare_g03_flop0/D ... spare_g03_xor0/B
   metal_eco: changed net eco_trial_tile_inverted: spare_g03_inv0/Y spare_g03_inv1/A
   metal_eco: changed net eco_trial_tile_restored: {mask\[1011\]$_SDFF_PN0_/D} spare_g03_inv1/Y
   metal_eco: 4 changed nets
   metal_eco_route: 27384 nets held as 552954 special shapes, 4 nets to route
   metal_eco_route: wrote build/eco/trial_tile/6_routed_wires.txt in 103 s
   metal_eco: route 1 of the changed nets, 0 violations on them
   metal_eco: dont_touch lifted and set again on 3 cells and nets
   metal_eco: as in build/rast_tile/6_final.def: 27384 other nets, 64302 cells, 163 pins, 2 supply nets
   metal_eco: design setup WNS 26.2 ps before, 26.2 ps after; hold WNS 10.0 ps before, 10.0 ps after
   metal_eco: through mask[1011]$_SDFF_PN0_/D setup 225.9 -> 168.7 ps, hold 70.3 -> 92.4 ps
   metal_eco: the GDS differs from the signed-off one in 294 shapes: M1 8, M2 96, V1 20, V2 53, M3 93, V3 6, M4 13, V4 2, M5 3
   metal_eco: 4 nets changed in 288 s
   metal-eco: trial_tile on rast_tile took 502 s

The global router routed only the four nets (``GRT-0014 Routed nets: 4``);
the detailed router found one violation after its first pass and none after
the second (47 um of new wire: 6 um on M2, 38 um on M3, 1 um each on M4 and
M5). The stage took 502 s: 288 s for the main session, with its routing
session of 103 s, and the rest for the views, one session a corner; all
three views keep every data input within 1.5 fF.

The spare check of the changed tile, with the stage's list of used spares,
passes::

   check_spares: 2 cells in use by the change: spare_g03_inv0 spare_g03_inv1
   check_spares: 20 groups, 300 cells
   check groups whole (20 planned, 38.78 um2): pass
   check fixed at site: pass
   check inputs tied: pass
   check outputs open: pass
   check flops on the free clock: pass
   check clear of blockages (1): pass
   check_spares: all passed

Sign-off of the change, ``signoff run signoff/eco_trial_tile.toml -j 4
--record --out build/eco/trial_tile/signoff`` (every check, not a subset;
its figures are the ``eco_trial_tile`` rows of ``runs/signoff.csv``)::

   PASS  frozen       4 of 4 items passed, 129 s
   PASS  lvs          7 of 7 items passed, 179 s
   PASS  equiv        5 of 5 items passed, 308 s
   PASS  electrical   13 of 13 items passed, 351 s
   PASS  slack        30 of 30 items passed, 351 s
   PASS  routing      5 of 5 items passed, 731 s
   PASS  gatesim      24 of 24 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 1232 s
   PASS  mutants      2 of 2 items passed, 1258 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eco_trial_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 20 (base)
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
   * - Stage time (4 threads)
     -
     - 502 s

The touched region, 53 to 69 um by 6 to 36 um, with M1 and M2 dimmed, the
spare groups ``g00`` (south) and ``g03`` (north) boxed in yellow, and the
151 new metal and via shapes inside the box that differ from the base
outlined in white (``scripts/layout_png.py`` with ``-rd box="53 6 69 36"``
and the base GDS as ``-rd base=``):

.. image:: metal-eco-04-tile.png

Flat timing of the changed tile
-------------------------------

``make metal-eco-flat-timing ECO=trial_tile`` timed die run 24 flat with the
changed tile's netlist and SPEF in all eight places (``scripts/flat_timing.tcl``),
with the checkout's ``build/signoff/rast_top`` a link to die run 24's
sign-off. In ``func`` every check passes at SS and FF with the same worst
slacks as die run 24 with tile run 20, since the changed path has 168.7 ps
of setup and is not the worst::

   flat: func, top from build/rast_top, tile from build/eco/trial_tile
   flat: pass func slow setup between registers, worst 25.6 ps to binned_valid$_SDFFE_PN0P_/D
   flat: pass func slow hold between registers, worst 29.7 ps to u_figure_spine.relay_data[66]$_DFF_P_/SI
   flat: pass func fast setup between registers, worst 408.0 ps to u_tile0/u_pop.g_tree[0].quarter_count[18]$_DFF_P_/D
   flat: pass func fast hold between registers, worst 8.4 ps to packet_data[69]$_DFFE_PP_/SI

In ``shift`` every check passes too, with every register of both levels
clocked::

   flat: pass shift slow hold between registers, worst 29.7 ps to u_figure_spine.relay_data[66]$_DFF_P_/SI
   flat: pass shift fast hold between registers, worst 8.4 ps to packet_data[69]$_DFFE_PP_/SI

The target took 29 min 31 s beside the die's own flat checks.

The die: ``eco/trial_top``
--------------------------

The change takes the data pin of the top register nearest to group ``g03``
(beside the reset register of ``u_tile3``) with at least 100 ps of setup
slack, within 25 um of the group: ``tile_reset_n[3]``, 5.3 um away, as on
die run 23. Its net also feeds ``tile_reset_n[7]`` from ``wire6725``, so
that net's wiring from x = 281 um to the group was routed again with it::

   metal_eco: trial sink tile_reset_n\[3\]$_DFF_P_/D on net6709, through spare_g03_inv0 and inv1
   metal_eco: spares used: spare_g03_inv0 spare_g03_inv1
   metal_eco: changed net net6709: spare_g03_inv0/A {tile_reset_n\[7\]$_DFF_P_/D} wire6725/Y
   metal_eco: changed net eco_trial_top_inverted: spare_g03_inv0/Y spare_g03_inv1/A
   metal_eco: changed net eco_trial_top_restored: spare_g03_inv1/Y {tile_reset_n\[3\]$_DFF_P_/D}
   metal_eco: 4 changed nets
   metal_eco_route: 11607 nets held as 239432 special shapes, 4 nets to route
   metal_eco_route: wrote build/eco/trial_top/6_routed_wires.txt in 202 s
   metal_eco: route 1 of the changed nets, 0 violations on them
   metal_eco: dont_touch lifted and set again on 3 cells and nets
   metal_eco: as in build/rast_top/6_final.def: 11607 other nets, 61976 cells, 299 pins, 2 supply nets
   metal_eco: design setup WNS 22.6 ps before, 22.6 ps after; hold WNS 9.6 ps before, 9.6 ps after
   metal_eco: through tile_reset_n[3]$_DFF_P_/D setup 456.4 -> 427.5 ps, hold 150.9 -> 168.8 ps
   metal_eco: tile inputs over 40 ps: 0 before, 0 after
   metal_eco: the GDS differs from the signed-off one in 360 shapes: M1 6, M2 96, V1 20, V2 53, M3 94, V3 9, M4 27, V4 7, M5 27, V5 10, M6 11
   metal_eco: 4 nets changed in 426 s
   metal-eco: trial_top on rast_top took 430 s

The spare check of the changed die passes (12 groups, 180 cells, the two
inverters in use by the change). The stage took 430 s on 4 threads beside
the die's own sign-off steps.

Sign-off of the change, ``signoff run signoff/eco_trial_top.toml -j 4
--record --out build/eco/trial_top/signoff`` (every check, not a subset),
with the checkout's ``build/signoff/rast_tile`` a link to tile run 20's
sign-off, so that ``levels`` reads the tile's report::

   PASS  frozen       4 of 4 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  electrical   13 of 13 items passed, 439 s
   PASS  slack        30 of 30 items passed, 440 s
   PASS  lvs          7 of 7 items passed, 848 s
   PASS  routing      5 of 5 items passed, 1269 s
   PASS  gatesim      24 of 24 items passed, 1503 s
   PASS  mutants      2 of 2 items passed, 2906 s
   PASS  drc          3 of 3 items passed, 4833 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eco_trial_top: 30 passed; not applicable: antenna, rebuilt, faults, record

``levels`` passes on tile run 20's sign-off report ("build/signoff/rast_tile/report.json
says PASS"). The change's figures are the ``eco_trial_top`` rows of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Die run 24 (base)
     - ``eco_trial_top``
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
     - +22.6 ps, +8.5 ps
     - +22.6 ps, +8.5 ps
   * - Setup and hold through the sink (flow's extraction)
     - +456.4 ps, +150.9 ps
     - +427.5 ps, +168.8 ps
   * - Worst tile-input edge at SS (sign-off)
     - 38.1 ps
     - 38.1 ps (0 inputs over 40 ps)
   * - Power (sign-off, testbench workload)
     - 171.76 mW
     - 171.76 mW
   * - Wire length (sign-off)
     - 202,434 um
     - 202,446 um
   * - Stage time (4 threads)
     -
     - 430 s

The touched region, 275 to 405 um by 80 to 98 um, with M1 and M2 dimmed, the
groups boxed in yellow and the 185 new metal and via shapes inside the box
that differ from the base outlined in white (``scripts/layout_png.py`` with
``-rd box="275 80 405 98"`` and the base GDS as ``-rd base=``):

.. image:: metal-eco-04-top.png

Not run
-------

- The die's configuration for a tile change
  (``signoff/eco_tile_change_top.toml``), which waits for the first
  functional change.
