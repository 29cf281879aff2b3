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

Both levels are signed off at release 1.1. One ``make signoff`` from a clean
checkout with an empty build folder rebuilt the tile (tile run 11) and the die
with its three ECO sessions (die run 18), and both passed their sign-off and
the release bars, with the project's own checks passing. Release 1.0, whose
die missed the tile views' 40 ps edge limit at 6 tile inputs, is superseded.
Figures that name die run 16b come from the first two ECO sessions, which die
run 18 repeats unchanged; the third session resizes 21 drivers of tile inputs
and routes only their 42 nets again, which moves such figures slightly (the
mean clock arrival at the top's registers, late, SS, from 538.1 to 539.0 ps,
die run 17b, whose netlist and DEF die run 18 repeats). The open items are
listed under `Known limits`_.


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
     - streamed after the ECO of die run 18 and judged by its sign-off,
       which passed
   * - netlist and SPEF
     - die
     - routed netlist of the top and its parasitics
     - from die run 18 after its ECO, judged by its sign-off
   * - LEF and Liberty
     - die
     -
     - not built
   * - SDC, one file per mode (``func``, ``shift``)
     - tile and die
     - clock, case analysis, drivers, loads and port budgets
     - written, and read by both levels' sign-off in the run of record
       (tile run 11, die run 18)
   * - peak workload
     - die
     - five streams with their expected output, and the tile power of each
     - measured on the finished tile (tile run 11, the same figures as
       tile run 09)
   * - drop maps
     - die
     - flat static drop of each rail at 1.25 times the peak power
     - die run 18 after its ECO, with tile run 11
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
the tile registers and the top's registers are clocked within 17 ps of each
other at SS (554.2 against 538.1 ps mean, late, flat, die run 16b). The registers of
the broadcast entry are clocked about 50 ps ahead of the others, because they
drive the figure pins of all eight tiles.

.. list-table::
   :header-rows: 1

   * - Corner
     - Die, ``clk`` pin to the top's registers
     - Tile, ``clk`` pin to its registers (mean)
     - Tile Liberty view, clock tree path (rising edge)
   * - SS
     - 504.5 ps at the port registers, and 538.1 ps mean over all (480.9
       to 558.5 ps, late, flat)
     - 211.3 ps
     - 173.2 to 200.5 ps
   * - TT
     - 393.1 ps at the port registers
     - 157.0 ps
     - 131.1 to 153.4 ps
   * - FF
     - 328.4 ps at the port registers
     - 125.9 ps
     - 106.8 to 126.4 ps

The tile's means come from its release sign-off on the build of tile run 09,
and the ranges from its Liberty views of tile run 07, which were not read
again. The die's figures come from its sign-off and its flat
timing (die run 16b).

The die's port budgets count from the mean clock arrival at its port
registers, not from the ``clk`` pin. The register in the decompression die
that drives ``fig_data``, and the one in the blanking drivers that captures
``pix_data``, must therefore be clocked together with the die's port
registers. Your clock tree must reach the die's ``clk`` pin earlier than
those registers by the die's insertion delay at its port registers, which the
table above gives for each corner. If you place the tile on its own, drive
its ``clk`` pin earlier than your registers by the tile's insertion delay in
the same way.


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

Every beat that transfers from E0 on belongs to a window closed before the
reset and is correct. A window whose last beat has not transferred when
``pix_valid`` falls is lost, and you must discard the beats of it that you
have taken. Every other packet taken before the reset is lost, and the
configuration returns to its reset values. Keep ``fig_valid`` and its packet
offered through the reset if you want the packet taken afterwards.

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

Each tile has four chains of 1,127 or 1,128 flops (tile run 09), and each
die chain holds 2,374 or 2,375 flops (37,994 in all, 0.04% apart, die
run 16b).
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
     - 168.3 mW
     - die run 16b
   * - tile power on the peak stream ``peak_windows``, typical corner
     - 23.16 mW
     - tile run 09
   * - die power in the flat drop analysis, 1.25 times the peak
     - 241.2 mW
     - die run 16b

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
     - 0.31%
     - 0.28%
     - 0.8%
     - tile run 09
   * - top, from the bumps to the tile pins, 1.0 times
     - 0.96%
     - 0.95%
     - 1.6%
     - die run 16b
   * - whole die, flat from the bumps, 1.25 times the peak
     - 1.51% (``u_tile3``)
     - 1.25% (``u_tile3``)
     - 3%
     - die run 16b

