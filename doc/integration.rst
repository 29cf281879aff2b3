==============================
Homburg-RAST integration notes
==============================

Homburg-RAST is the die that turns fractured trapezoids from the
decompression die into 4-bit gray pixels for the blanking drivers, 32 pixels
a cycle at 1.1 GHz. It measures 512.88 x 193.128 um and holds eight copies of
the L-shaped tile ``rast_tile`` (121.488 x 81.0 um) in two mirrored rows, with
the top ``rast_top`` in the spine between them. You connect it through one
clock, one reset, a 128-bit figure link on its west edge, a 128-bit pixel link
on its east edge, sixteen scan chains and 30 power bumps. Its function,
floorplan and budgets are in the specification (Homburg-RAST specification),
and its ports and registers in the interface document (Homburg-RAST
interface).

Both levels are signed off at release 1.2, whose run of record is tile run
20 and die run 24. ``make signoff`` built the tile and the die, with the
die's three ECO sessions, from a clean checkout with an empty build folder,
and both levels passed their sign-off with the project's own checks passing.
Tile run 21 and die run 25 built the same flow again in one pass from an
empty folder, and their sign-off gave the same figures. Figures that name
them were measured there. The open items are listed under `Known limits`_.


What you receive
================

``make handoff`` gathers the hand-off in ``build/handoff/`` from the run of
record that ``make signoff`` built and judged. It rebuilds nothing, so run it
after ``make signoff``, and it stops on any missing file. Its
``manifest.csv`` gives each file's size and SHA-256, the commit and whether
the working tree differed from it, and the run that judged or measured the
file. A file that no sign-off run has judged is marked "not judged".

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Content
     - State
   * - abstract (LEF)
     - tile
     - L outline, signal pins on the notch edges on M4 and M5, supply pins
       on the M6 straps, no obstruction in the notch, four spacings (96 nm)
       open round each pin
     - written from the finished tile that its sign-off judged
   * - Liberty, one file per corner (slow, typical, fast)
     - tile
     - timing arcs referred to the ``clk`` pin, data inputs driven by a
       ``BUFx4`` and limited to 40 ps (see `Port timing`_)
     - written from the same database, with the derates added back port by
       port (see `Port timing`_)
   * - GDS
     - tile
     - full layout
     - the file that the tile's sign-off judged
   * - netlist and SPEF
     - tile
     - routed netlist and its extracted parasitics, one set of RC rules for
       every corner
     - written from the judged database
   * - GDS
     - die
     - full layout with the eight tiles' own GDS in it
     - streamed after the ECO of die run 24 and judged by its sign-off,
       which passed
   * - netlist and SPEF
     - die
     - routed netlist of the top and its parasitics
     - from die run 24 after its ECO, judged by its sign-off
   * - LEF and Liberty
     - die
     -
     - not built
   * - SDC, one file per mode (``func``, ``shift``)
     - tile and die
     - clock, case analysis, drivers, loads and port budgets
     - written, and read by both levels' sign-off in the run of record
       (tile run 20, die run 24)
   * - peak workload
     - die
     - five streams with their expected output, and the tile power of each
     - measured on the finished tile (tile run 20)
   * - drop maps
     - die
     - flat static drop of each rail at 1.25 times the peak power
     - die run 24 after its ECO, with tile run 20
   * - grid and Vt figures
     - tile and die
     - tables and a picture of each level's grid, and the Vt mix
     - measured by ``make handoff`` from the finished databases and
       netlists (see `Power feed`_ and `Cell counts and Vt mix`_)


Clock
=====

The die has one clock, ``clk``, on its west edge at the spine. It runs at
1.1 GHz in functional mode and at up to 100 MHz in scan shift. There are no
other clock domains and no clock outputs. Both links are timed against
``clk``, so the decompression die and the blanking drivers must run on the
same clock.

Inside the die, the top's tree runs a trunk east along the spine to four
column taps and balances its registers at the slow corner. Each column's two
tile ``clk`` pins have a driver of their own, fed from the trunk beside the
tap, and arrive earlier than the top's registers by the tile's insertion
delay, which the tree reads from the tile's Liberty view. In the routed die
the tile registers and the top's registers are clocked within 16.1 ps of
each other at SS (569.9 against 553.8 ps mean, late, flat, die run 25). The
registers of the broadcast entry are clocked about 50 ps ahead of the
others, because they drive the figure pins of all eight tiles.

