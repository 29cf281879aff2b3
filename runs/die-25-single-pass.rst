Tile run 21 and die run 25: release 1.2 in one pass
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of
``c6f6fc0`` with an empty build folder on a new machine of the same kind (15
cores), from 01:29:12. ``c6f6fc0`` differs from ``ccb5df0``, the commit of
release 1.2, only in ``README.md``, ``doc/`` and ``runs/``, so the build read
the same files as the run of record (tile run 20, die run 24). The flow used
8 threads for the tile and 12 for the die, as in that run. The tile's release
run below (3 cores) ran beside the die's build.

::

   signoff: step build-tile started at 01:29:12
   signoff: build-tile passed                          (01:52:50)
   signoff: step build-top started at 01:52:50
   signoff: signoff-tile passed                        SIGNOFF PASS rast_tile: 27 passed
   signoff: check-peak-streams passed                  peak_windows at 23.58 mW a tile
   signoff: build-top passed                           (03:28:03)
   signoff: signoff-top passed                         SIGNOFF PASS rast_top: 29 passed (03:42:28)
   signoff: check-flat-ir passed                       VDD 1.563% (u_tile3), VSS 1.257% (u_tile4)
   signoff: check-flat-timing passed                   (03:54:13)
   17 passed, 0 failed

It is the first single pass of ``make signoff`` from an empty folder for
release 1.2, and it took 2 h 25 min: the tile to its views in 24 min, the die
to GDS with its three ECO sessions in 1 h 35 min, then 26 min of sign-off
steps. The run of record had taken 3 h 50 min for the builds on the earlier
machine. ``--record`` wrote both levels' figures to ``runs/signoff.csv`` and
left the file unchanged, so every figure that sign-off records (slack, power,
areas, wire length, cell counts, the bench's figures) equals die run 24's and
tile run 20's. The project's own checks printed the same figures as well:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 20, die run 24
     - Tile run 21, die run 25
   * - Tile setup, hold
     - +26.2 ps, +10.0 ps
     - +26.2 ps, +10.0 ps
   * - Die setup, hold
     - +22.6 ps, +8.5 ps
     - +22.6 ps, +8.5 ps
   * - Flat setup, hold between registers in ``func``
     - +25.6 ps, +8.4 ps
     - +25.6 ps, +8.4 ps
   * - Worst tile-input edge at SS
     - 38.1 ps (``u_tile2/fig_data[39]``)
     - 38.1 ps (``u_tile2/fig_data[39]``)
   * - Die ECO
     - 308 drivers, 11,570 nets; third session 19 drivers, then 1
     - 308 drivers, 11,570 nets; third session 19 drivers, then 1
   * - SLVT share of all instances, tile and top
     - 1.78%, 2.58%
     - 1.78%, 2.58%
   * - Top drop, flat drop at 1.25 times
     - 0.978/0.974%, 1.563/1.257%
     - 0.978/0.974%, 1.563/1.257%
   * - Scan chains, die
     - 16 of 2,396 to 2,397 flops
     - 16 of 2,396 to 2,397 flops
   * - Build to GDS, whole pass
     - 3 h 50 min, two passes on one build
     - 1 h 59 min, 2 h 25 min

The die ECO's first session took 1,319 s and its third 2,782 s, in two rounds
as in die run 24 (5,577 s there). The router again ended each round with 244
violations of its own, which sign-off's ``drc`` and ``routing`` do not flag.

Release bars
------------

``signoff run --release`` then ran on the same build, each level with an
output folder of its own (``build/signoff_release/``)::

   SIGNOFF PASS rast_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rast_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures for the integration notes
---------------------------------

The integration notes take these figures from this run, since the records of
tile run 20 and die run 24 do not give them.

- The mean clock arrival over each level's registers, as sign-off's
  ``clocks`` check measures it, and the register that its constraints took
  as the reference at each corner (``effective.sdc`` of each corner)::

     rast_tile  SS 212.5 ps  u_pop.g_tree[1].quarter_count[11]$_DFF_P_/CLK
                TT 157.9 ps  spare_g13_flop1/CLK
                FF 126.7 ps  back[985]$_DFF_P_/CLK
     rast_top   SS 519.6 ps  packet_data[28]$_DFFE_PP_/CLK
                TT 407.9 ps  u_pixel_gather.g_lane[0].u_relay.skid_data[6]$_DFF_P_/CLK
                FF 342.7 ps  u_pixel_gather.beat_pixels[85]$_DFF_P_/CLK

     port_skew/func/SS/clk 0.01131 ns (at most 0.04545), dose[9]$_SDFFE_PN0P_/CLK at 0.2012, mean 0.2125
     port_skew/func/SS/clk 0.015343 ns (at most 0.04545), scan_in_sample[7]$_DFF_P_/CLK at 0.5349, mean 0.5196

- Flat clock arrival at SS, late: 1,946 top registers 514.0 to 576.5 ps,
  mean 553.8 ps; 36,392 tile registers 550.5 to 585.7 ps, mean 569.9 ps.
- The tile's views: clock tree path (rising) 173.1 to 201.7 ps at SS, 131.1
  to 154.3 ps at TT, 106.8 to 127.2 ps at FF; the derates added up to 56.2 ps
  at SS; every data input within 0.91 fF.
- ``make flat-timing-views`` against ``make check-flat-timing`` in ``func``,
  views less flat by port group over the eight tiles: setup -12.3 to -6.3 ps
  and hold +0.2 to +4.4 ps on ``fig_data``, ``fig_valid``, ``pix_ready`` and
  ``rst_n``; ``scan_in`` setup -10.4 to +27.3 ps, hold -1.0 to +3.4 ps; on
  the outputs setup +24.4 to +33.4 ps and hold -3.6 to +0.4 ps. The least
  flat setup through a tile output is 164.4 ps (``fig_ready``).
- The die's logic: 1,946 flops (24 spares) and 45 ICG cells in its final
  netlist; logic cells 96.50% LVT and 3.50% SLVT (``check-vt-top``), the
  tile's 98.01% and 1.99% (``check-vt-tile``).
- Before the ECO's third session, 19 tile inputs over 36 ps and 3 over
  40 ps, worst ``u_tile1/test_mode`` at 42.7 ps; the second session swapped
  52 drivers.

The picture of the finished die with its spare groups boxed
(``scripts/layout_png.py`` with ``-rd def=``, from this run's
``6_final.gds`` and ``6_final.def``) is byte for byte die run 24's
(``cmp``), so the record shows that one:

.. image:: die-24-spares.png

``make handoff`` gathered the hand-off from this build; its grid tables give
the straps, pitches and via arrays that the integration notes list.

Not run
-------

- The metal-only trials were not repeated on this build.