The pictures ``rast_tile_grid.png`` (the tile's M5 and M6 straps with the
notch) and ``rast_top_grid.png`` (the die's M7 to M9 with the bump pads) are
in ``build/handoff/figures/``, with the full tables of straps, via arrays and
drop beside them.


Port timing
===========

The die's port budgets count from the mean clock arrival at its port
registers (see `Clock`_). The external delays below are the largest that
the die accepts, and the least is 0 ps at every port. They assume that a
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
budgets in its sign-off, with 54.6 ps of skew between its port registers (die
run 16b).

If you place the tile itself, note that its Liberty views keep the data
inputs' driver, a ``BUFx4``, and carry a ``max_transition`` of 40 ps on
every data input. You must deliver an edge of at most 40 ps at each tile
input. The clock port's driver is left out of the views, because the tool
that writes them would count it into every arc. From release 1.2 on, each
data input enters the tile through one ``BUFx2`` of its own, which the flow
holds, and the views fail to build if a data input's pin capacitance passes
1.5 fF; a tile with the reset and scan enable on buffer trees gave ``rst_n``
10.8 fF, which the die could not drive to 40 ps from outside the notch (die
run 21).

The tool also writes the views without the 5% on-chip variation, so each
view adds it back, port by port. Every data input's setup and hold check
carries the difference between the worst slack from that input with the
derates and without them (up to 61 ps at SS, on ``scan_en``). An output's
clock-to-output table serves setup and hold at the parent alike, so it
carries the early derate, which suits hold. On the die of run 12 the views
then read 4 to 13 ps worse than flat timing in setup and at most 5 ps
better in hold on every input group, and at most 3.1 ps worse in hold on the
outputs. On the outputs they read 28 to 31 ps better than flat timing in
setup, so keep at least that much setup margin on paths from a tile output.
In flat timing of die run 16b these paths have 90.7 ps or more. The tile
needs the rest of the cycle behind ``rst_n``, which resets every unit, so
drive each tile's ``rst_n`` from a register of its own beside the notch (tile
run 07).


Cell counts and Vt mix
======================

The tile synthesizes to 26,428 cells and holds 27,192 logic cells when
finished (tile run 09). The die's own logic places 11,361 cells with its
repeaters, clock tree and hold buffers, 1,922 of them flops and 45 clock
gates (die run 16b, after its ECO).

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - LVT
     - SLVT
     - Netlist
   * - tile
     - 27,192
     - 98.86%
     - 1.14%
     - finished tile (tile run 09)
   * - die's own cells
     - 11,361
     - 97.35%
     - 2.65%
     - finished die after its ECO (die run 16b)

No cell of either level is RVT. Counted over all instances, with taps,
fill and decaps, SLVT is 1.03% of the tile and 1.85% of the die's own
instances. The specification's limit is 35% of the instances of each level.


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

- The die's margins are thin. Before the ECO's third session 6 tile inputs
  miss the tile views' 40 ps edge limit, worst 43.0 ps, because these pins lie
  30 to 58 um inside the notch, where no top cell may stand, and the wire there
  sets their edge. After it the worst tile input is at 39.5 ps on the flow's
  extraction, and flat setup in ``func`` at SS is +3.0 ps (die run 18).
- The die's ECO sizes the drivers of the tile inputs to 36 ps (90% of the
  views' limit), routes every signal net again, writes the routed database
  and extracts once. It then swaps the drivers of the tile inputs still over
  36 ps to SLVT, which has the same footprint and moves no wire, on the
  written database in a session of its own (49 drivers). A third session
  sizes the drivers still over 36 ps on the routed wires and routes only
  their nets again (21 drivers and 42 nets in die run 18, after which the
  die passes its sign-off with setup +19.3 ps and hold +4.8 ps).
- The die has no LEF or Liberty view.
- The tile pitch is not two bump pitches, so the bumps fall differently over
  each tile, and the east tiles drop most. The flat drop analysis takes M8
  and M9 at the kit's estimate of 0.4 ohm a square and the bumps as ideal
  sources, with no bump or package resistance (die run 16b).
- The pixel port is 128 bits wide because ``WINDOW_ROWS`` is 2. Another
  window height changes its width and the die's throughput.
- A MODE write always reaches all tiles, and all tiles combine alike.
- The registers cannot be read back.
- A figure spans at most 255 rows, and its edge slopes lie within plus or
  minus 128 subpixels a row. Figure x does not wrap, and a stream that
  passes x = 65,535 must write ORIGIN again.
- Closes less than four cycles apart, and a full pixel queue, stall the
  figure link. A DOSE write stalls it until all earlier windows are reduced.