The port budgets count from a reference register of each level, the one
whose clock arrival lies nearest the mean arrival over all of the level's
registers at the corner in question (specification, section Port budgets).
At the die the registers inside the tiles are not counted. Each register's
arrival is taken midway between its early and late arrival. The table gives
that mean, as the sign-off of release 1.2 measured it, and the register that
sign-off took as the reference at each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Die, ``clk`` pin to the mean over the top's registers
     - Tile, ``clk`` pin to the mean over its registers
     - Tile Liberty view, clock tree path (rising edge)
   * - SS
     - 519.6 ps (``packet_data[28]``)
     - 212.5 ps (``u_pop.g_tree[1].quarter_count[11]``)
     - 173.1 to 201.7 ps
   * - TT
     - 407.9 ps (``u_pixel_gather.g_lane[0].u_relay.skid_data[6]``)
     - 157.9 ps (``spare_g13_flop1``)
     - 131.1 to 154.3 ps
   * - FF
     - 342.7 ps (``u_pixel_gather.beat_pixels[85]``)
     - 126.7 ps (``back[985]``)
     - 106.8 to 127.2 ps

The means and reference registers come from the sign-off of tile run 21 and
die run 25, and the tile's clock tree paths from the Liberty views of tile
run 21. In ``func`` the die's port registers are clocked up to 15.3 ps away
from the mean at SS (``scan_in_sample[7]``, late), and the tile's up to
11.3 ps (``dose[9]``, early).

Clock the register in the decompression die that drives ``fig_data``, and
the one in the blanking drivers that captures ``pix_data``, together with the
die's reference, not with its port registers. Your clock tree must reach the
die's ``clk`` pin earlier than those registers by the die's mean arrival in
the table, at each corner. If you place the tile on its own, drive its
``clk`` pin earlier than your registers by the tile's mean arrival in the
same way.


Reset
=====

``rst_n`` is synchronous and active low, and it is timed like the other
inputs. A low sample at a single edge resets the whole die. You cannot reset
a tile alone. The pin passes through three registers before it reaches the
units and the eight tiles, so the ports respond as below. The last of the
three has one copy for the top's units and one for each tile, placed at the
tile's notch, and all copies load the same register at every edge. E0 is the
first edge that samples ``rst_n`` low, and k is the number of edges that
sample it low (specification, section Reset).

.. list-table::
   :header-rows: 1

   * - Edge
     - Figure link
     - Pixel link
   * - E0
     - takes nothing, and ``fig_ready`` is low after this edge
     - a beat offered with ``pix_ready`` high transfers
   * - E0 + 1 and E0 + 2
     - takes nothing
     - a beat offered with ``pix_ready`` high transfers, and ``pix_valid``
       is low after E0 + 2
   * - E0 + 3 to E0 + k + 2
     - takes nothing, and ``fig_ready`` is high after the last of these
       edges
     - no beat
   * - E0 + k + 3
     - a packet offered transfers
     - ``pix_valid`` stays low until the first window after reset

If the die has already been reset in functional operation, with no scan
shift or capture since, every beat that transfers from E0 on belongs to a
window closed before the reset and is correct. A window whose last beat has
not transferred when ``pix_valid`` falls is lost, and you must discard the
beats of it that you have taken. Every other packet taken before the reset
is lost, and the configuration returns to its reset values.

After power-up, scan shift or capture, ``pix_valid``, ``pix_last`` and
``pix_data`` are undefined until ``pix_valid`` falls after E0 + 2 of the
first reset. Hold ``pix_ready`` low through E0 + 2 of that reset, or discard
what transfers. If the blanking drivers stay ready through it, they can take
up to three beats that belong to no window, and any of them can carry
``pix_last`` and move their window count.

From E0 to E0 + k + 2 you may withdraw or change the packet offered on the
figure link. Keep ``fig_valid`` and its packet offered through the reset if
you want the packet taken afterwards. Each run of low samples of ``rst_n``
is a reset of its own. Where two of them come closer than the table above,
the figure link takes nothing at an edge that either table gives as E0 to
E0 + k + 2, and ``pix_valid`` is low at an edge that either gives as E0 + 3
to E0 + k + 3.

