Metal-only change 02: the tile's trial on tile run 16
=====================================================

The tile's trial change ran with ``make metal-eco`` on the finished database
of tile run 16, the tile of the first attempt at a release 1.2 run of record (commit
``9eaddde``, signed off at both the tile's default and release bars), in
a checkout of ``a9a60d6`` whose ``build/rast_tile`` was that run's folder and
whose ``build/eco`` was a folder of its own. The stage and the trial change
at that commit are those of later commits. The change passes one net through
the two spare inverters of group ``g03``, which restore its polarity, so the
function is unchanged. The stage ran on 4 threads beside the die's build and
the tile's sign-off. The die's trial (``eco/trial_top``) did not run: the die
of the same run has no finished database (die run 21 stopped in its ECO,
``runs/die-21-run-of-record.rst``), and the run is not a run of record, so
neither trial is a trial of record yet.

The tile: ``eco/trial_tile``
----------------------------

The change takes the data pin of the window or mask register nearest to
group ``g03`` (site 58, 32 um, in the centre east of the notch) with at least
100 ps of setup slack. That was a window register, ``u_window.front[1011]``;
its net ``_06010_`` now ends at ``spare_g03_inv0/A``, and two new nets pass
it on::

   metal_eco: trial sink u_window.front\[1011\]$_SDFF_PP0_/D on _06010_, through spare_g03_inv0 and inv1
   metal_eco: spares used: spare_g03_inv0 spare_g03_inv1
   metal_eco: changed net _06010_: _32765_/Y spare_g03_inv0/A
   metal_eco: changed net spare_g03_low: spare_g03_buf0/A spare_g03_flop0/D ... spare_g03_xor0/B
   metal_eco: changed net eco_trial_tile_inverted: spare_g03_inv0/Y spare_g03_inv1/A
   metal_eco: changed net eco_trial_tile_restored: spare_g03_inv1/Y {u_window.front\[1011\]$_SDFF_PP0_/D}
   metal_eco: 4 changed nets
   metal_eco_route: 27381 nets held as 553635 special shapes, 4 nets to route
   metal_eco_route: wrote build/eco/trial_tile/6_routed_wires.txt in 88 s
   metal_eco: route 1 of the changed nets, 0 violations on them
   metal_eco: dont_touch lifted and set again on 3 cells and nets
   metal_eco: as in build/rast_tile/6_final.def: 27381 other nets, 64295 cells, 163 pins, 2 supply nets
   metal_eco: design setup WNS 27.9 ps before, 27.8 ps after; hold WNS 9.4 ps before, 9.4 ps after
   metal_eco: through u_window.front[1011]$_SDFF_PP0_/D setup 114.0 -> 45.0 ps, hold 38.7 -> 64.3 ps
   metal_eco: the GDS differs from the signed-off one in 304 shapes: M1 11, M2 90, V1 22, V2 45, M3 93, V3 14, M4 24, V4 2, M5 3
   metal_eco: 4 nets changed in 275 s
   metal-eco: trial_tile on rast_tile took 495 s

The routing session routed only the four nets (``GRT-0014 Routed nets: 4``);
the detailed router found two M3 shorts after its first pass and none after
the second, and the router's checker then found no violation on the changed
nets among all the others. The stage took 495 s in all: 275 s for the main
session (two routing sessions of about 90 s included) and 220 s for the
views, one session a corner.

The setup through the sink fell by 69 ps because the sink lies 16 um south of
the group, so the net now runs to the group and back. The sink had 114 ps, the
design's worst path is elsewhere, and the design's slack stays within 0.1 ps.

The spare check of the changed tile, with the stage's list of used spares,
passes; without the list it fails on exactly the two inverters that the change
uses, which shows that it tells a used spare from the whole groups::

   check_spares: 2 cells in use by the change: spare_g03_inv0 spare_g03_inv1
   check inputs tied: pass
   check outputs open: pass
   check_spares: all passed

   (without --used)
   check inputs tied: FAIL
     spare_g03_inv0/A is not on the group's ties
     spare_g03_inv1/A is not on the group's ties
   check outputs open: FAIL
     spare_g03_inv0/Y drives 1 pins
     spare_g03_inv1/Y drives 1 pins

Sign-off of the change, ``signoff run signoff/eco_trial_tile.toml -j 4
--record`` (every check, not a subset)::

   PASS  frozen       4 of 4 items passed, 106 s
   PASS  equiv        5 of 5 items passed, 148 s
   PASS  slack        30 of 30 items passed, 232 s
   PASS  drc          3 of 3 items passed, 1228 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS eco_trial_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 16 (base)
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
     - +27.9 ps, +9.4 ps
     - +27.8 ps, +9.4 ps
   * - Setup and hold through the sink (flow's extraction)
     - +114.0 ps, +38.7 ps
     - +45.0 ps, +64.3 ps
   * - Power (sign-off, testbench workload)
     - 20.51 mW
     - 20.51 mW
   * - Wire length (sign-off)
     - 120,838 um
     - 120,872 um

The touched region, 54 to 66 um by 12 to 36 um, with M1 and M2 dimmed, the
spare groups ``g00`` (south) and ``g03`` (north) boxed in yellow, and every
metal and via shape that differs from the base outlined in white (drawn by
``scripts/layout_png.py`` with ``-rd box="54 12 66 36"`` and the base GDS as
``-rd base=``):

.. image:: metal-eco-02-tile.png

Held-wire routing for the die ECO's third session
-------------------------------------------------

The third session sizes the drivers of the tile inputs still over 36 ps on
the routed wires and routes only their nets again, but with the detailed
router over the whole die, which took 54 minutes for 42 nets in die run 18
and stopped on an untouched net's pin (DRT-1231) in die run 21. The held-wire
route of this stage routed the tile's 4 nets with 27,381 others held in 88 s,
and on the die's development copy 3 nets with 11,536 others held in 190 to
219 s for the whole stage (``runs/metal-eco-01.rst``). Since the held nets
are special wiring, the router does not visit their pins, so an untouched
net cannot stop it. That session could therefore use the method for its
routing, with two conditions that this stage does not meet as it stands: a
resized driver that legalisation moves must count among the changed cells,
and its old and new nets are the changed nets; and a changed net that finds
no way through the held wires makes the session fail rather than move a
neighbour. This was not tried; changing that session is not part of
release 1.2.

Not run
-------

- The die's trial ``eco/trial_top`` on a die with spares, and with it
  ``signoff/eco_trial_top.toml``.
- ``make metal-eco-flat-timing ECO=trial_tile``, since there is no finished
  die with spares to time the changed tile in.
- The die's configuration for a tile change (``signoff/eco_tile_change_top.toml``),
  which waits for the first functional change.
