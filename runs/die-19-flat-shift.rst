Die run 19: flat timing of every register in shift
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of ``f1c5216``
with an empty build folder on this machine (tile run 13 and die run 19, 8 and
12 threads). Both levels were built to GDS again, the die with its three ECO
sessions (build-tile 20:02 to 20:47, build-top 20:47 to 23:47), beside other
runs. All 15 steps passed by 00:54, and both levels gave SIGNOFF PASS with the
figures of tile run 11 and die run 18 (die setup +19.3 ps, hold +4.8 ps,
11,361 cells), so ``--record`` left ``runs/signoff.csv`` unchanged. Its flat
step, with the script of ``f1c5216`` on the sign-off's extraction, printed the
same counts and slacks as the "before" run below (606 and 27,880 registers in
``shift``, hold +6.7 ps at FF).

In ``shift`` the flat check timed only part of the die. The shift constraints
hold ``test_mode`` at 1, which holds every clock gate's test enable at 1, and
OpenSTA passes no rising edge through an ICG whose enable or test enable is
held at 1. Every register behind a gate therefore had no clock, and the
script's arrival loop left such registers out as "not reached in this mode".
The scan hops from each tile chain's last flop, which sits behind a gate,
through ``scan_out`` into the top were among them.

The flat script now leaves ``test_mode`` live in the flat session, so that
the gates pass the clock as they do in shift. It fails when a register has
no clock in a mode, and when a tile port group has no path in a mode without
a listed reason. Two groups have one: ``scan_en`` in ``func``, where it is
held at 0, and ``pix_last`` of ``u_tile1`` to ``u_tile7``, which the die
does not read (specification, section Output order). The flow's checks of
the placed tile had the same skip in shift and did not judge its endpoints;
they now leave ``test_mode`` live too and judge them. With the constant kept,
their old script reported 1,024 unconstrained endpoints on the placed tile
(``scan_out[0]`` to ``[3]`` and the SI pins of the gated flops).

Before and after
----------------

Both runs read die run 19's finished netlist and SPEF after the ECO
(``build/rast_top/6_final.v`` and ``.spef``) and tile run 13's sign-off
netlist and SPEF. "Before" is the new script with ``FLAT_KEEP_TEST_MODE=1``,
which keeps the constant. It gives the same counts as the check of the
present script, and fails on them::

   flat: shift, 606 top registers, late clock arrival 525.2 to 554.0 ps, mean 541.2 ps
   flat: FAIL shift, 1316 top registers without a clock, first {binned_data[0]$_DFF_P_/CLK} ...
   flat: shift, 27880 tile registers, late clock arrival 538.4 to 568.1 ps, mean 554.8 ps
   flat: FAIL shift, 8192 tile registers without a clock, first {u_tile0/back[0]$_DFF_P_/CLK} ...
   flat: shift through u_tile0/scan_out setup none ps, hold none ps, FAIL no path

It printed 25 groups without a path: ``fig_data``, ``pix_data`` and
``scan_out`` of every tile and ``pix_last`` of ``u_tile0`` (and ``pix_last``
of the other seven, whose reason it lists). After::

   flat: shift, test_mode left live so that the clock gates pass the clock
   flat: shift, 1922 top registers, late clock arrival 481.6 to 559.4 ps, mean 539.0 ps
   flat: shift, every top register has a clock
   flat: shift, 36072 tile registers, late clock arrival 538.4 to 568.1 ps, mean 554.9 ps
   flat: shift, every tile register has a clock
   flat: pass shift slow hold between registers, worst 24.9 ps to u_tile0/back[930]$_DFF_P_/D
   flat: pass shift fast hold between registers, worst 6.3 ps to u_tile0/back[774]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure, ``shift``
     - Before
     - After
   * - top registers with a clock
     - 606 of 1,922
     - 1,922
   * - tile registers with a clock
     - 27,880 of 36,072
     - 36,072
   * - port groups without a path and without a reason
     - 25
     - 0
   * - worst hold between registers, FF
     - +6.7 ps (``u_tile3/u_window.front[648]``, SI)
     - +6.3 ps (``u_tile0/back[774]``, D)
   * - worst hold between registers, SS
     - +27.5 ps
     - +24.9 ps
   * - worst setup between registers, SS
     - +9,113.9 ps
     - +9,113.9 ps

The new worst hold is a path that ``func`` already times (+6.3 ps at FF,
the same register), so no hold miss appeared. ``func`` is unchanged: setup
+3.0 ps at SS, hold +6.3 ps at FF, every register clocked.

Slack through each tile's scan ports in ``shift`` (setup at SS, hold at FF,
in ps; ``scan_in`` paths end in the tile, ``scan_out`` paths in the top's
tail flops):

.. list-table::
   :header-rows: 1

   * - Tile
     - ``scan_in`` before
     - ``scan_in`` after
     - ``scan_out`` before
     - ``scan_out`` after
   * - ``u_tile0``
     - 9,753.5 / 24.6
     - 9,578.6 / 24.6
     - none
     - 9,381.0 / 86.0
   * - ``u_tile1``
     - 9,709.9 / 51.8
     - 9,526.6 / 51.8
     - none
     - 9,449.0 / 116.4
   * - ``u_tile2``
     - 9,576.9 / 88.2
     - 9,533.9 / 88.2
     - none
     - 9,533.9 / 110.5
   * - ``u_tile3``
     - 9,579.0 / 117.0
     - 9,561.1 / 102.5
     - none
     - 9,561.1 / 55.0
   * - ``u_tile4``
     - 9,765.4 / 15.2
     - 9,579.2 / 15.2
     - none
     - 9,343.4 / 85.4
   * - ``u_tile5``
     - 9,684.0 / 41.7
     - 9,560.6 / 41.7
     - none
     - 9,443.8 / 102.8
   * - ``u_tile6``
     - 9,537.0 / 116.1
     - 9,535.8 / 112.1
     - none
     - 9,535.8 / 112.1
   * - ``u_tile7``
     - 9,474.0 / 119.8
     - 9,474.0 / 102.3
     - none
     - 9,560.6 / 55.6

The ``scan_in`` figures move after, because the paths through a tile's scan
input into gated chain flops are now timed as well.

Not run: this check on the sign-off's own extraction of die run 19 (the
make signoff step ran the script of ``f1c5216``), and a run of record with
the new script.

``make flat-timing-views`` uses the same script. Run with tile run 13's
views on the same die netlist, it printed a figure or a listed reason for
every tile port group in both modes and no failure. In ``shift`` every
``scan_out`` group has a path, for example ``u_tile0/scan_out`` at +9,414.3
ps setup and +87.1 ps hold (+86.0 ps in flat timing)::

   flat: shift, test_mode left live so that the clock gates pass the clock
   flat: shift through u_tile0/scan_out setup 9414.3 ps, hold 87.1 ps