To leave capture, keep ``scan_en`` low, apply a reset, and bring
``test_mode`` low so that E0 + k + 3 and every later edge sample it low
(specification, section Clocks and modes).

After reset every tile has stripe origin 0. Write ORIGIN to each tile, and
the dose table and MODE if their reset values do not suit you, before the
first figure.


Scan access
===========

Every register except the clock gates is a scan flop. The die has 16 chains,
with ``scan_in[15:0]`` on the west edge and ``scan_out[15:0]`` on the east
edge. Chain c belongs to tile ``u_tile<t>`` with t = c / 2, rounded down,
and shifts through these flops in order:

#. four top flops beside the west edge, next to ``scan_in[c]``,
#. a strip of top flops in the column of ``u_tile<t>``,
#. the scan input register ``scan_in_q[c]``, which the RTL places ahead
   of the tile behind a first register ``scan_in_sample[c]`` near the pin,
#. tile chain 2(c mod 2) and then tile chain 2(c mod 2) + 1 of ``u_tile<t>``,
#. four top flops beside the east edge, next to ``scan_out[c]``.

Each tile has four chains of 1,137 or 1,138 flops (4,549 in all, tile run
21), and each die chain holds 2,396 or 2,397 flops (38,338 in all, 0.04%
apart, die run 24). The spare flops are in these counts.
Each ``scan_in`` and ``scan_out`` pin has a register beside it, so these
pins keep their port budgets in the functional mode without a timing
exception.

.. list-table::
   :header-rows: 1

   * - Operation
     - ``scan_en``
     - ``test_mode``
     - ``clk``
   * - functional
     - 0
     - 0
     - 1.1 GHz
   * - scan shift
     - 1
     - 1
     - up to 100 MHz
   * - capture
     - 0
     - 1
     - up to 100 MHz

The clock gates are enabled whenever ``scan_en`` or ``test_mode`` is high,
so every register is clocked in shift and in capture. In the ``shift`` mode
``test_mode`` is held at 1, and ``scan_en`` is timed as an input at the
shift clock, so you can change it at any edge within its budget of 3 ns.


Power feed
==========

The die is fed only through its bumps, 15 VDD and 15 VSS at a pitch of 50 um
in a checkerboard (specification, section Power). Ten columns stand at
x = 31.44 + 50i um (i = 0 to 9), and three rows at y = 46.564, 96.564 and
146.564 um, the middle one on the spine's centre. VDD lies where i + j is
even, with j = 0 for the south row. Each bump lands on the M9 straps under a
pad 16 um wide. Connect every bump. The die's drop budget counts from the
bumps, and the drop in the package and the board is yours to budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - die power on the testbench's workload
     - 171.8 mW
     - die run 24
   * - tile power on the peak stream ``peak_windows``, typical corner
     - 23.58 mW
     - tile run 20
   * - die power in the flat drop analysis, 1.25 times the peak
     - 245.4 mW
     - die run 24

The grid of each level, as measured in the finished databases:

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - VDD to VSS (um)
     - Where
   * - tile
     - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - 0.27
     - cell rails
   * - tile
     - M5
     - vertical
     - 0.12
     - 5.4
     - 0.192
     - both arms, stopped at the notch
   * - tile
     - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.384
     - both arms, the tile's supply pins
   * - top
     - M5
     - vertical
     - 0.12
     - 5.16
     - 2.58
     - spine and margins
   * - top
     - M6
     - horizontal
     - 0.288
     - 4.32
     - 2.16
     - spine and margins
   * - top
     - M7
     - vertical
     - 0.544
     - 2.064
     - 1.032
     - whole die, power only over the tiles
   * - top
     - M8
     - horizontal
     - 2.0
     - 6.0
     - 3.0
     - whole die
   * - top
     - M9
     - vertical
     - 2.0
     - 7.74
     - 3.87
     - whole die, under the bumps

The top's pitches in x divide the tile pitch (specification, section Die
floorplan), and its pitches in y are symmetric about the spine's centre, so
every tile sees the same grid above it. The die's vias from M6 to M7 are
arrays of 3 x 7 cuts at a cut pitch of 0.08 um, from M7 to M8 of 26 x 7 cuts
at 0.078 um, and from M8 to M9 of 17 x 18 cuts at 0.114 um. The tile's vias use the kit's cut pitches.

.. list-table::
   :header-rows: 1

   * - Static drop
     - VDD
     - VSS
     - Limit
     - Run
   * - tile alone from its M6 pins, 1.0 times
     - 0.30%
     - 0.32%
     - 0.8%
     - tile run 20
   * - top, from the bumps to the tile pins, 1.0 times
     - 0.98%
     - 0.97%
     - 1.6%
     - die run 24
   * - whole die, flat from the bumps, 1.25 times the peak
     - 1.56% (``u_tile3``)
     - 1.26% (``u_tile4``)
     - 3%
     - die run 24

The pictures ``rast_tile_grid.png`` (the tile's M5 and M6 straps with the
notch) and ``rast_top_grid.png`` (the die's M7 to M9 with the bump pads) are
in ``build/handoff/figures/``, with the full tables of straps, via arrays and
drop beside them.


Port timing
===========

The die's port budgets count from the clock arrival at its reference
register, the top register nearest the mean arrival over the top's registers (see
`Clock`_). The external delays below are the largest that the die accepts,
and the least is 0 ps at every port. They assume that a
``BUFx4_ASAP7_75t_R`` drives each input and that each output drives 10 fF
(specification, section Port budgets).

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - External delay in ``func``
   * - ``fig_valid``, ``fig_data``
     - in
     - 500 ps
   * - ``fig_ready``
     - out
     - 500 ps
   * - ``pix_ready``
     - in
     - 455 ps
   * - ``pix_valid``, ``pix_last``, ``pix_data``
     - out
     - 455 ps
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 500 ps
   * - ``scan_out``
     - out
     - 500 ps

In the ``shift`` mode every port but ``clk`` has 3 ns. The die met these
budgets in its sign-off, with its port registers up to 15.3 ps away from
the mean clock arrival at SS (die run 25).

If you place the tile itself, note that its Liberty views keep the data
inputs' driver, a ``BUFx4``, and carry a ``max_transition`` of 40 ps on
every data input. You must deliver an edge of at most 40 ps at each tile
input. The clock port's driver is left out of the views, because the tool
that writes them would count it into every arc. Each data input enters the
tile through one ``BUFx2`` of its own, which the flow holds, and the views
fail to build if a data input's pin capacitance passes 1.5 fF. The largest
is 0.91 fF, at FF (tile run 21).

The tool also writes the views without the 5% on-chip variation, so each
view adds it back, port by port. Every data input's setup and hold check
carries the difference between the worst slack from that input with the
derates and without them (up to 56.2 ps at SS, tile run 21). An output's
clock-to-output table serves setup and hold at the parent alike, so it
carries the early derate, which suits hold. On die run 25, in ``func``, the
views read 6.3 to 12.3 ps worse than flat timing in setup and at most 4.4 ps
better in hold on the data inputs, except that ``scan_in`` reads up to 27.3
ps better in setup, where flat timing has 393.5 ps or more. On the outputs
they read at most 3.6 ps worse in hold and 24.4 to 33.4 ps better in setup,
so keep at least that much setup margin on paths from a tile output. In flat
timing of die run 25 these paths have 164.4 ps or more (``make
flat-timing-views`` against ``make check-flat-timing``). The tile needs the
rest of the cycle behind ``rst_n``, which resets every unit, so drive each
tile's ``rst_n`` from a register of its own beside the notch (specification,
section Port budgets).


Cell counts and Vt mix
======================

The tile synthesizes to 26,428 cells and holds 27,916 logic cells when
finished, 300 of them spares (tile run 20). The die's own logic places
11,552 cells with its repeaters, clock tree, hold buffers and 180 spares,
1,946 of them flops (24 of these spares) and 45 clock gates (die run 25,
after its ECO).

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - LVT
     - SLVT
     - Netlist
   * - tile
     - 27,916
     - 98.01%
     - 1.99%
     - finished tile (tile run 21)
   * - die's own cells
     - 11,552
     - 96.50%
     - 3.50%
     - finished die after its ECO (die run 25)

No cell of either level is RVT. Counted over all instances, with taps,
fill and decaps, SLVT is 1.78% of the tile and 2.58% of the die's own
instances (tile run 20, die run 24). The specification's limit is 35% of
the instances of each level.


Spare cells
===========

Both levels hold groups of spare LVT cells in their base layers, fixed at
planned sites, for a later fix by metal only: 20 groups in the tile and 12 in
the top. A group holds two inverters, a buffer, two NAND2, two NOR2, an
AOI22, an OAI22, an XOR2, an XNOR2, two scan flops, a tie-high and a
tie-low cell. The specification (section Spare cells) lists the kinds,
areas and sites. In the tile, twelve groups stand over the window and mask
centre east of the notch and four in each arm. In the top, one stands in the
spine beside each tile's reset register and two at each end of the spine,
beside the input and output registers.

Each group's instances are named ``spare_gNN_KIND`` (for example
``spare_g07_inv1`` or ``spare_g03_flop0``), and its tie nets
``spare_gNN_high`` and ``spare_gNN_low``. The gate inputs are tied to these
nets and the gate outputs are open. The spare flops hold ``D`` low, are
clocked by ``clk`` ahead of every clock gate, and sit in the scan chains, so
a chain's length counts them. The gates, the ties and the tie nets are
marked ``dont_touch`` in the databases. A fix releases the cells and nets
that it uses, moves their inputs from the tie nets to the nets of the fix,
connects their outputs, and routes only the changed nets.

A fix is a file of netlist edits, ``eco/NAME/change.tcl``, applied by ``make
metal-eco ECO=NAME`` to the signed-off finished database of the level named in
``eco/NAME/eco.mk``. The stage refuses a change that adds, removes, moves or
resizes a cell, routes the changed nets with every other net held as it is,
and compares the DEF and the GDS with the signed-off ones. It lists the
spare cells that the change uses in ``build/eco/NAME/6_spares_used.txt``, and
the spare check of the changed level frees only those from their ties; every
other group must still be whole, tied and open. Each change is signed off by
its own configuration, ``signoff/eco_NAME.toml``, whose ``[frozen]`` table
keeps the base layers, pins, outline and clock tree of the signed-off
database. A tile change is followed by the die's change configuration,
which takes the patched tile RTL with the new tile GDS and views.


Known limits
============

- The tile inputs' edges leave little margin. These pins lie 30 to 58 um
  inside the notch, where no top cell may stand, and the wire there sets
  their edge. Before the ECO's third session 19 tile inputs are over 36 ps
  and 3 over the tile views' 40 ps limit, worst ``u_tile1/test_mode`` at
  42.7 ps (die run 25). After it the worst tile input is at 38.1 ps in
  sign-off (``u_tile2/fig_data[39]``, die run 24).
- The die's ECO sizes the drivers of the tile inputs to 36 ps (90% of the
  views' limit), routes every signal net again, writes the routed database
  and extracts once (308 drivers and 11,570 nets in die run 24). It then
  swaps the drivers of the tile inputs still over 36 ps to SLVT, which has
  the same footprint and moves no wire, on the written database in a
  session of its own (52 drivers in die run 25). A third session sizes the
  drivers still over 36 ps on the routed wires and routes only their nets
  again, in rounds until no tile input is over 40 ps (19 drivers and 38
  nets, then 1 driver and 2 nets, in die run 24). The die then passes its
  sign-off with setup +22.6 ps and hold +8.5 ps, and flat timing between
  registers gives setup +25.6 ps and hold +8.4 ps in ``func``.
- The die has no LEF or Liberty view.
- The tile pitch is not two bump pitches, so the bumps fall differently over
  each tile, and the east tiles drop most. The flat drop analysis takes M8
  and M9 at the kit's estimate of 0.4 ohm a square and the bumps as ideal
  sources, with no bump or package resistance (die run 24).
- The pixel port is 128 bits wide because ``WINDOW_ROWS`` is 2. Another
  window height changes its width and the die's throughput.
- A MODE write always reaches all tiles, and all tiles combine alike.
- The registers cannot be read back.
- A figure spans at most 255 rows, and its edge slopes lie within plus or
  minus 128 subpixels a row. Figure x does not wrap, and a stream that
  passes x = 65,535 must write ORIGIN again.
- Closes less than four cycles apart, and a full pixel queue, stall the
  figure link. A DOSE write stalls it until all earlier windows are reduced.
