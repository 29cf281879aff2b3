==========================
Homburg-RAST specification
==========================

Homburg-RAST turns a stream of fractured trapezoids into 4-bit gray pixels
for the blanking drivers of a multi-beam mask writer. Each pixel is sampled
on a grid of 8 x 8 subpixels. Figures are combined into a window by XOR or
OR, and each pixel's count of covered subpixels is turned into gray through a
dose table. The die holds eight identical tiles, one for each beam-group
stripe, and a top that bins the figures to the tiles and gathers their pixels
onto one 128-bit stream. It is built in ASAP7 and runs at 1.1 GHz, where it
delivers 32 gray pixels a cycle (35.2 Gpixel/s).

The ports, the registers and the outcome of colliding requests are given in
the interface document (Homburg-RAST interface).


Levels and names
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size
   * - tile
     - ``rast_tile``
     - 8, named ``u_tile0`` to ``u_tile7``
     - 26,000 instances
   * - top (die)
     - ``rast_top``
     - 1
     - 16,000 instances outside the tiles

The tile is hardened once and placed eight times. The top instantiates each
tile by name, with no generate loop and no parameter override. The sizes are
therefore set in the package ``rast_pkg``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``WINDOW_ROWS``
     - 2
     - pixel rows in a window, 1 to 3 (see `Cell counts`_)
   * - ``SUBPIXEL``
     - 8
     - subpixels along each side of a pixel
   * - ``WINDOW_COLS``
     - 64
     - subpixel columns in a window (8 pixels)
   * - ``SUBROWS``
     - 8 x ``WINDOW_ROWS`` = 16
     - subpixel rows in a window and in a stripe
   * - ``TREES``
     - 2 x ``WINDOW_ROWS`` = 4
     - popcount trees in a tile
   * - ``GROUPS``
     - 4
     - pixel groups (output beats) in a window
   * - ``TILE_PIX_BITS``
     - 4 x ``TREES`` = 16
     - width of the tile's pixel port
   * - ``DIE_PIX_BITS``
     - 8 x ``TILE_PIX_BITS`` = 128
     - width of the die's pixel port
   * - ``QUEUE_GROUPS``
     - 16
     - depth of a tile's pixel queue, in groups
   * - ``CLOSE_SPACING``
     - 4
     - least number of cycles between two admitted closes

Numbers in this document are for ``WINDOW_ROWS`` = 2 wherever no formula is
given. Because a move off 2 rows changes the die's pixel port and its
throughput, it is reviewed again before it is made (Homburg-RAST design
review, row R7).

There is one clock, ``clk``, and one synchronous, active-low reset,
``rst_n``. No flop has an asynchronous reset, because no ASAP7 scan flop has
one.


Data flow
=========

A 128-bit packet arrives on the figure link, at most one a cycle. It is a
figure, a configuration write, a bare close or an idle word. The top registers
it at the die edge, bins it to the tiles that must see it, and broadcasts it
along the spine that runs between the two rows of tiles. All tiles see the
packets in the same order, because a packet leaves the broadcast stage only
once every tile that it addresses has taken it.

A tile draws the figures that cross its stripe into the open window, which
is 64 subpixels wide and ``SUBROWS`` subpixel rows tall. A close (a figure
with its close flag set, or a bare close) ends the window. The tile reduces
the closed window to 16 gray pixels and sends them as four groups of four
pixels. The top joins group b of all eight tiles into one 128-bit beat and
sends the four beats of a window on the pixel link. Windows leave in close
order. Because every close reaches every tile, all tiles emit the same number
of windows and stay in step.


Pipeline
========

The units of a tile, in pipeline order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Stages
   * - figure intake
     - ``tile_intake``
     - registers the port, decodes the packet, clips it to the stripe and
       window, holds the configuration and admits closes
     - 1
   * - span generator
     - ``span_gen``
     - left and right edge of each subpixel row, from the edge slopes by a
       radix-4 Booth product
     - 2
   * - mask builder
     - ``mask_build``
     - clamps the spans to 0 to 64 and turns them into a ``SUBROWS`` x 64
       mask, registered with the combine operation
     - 1
   * - window
     - ``window_buf``
     - front buffer combined with the mask each cycle, copied to the back
       buffer at a close
     - 1
   * - popcount
     - ``pop_gray``
     - ``TREES`` popcount trees of 64 bits, dose table and gray pixels
     - 3

Only the intake stalls. Its port is a register with one skid entry, and
``fig_ready`` comes from a register. Packets leave the port register in
order, one a cycle, and a packet held there blocks those behind it. The
stages after the intake move each cycle, and the combine loop has no enable.
The loop is one cycle long. The registered mask bit and operation pass
through the XOR/OR select into the front flop. The operation register is
replicated once per subpixel row and kept through synthesis, to avoid a
single net that drives all 1,024 selects.

The window holds a front and a back buffer of ``SUBROWS`` x 64 flops each.
At a close the combined front value is loaded into the back buffer and the
front buffer starts the next window empty. The back buffer has one clock
gate for each subpixel row (``SUBROWS`` gates), enabled by that row's copy
of the close. Tree i = 2p + h (h = 0 or 1) reads pixels (p, 4h) to
(p, 4h + 3) of the back buffer, one pixel a cycle, and a window retires in
four cycles. Each group of four gray pixels goes into the tile's pixel
queue, and the top drains the queue through the tile's pixel port.

The top has a die input register, a binning stage and two spine stages on
the figure path, and a gather of three stages on the pixel path that ends in
the die's output register. The spine has its register stage near x = 210 um,
so that no wire crosses more than half the die in a cycle. Ready signals
return through registers with skid buffers, and no combinational path
crosses the die.


Packets
=======

Bits 127:126 of ``fig_data`` give the kind of a packet.

.. list-table::
   :header-rows: 1

   * - Kind
     - Packet
   * - 00
     - idle (accepted, no effect)
   * - 01
     - figure
   * - 10
     - configuration write
   * - 11
     - bare close (bits 125:0 are ignored)

A 16.8 field holds a coordinate times 256 as an unsigned integer. An 8.8
field holds a step times 256 in two's complement. All x values are in
subpixels, and all y values are whole subpixel rows.

.. list-table:: Figure
   :header-rows: 1

   * - Bits
     - Field
     - Format
     - Meaning
   * - 125
     - close
     - 1 bit
     - 1 closes the window after this figure is drawn
   * - 124
     - combine
     - 1 bit
     - 1 for XOR, 0 for OR, used when MODE selects the figure's flag
   * - 123:108
     - y0
     - unsigned 16
     - first covered row, absolute
   * - 107:100
     - height
     - unsigned 8
     - number of covered rows (0 draws nothing, while the close still acts)
   * - 99:76
     - xl
     - unsigned 16.8
     - left edge x at the centre of row y0
   * - 75:52
     - xr
     - unsigned 16.8
     - right edge x at the centre of row y0
   * - 51:36
     - dxl
     - signed 8.8
     - left edge x step per row
   * - 35:20
     - dxr
     - signed 8.8
     - right edge x step per row
   * - 19:0
     - reserved
     -
     - ignored

.. list-table:: Configuration write
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 125:118
     - tile mask
     - bit t addresses ``u_tile<t>``
   * - 117:112
     - address
     - register address (Homburg-RAST interface, section Registers)
   * - 111:64
     - reserved
     - ignored
   * - 63:0
     - data
     - register data

Configuration writes act in packet order. A figure after a write uses the new
value, and a figure before it uses the old one. DOSE writes also wait for
earlier windows, as given in `Dose-write ordering`_.


Coverage
========

A subpixel is covered when its centre lies inside the figure. A centre on the
left edge is inside, and one on the right edge is outside. Because rows are
whole numbers, row r is covered when y0 <= r < y0 + height.

The tile evaluates the rule in exact integer arithmetic, in units of 1/256
subpixel, with no rounding and no wrap. Window row k (0 to ``SUBROWS`` - 1)
is the absolute row r = oy + k, computed in 17 bits. For a covered row:

.. code-block:: text

   XL = xl + dxl * (r - y0) - 256 * wx
   XR = xr + dxr * (r - y0) - 256 * wx
   L  = clamp(floor((XL + 127) / 256), 0, 64)
   R  = clamp(floor((XR + 127) / 256), 0, 64)

Mask bit (k, c), for column c = 0 to 63, is 1 when L <= c < R. Every bit of
a row that is not covered is 0. The division rounds toward minus infinity,
which is an arithmetic shift right by 8 bits. Column c has its centre at
256c + 128 in these units, and the inclusive left test and the exclusive
right test on that centre give the two floor terms. A row in which XR <= XL
covers nothing.

The tile holds the row offset oy - y0 in 10 bits. Whenever a row of the
stripe is covered, the offset lies between -(``SUBROWS`` - 1) and 254. A
figure outside that range covers no row, and the upper bits can therefore be
dropped.
The tile's masks are bit-exact with these formulas for every input.


Stripe and window clipping
==========================

A tile's stripe is the rows oy to oy + ``SUBROWS`` - 1, and its window is the
columns wx to wx + 63, both absolute. Column 0 of the mask is the window's
west (lowest x) column, and row 0 is the stripe's lowest row. The formulas in
`Coverage`_ clip each figure to both. Rows outside the stripe take no part,
and the clamp limits each span to the window. A figure that misses the
stripe or the window gives an all-zero mask. It still closes the window if
its close flag is set.

Figures arrive in window order. A figure wider than one window is sent again
for each window that it covers, and the tile draws only its part inside the
current window. The top bins by stripe only, and clipping in x happens in the
tile alone.


Window stepping and the x range
===============================

A write to ORIGIN sets wx to its origin x and oy to its origin y. Each close
then moves the window east, and wx becomes (wx + 64) mod 65536. A close does
not change oy.

Figure coordinates do not wrap. When wx has wrapped to a small value, a
figure near x = 65,535 lies far outside the window and draws nothing. If your
stream passes x = 65,535, you must write ORIGIN again.


Combine modes
=============

.. list-table::
   :header-rows: 1

   * - MODE
     - Operation
   * - 0
     - OR for all figures
   * - 1
     - XOR for all figures
   * - 2 and 3
     - each figure's combine flag (1 for XOR, 0 for OR)

Each figure updates the front buffer as front = front op mask. At a close the
closed window is W = front op mask, where the mask is that of the closing
figure, or all zero for a bare close. The front buffer then becomes all zero.


Dose table and gray pixels
==========================

Pixel (p, j), for p = 0 to ``WINDOW_ROWS`` - 1 and j = 0 to 7, covers window
rows 8p to 8p + 7 and columns 8j to 8j + 7. Its count is the number of ones
of W inside it (0 to 64), and its gray value is dose[count].

The dose table has 65 entries of 4 bits, one for each count. Reset loads
dose[n] = (15n + 32) >> 6, which runs from 0 at n = 0 to 15 at n = 64. You
write the table in five blocks (Homburg-RAST interface, section Registers).


Output order
============

A tile sends a window as four beats, b = 0 to 3. Lane i = 2p + h (h = 0
or 1) of the tile's ``pix_data`` is bits 4i + 3 to 4i, and it carries pixel
(p, 4h + b). ``pix_last`` is high on beat 3.

The die sends beat b of all eight tiles together. Bits TILE_PIX_BITS x t +
TILE_PIX_BITS - 1 to TILE_PIX_BITS x t of the die's ``pix_data`` carry beat
b of ``u_tile<t>``, where TILE_PIX_BITS = 8 x ``WINDOW_ROWS`` is the width
of the tile's ``pix_data``, and ``pix_last`` is high on beat 3. The die
takes ``pix_last`` from the lane of ``u_tile0``, and an assertion checks
that all eight tiles agree.


Binning
=======

The top keeps a copy of each tile's oy for binning, and reset sets every
copy to 0. An ORIGIN write changes the copy of each tile in its mask at the
edge at which the write enters the binning stage, and the packets behind it
are binned with the new origin.

.. list-table::
   :header-rows: 1

   * - Packet
     - Goes to
   * - idle
     - no tile (dropped at the die input)
   * - figure with close flag 0
     - tile t when height > 0 and the rows [y0, y0 + height) meet the rows
       [oy_t, oy_t + ``SUBROWS``), both ends computed in 17 bits, and no tile
       otherwise (the figure is dropped)
   * - figure with close flag 1
     - all tiles
   * - MODE write
     - all tiles, whatever the mask
   * - any other configuration write, unused addresses included
     - the tiles in its mask, and no tile if the mask is zero (the write is
       dropped)
   * - bare close
     - all tiles


Broadcast
=========

Every tile receives all 128 bits of each packet. The binning result travels
only as a valid register for each tile, which falls when that tile takes the
packet. Because each tile takes a packet as soon as it can, the tiles may
drift a few cycles apart, for example after a DOSE write that waits in some
tiles only. The gather holds four groups for each tile, which absorbs the
drift.

A packet that carries a close goes to all tiles. A tile outside the figure's
stripe clips the figure to nothing, so it closes its window and draws
nothing. A close that reached only the tiles under its figure would leave the
other tiles one window behind, and the gather would pair windows from
different places (Homburg-RAST design review, row R3).


Close admission
===============

A close is admitted at the edge at which it leaves the intake's port
register for the span generator. The intake admits a close only when both of
these hold:

- at least ``CLOSE_SPACING`` (4) edges have passed since it admitted the
  previous close,
- four entries (one window) of the tile's pixel queue are free, and the
  close reserves them.

A close that cannot be admitted waits at the intake, and the packets behind
it wait with it. A figure that carries a close waits whole, so none of it is
drawn before its close is admitted. Everything past the intake keeps moving.

The pixel queue is the output register and ``QUEUE_GROUPS`` - 1 stored
entries. The intake counts its free entries as credits. An entry's credit
returns at the edge at which the top takes its group at the tile's pixel
port, and a close can count it from the next edge on.

Because the queue space of a window is reserved when its close is admitted,
the popcount reads a started window in four consecutive cycles whatever
``pix_ready`` does. The copy of the next window into the back buffer may
share the cycle in which the last group is read. A rule that waited for the
back buffer instead would let a close overwrite a window still being read
(Homburg-RAST design review, row R1).

The queue depth covers the credit round trip (about 12 groups) at one window
every four cycles, with one more window reserved on top. With ``pix_ready``
held high, a tile sustains one packet a cycle and one close every four cycles.


Dose-write ordering
===================

The intake counts the admitted closes whose last group has not yet passed
the dose stage. The count drops at the edge at which a window's last group is
written after its dose lookup, nine edges after its close is admitted. A
write to a DOSE address waits at the intake until that count is zero, and the
packets behind it wait with it. The write updates the table at the edge at
which it leaves the port register. Each window is therefore reduced with the
table in effect when its close was admitted (Homburg-RAST design review, row
R2). MODE and ORIGIN writes do not wait.


Reset
=====

Reset is synchronous and active low. A flop that resets does so at an edge
at which its reset is sampled low. Reset returns the configuration to its
reset values, and the packets and windows still inside the level when its
reset acts are lost.

The edges below are counted at the level's ``rst_n`` pin. E0 is the first
edge that samples the pin low, and k is the number of edges that sample it
low. A pulse of one cycle has k = 1. Each run of low samples is a reset with
its own E0 and k, and each table below describes one reset.

Tile reset
----------

Neither tile link takes a transfer at an edge at which the tile's ``rst_n``
is low. Inside the die, the top's registers on the other side of each tile
link reset at the same edges as the tile.

.. list-table::
   :header-rows: 1

   * - Edge
     - At the tile's ports
   * - E0
     - No transfer on either link. ``fig_ready`` and ``pix_valid`` are low
       after this edge.
   * - E0 + 1 to E0 + k - 1
     - Reset goes on, with no transfer.
   * - E0 + k
     - No transfer, because ``fig_ready`` is still low. ``fig_ready`` is high
       after this edge.
   * - E0 + k + 1
     - A packet offered on the figure link transfers.

At each reset edge the front buffer, the mask register, every valid bit,
counter and credit, the configuration, the window position and the tile's
``pix_data`` take their reset values, which empties the pixel queue. The back
buffer, the span and popcount data, the queue store, the data in the port
register and its skid entry, and the per-row copies of the combine operation
do not reset, because none of them is read after reset before it is written.
``pix_valid`` stays low until the first window after reset reaches the pixel
port. Where the tables of two resets overlap, neither link transfers at an
edge that either table gives as E0 to E0 + k.

Die reset
---------

The die has one clock domain and one reset, and you cannot reset a tile
alone inside the die. ``rst_n`` cannot reach the ports and all eight tiles
in one cycle. The pin therefore passes through three registers, one at the
west edge, one at the middle of the die and a last one. The last register
drives every unit of the top, and each tile has a separate copy of it, placed
in the spine at the mouth of the tile's notch, which drives the tile's
``rst_n`` port. One register cannot reach the east tiles in a cycle at SS,
because the tile needs about 347 ps behind its ``rst_n`` pin. All copies
load the same middle register at every edge, so this internal reset is low
in every unit and tile at the same edges.

The figure link keeps the pin in its transfer rule, and the die input
register captures nothing at an edge at which the pin is low. The pixel link
has no reset term, because the east edge cannot see the pin in time. A beat
transfers at every edge at which ``pix_valid`` and ``pix_ready`` are high.
``pix_valid`` is forced low one edge before the internal reset, to avoid a
beat leaving while the logic behind the port is in reset.

.. list-table::
   :header-rows: 1

   * - Edge
     - At the die's ports
   * - E0
     - The figure link takes nothing. ``fig_ready`` is low after this edge. A
       beat offered with ``pix_ready`` high transfers.
   * - E0 + 1
     - A beat offered with ``pix_ready`` high transfers.
   * - E0 + 2
     - A beat offered with ``pix_ready`` high transfers. ``pix_valid`` is low
       after this edge.
   * - E0 + 3 to E0 + k + 2
     - The internal reset clears every queue and both ports. ``fig_ready`` is
       high after the last of these edges.
   * - E0 + k + 3
     - The units leave reset, and a packet offered on the figure link
       transfers.

In a reset of a die that has already been reset in functional operation,
with no scan shift or capture since, each beat that transfers from E0 on
belongs to a window closed before the reset and is correct. A window whose
last beat has not transferred when ``pix_valid`` falls is lost, and you must
discard the beats of it that you have already taken. ``pix_data`` and
``pix_last`` do not reset. ``pix_valid`` stays low until the first window
after reset reaches the die's output register. A pulse of one cycle in
mid-traffic therefore clears every queue and both ports together
(Homburg-RAST design review, row R9).

After power-up, scan shift or capture, ``pix_valid``, ``pix_last`` and
``pix_data`` are undefined until ``pix_valid`` falls after E0 + 2 of the
first reset. Until then the pixel path runs on whatever state power-up,
scan shift or capture left in it, because the reset first acts on the
output register at E0 + 2. Hold ``pix_ready`` low through E0 + 2 of that
reset, or discard what transfers. Up to three beats that belong to no window
can transfer there, and any of them can carry ``pix_last``.

Where the tables of two resets overlap, the figure link takes nothing at an
edge that either table gives as E0 to E0 + k + 2, and ``pix_valid`` is low
at an edge that either table gives as E0 + 3 to E0 + k + 3.


Latency and throughput
======================

The close latency is the edge at which the last beat of a window transfers
at the die's pixel port less the edge at which its close transferred at the
figure port. It is given for a close without contention: ``pix_ready`` is
high from the close to the window's last beat, no beat of an earlier window
is waiting, the close comes at least four cycles after the previous close,
and no packet ahead of it is held up by a figure-link stall or a waiting
DOSE write. Each part in the table below is counted the same way between two
ports. The top's figure path runs from the die's figure port to the tile's,
the tile from its figure port to its pixel port, and the top's pixel path
from the tile's pixel port to the die's.

.. list-table::
   :header-rows: 1

   * - Part
     - Stage
     - Cycles
   * - top figure path, 4 cycles
     - die input register and decode
     - 1
   * -
     - binning
     - 1
   * -
     - spine broadcast to the tile port
     - 2
   * - tile, 11 cycles
     - intake
     - 1
   * -
     - span generator
     - 2
   * -
     - mask builder
     - 1
   * -
     - window combine and copy
     - 1
   * -
     - popcount and dose, first group
     - 3
   * -
     - three more groups
     - 3
   * - top pixel path, 3 cycles
     - spine gather and die output register
     - 3

The testbench's workload run reports the worst close latency as
``close_latency_cycles``. It reports the sustained rate as
``gray_pixels_per_cycle``, which is the number of beats times 32 divided by
the number of edges from the first beat to the last, both included, over the
whole run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification's limit
     - Measured in the workload run (sign-off of tile run 08 and die run 14)
   * - close latency
     - 20 cycles at most
     - 18 cycles
   * - gray pixels per cycle
     - 32
     - 32.00

The measured latency is the sum of the stages, which leaves a margin of two
cycles under the limit. The stages and the 18 cycles are the same for every
``WINDOW_ROWS``. A stage added for timing closure comes out of this margin,
and the table of stages is kept current.


Clocks and modes
================

Both levels have two timing modes. In ``func`` both test pins are held low by
case analysis. In ``shift`` only ``test_mode`` is held high, and ``scan_en`` is
timed as a live input, so that its change between shift and capture is checked
at the shift clock on every scan flop's SE pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 0.909 ns (1.1 GHz)
     - 0
     - 0
   * - ``shift``
     - 10 ns (100 MHz)
     - live
     - 1

Setup is timed at SS (0.63 V, 100 C), and hold at SS and at FF. The setup
uncertainty is 27 ps and the hold uncertainty 8 ps, in both modes. There are
no asynchronous domains.

Clock gates are instances of the ``clock_gate`` wrapper, which holds an
``ICGx1_ASAP7_75t_L``. Its test enable is ``scan_en`` OR ``test_mode``,
which keeps gated registers clocked in shift and in capture. Because every
clock gate passes every edge in capture, a window keeps only its first group
unless it is copied again, and the binner's copies of the stripe origins
load bits 31 to 16 of each packet that enters binning.

You must leave capture through a reset. Keep ``scan_en`` low, and bring
``test_mode`` low during that reset, so that the first edge at which the
units run again and every later edge sample it low. That edge is E0 + k + 3
at the die and E0 + k at the tile (see `Reset`_). At the die, such an edge
that samples ``test_mode`` high loads the binner's copies of the stripe
origins from whatever packet data stands at its input, and figures are then
binned against the wrong stripes. What the pixel link does until the reset
has acted is given in `Die reset`_.

The top's tree starts at the west ``clk`` pin, runs a trunk east along the
spine and feeds the eight tile ``clk`` pins and the top's registers. The
tile's tree starts at its ``clk`` pin. The top's tree reads the tile's
clock insertion delay from the tile's slow view and balances its registers on
tile-port paths against it at SS. Flat timing across both netlists, with the
eight tile instances extracted, at the slow and fast corners, is the check of
this balance (Homburg-RAST design review, row R10).

Each column's two tile ``clk`` pins are driven from the trunk beside the
column's tap, ahead of the tap's own tree, so that the top's registers need
less added delay to meet the tile's registers. The registers of the broadcast
entry are clocked about 50 ps ahead of the other registers at SS. They drive
the figure pins of all eight tiles across the spine, while their own inputs
come from the relay beside them.


Port budgets
============

Port budgets count from the clock arrival at a reference register, not from
the ``clk`` pin. At each corner the reference is the register of the level
whose arrival, midway between early and late, lies nearest the mean arrival
over all of the level's registers at that corner, so it can be a different
register at each corner. Clock gates are not counted, and at the die neither
are the registers inside the tiles. Clock insertion delay is therefore not
taken from a port budget. The port registers themselves can arrive earlier
or later than the reference, within the sign-off limit for registers on port
paths.

Die ports
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Mode
     - External delay
   * - ``fig_valid``, ``fig_data``
     - in
     - ``func``
     - 500 ps
   * - ``fig_ready``
     - out
     - ``func``
     - 500 ps
   * - ``pix_ready``
     - in
     - ``func``
     - 455 ps
   * - ``pix_valid``, ``pix_last``, ``pix_data``
     - out
     - ``func``
     - 455 ps
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - ``func``
     - 500 ps
   * - ``scan_out``
     - out
     - ``func``
     - 500 ps
   * - all but ``clk``
     - in and out
     - ``shift``
     - 3 ns

These are the largest external delays. The least external delay is 0 ps at
each port, which sets the hold checks. Each input is driven by a
``BUFx4_ASAP7_75t_R``, and each output drives 10 fF.

Tile ports
----------

Each tile port lies on a path from a register of one level to a register of
the other. The tile's part and the top's part of such a path add up to one
period less the setup uncertainty, 882 ps in ``func`` and 9.973 ns in
``shift``. Each part counts from the reference register of its own level.
The rule therefore holds only while the top's registers on these paths are
balanced against the tile's clock insertion delay (see `Clocks and modes`_).

The tile's constraints give each side 30% of the period, 273 ps, on every
port group. The tile's timing alone gives the slack behind each group at that
split, and flat timing of the die gives the worst slack through each group
with both levels' real paths. The table derives the split from both (tile
run 07, die run 12).

.. list-table::
   :header-rows: 1

   * - Port group
     - Tile slack at 30%
     - Worst flat slack, tile
     - Split
   * - ``rst_n``
     - 4.2 ps
     - +43.6 ps, ``u_tile3``
     - 30%, because the tile needs the rest to reset every unit. The top
       meets it with a separate reset register at each tile's notch.
   * - ``fig_valid``
     - 273.6 ps
     - +18.4 ps, ``u_tile3``
     - 30% in the tile's constraints. The top uses most of the tile's slack
       on the east column.
   * - ``fig_data``
     - 397.3 ps
     - -1.5 ps, ``u_tile7``
     - 30% in the tile's constraints. The broadcast register in the west
       quarter drives all eight tiles, so the top's side to the east column
       takes about 660 ps. No split can cover that together with
       ``fig_valid``. The broadcast entry is therefore clocked about 50 ps
       early (see `Clocks and modes`_).
   * - ``pix_ready``
     - 136.3 ps
     - +84.8 ps, ``u_tile4``
     - 30%
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - 438.7 ps (``scan_in``)
     - +356.5 ps, ``u_tile1/scan_in``
     - 30%
   * - outputs (``fig_ready``, ``pix_*``, ``scan_out``)
     - 377.5 to 482.4 ps
     - +133.2 ps, ``u_tile7/fig_ready``
     - 30%

With the broadcast entry clocked early, flat timing of die run 14 meets
setup at SS with +22.9 ps or more between registers (worst into
``u_tile4``), and with +90.7 ps or more through the tiles' outputs
(``u_tile7/fig_ready``).

The tile's data inputs are driven by a ``BUFx4`` through 9 fF of notch wire
in its constraints (a 32 ps edge at SS), and its views limit the edge at
each data input to 40 ps.


Scan
====

Every register except the clock gates is a scan flop. Chains are stitched by
location in the flow. In the RTL, the tile's ``scan_out`` is tied low and its
``scan_in`` is not read.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Balance
   * - tile
     - 4
     - within one flop of each other
   * - die
     - 16
     - within 1% of each other

Die chain c (0 to 15) belongs to tile t = c / 2, rounded down. It runs from
``scan_in[c]`` through a segment of top flops, then through the scan input
register ``scan_in_q[c]``, then through chain 2(c mod 2) and chain
2(c mod 2) + 1 of ``u_tile<t>``, then through four top flops beside the east
edge, to ``scan_out[c]``. The RTL registers each die chain's input twice, in
``scan_in_sample`` near the west pin and in ``scan_in_q`` near the tile, and
feeds the tile's first chain from ``scan_in_q``. The tile's scan inputs
therefore have the same driver in the RTL and in the stitched netlist, and the
flow only makes ``scan_in_q[c]`` the last flop of the top's segment. The
segment starts with four flops beside the west edge and the tail ends with
four beside the east edge. Every scan pin therefore has a register next to it
and needs no timing exception in ``func``. Shift runs at 100 MHz with
``scan_en`` and ``test_mode`` high. Capture uses ``scan_en`` low and
``test_mode`` high.


Floorplan
=========

Tile floorplan
--------------

The tile is an L, a 3:2 rectangle less a notch of one fifth of its area at
its west corner on the spine side. The notch is 0.4 of the width by 0.5 of
the height. Utilization is counted over the L, not over the bounding box.
The tile routes on M1 to M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - vertical inner edge of the notch
     - ``fig_valid``, ``fig_ready``, ``fig_data``
     - M4
   * - horizontal inner edge of the notch
     - ``pix_valid``, ``pix_ready``, ``pix_last``, ``pix_data``, ``clk``,
       ``rst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M5

M4 and M5 are the tile's only pin layers, because no origin puts mirrored M4
and M6 pins on track together. The pins lie on the notch edges, inside the
tile's bounding box, and are placed by script. The tile's power pins are its
M6 straps. The tile's abstract has no obstruction in the notch on any layer.
Around each pin the obstruction leaves four spacings (96 nm) open towards the
notch. The router takes an obstruction as wide metal, which wants 72 nm to a
wire on M4 and M5. A narrower opening leaves a pin with no access point.

The window array fills the east arm and the centre. The intake, span
generator and mask builder sit along the figure edge. The popcount trees lie
along the pixel edge, each one beside the four pixels it reads.

Die floorplan
-------------

The tiles stand in two rows of four. The bottom row is placed R0 and the top
row MX, with the notches of both rows facing the spine between them. The die
floorplan script reads the tile's size and notch from its abstract and
derives the rest. The numbers below follow the tile outline of tile run 03
(121.488 x 81.0 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Rule
   * - tile pitch
     - 123.84 um
     - the first multiple of 0.96 um (the common repeat of the M4 to M9
       tracks) at or above the tile width plus 2 um
   * - channel between tiles
     - 2.352 um
     - at most 10 um
   * - tile origins, x
     - 9.936 + 123.84k um (k = 0 to 3)
     - multiples of 48 nm
   * - bottom row, y
     - 5.376 um (R0)
     - a multiple of 192 nm, raised until the pin row lies whole in one
       global-routing cell that reaches into the notch
   * - top row, y
     - 106.752 um (MX)
     - chosen so that the mirrored M4 pins land on the top's M4 tracks
   * - spine
     - 20.376 um high, centred on y = 96.564 um
     - at least 20 um
   * - die
     - 512.88 x 193.128 um
     - symmetric about the spine centre

.. list-table::
   :header-rows: 1

   * - Die edge
     - Ports
   * - west, at the spine
     - ``fig_valid``, ``fig_ready``, ``fig_data``, ``clk``, ``rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``
   * - east, at the spine
     - ``pix_valid``, ``pix_ready``, ``pix_last``, ``pix_data``,
       ``scan_out``

The top routes on M1 to M7. Its cells stay in the spine and in the die
margins, out of the notches, because signoff's macro check and the placer
both treat a tile as its bounding box. The notches carry the top's wires to
the tile ports and the top's power straps. The spine carries the broadcast
bus (about 140 bits) and the gather bus (eight links of 18 bits) east on M4
and M6.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a
later logic fix can be made by reconnecting spares with new wires and vias
only. A group is a cluster of LVT cells, created at the floorplan at a
planned site and fixed there.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
     - Area each (um2)
   * - tie high, tie low
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 0.044
   * - inverter
     - ``INVx1``
     - 2
     - 0.044
   * - buffer
     - ``BUFx2``
     - 1
     - 0.073
   * - 2-input NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 0.087
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.146
   * - XOR2, XNOR2
     - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - 0.160
   * - scan flop
     - ``SDFHx1``
     - 2
     - 0.365

A full group holds 15 cells and 1.94 um2. The XOR2 and XNOR2 are the x2
cells, which are smaller than the kit's x1 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Spare flops
   * - tile
     - 20
     - 300
     - 38.8
     - 40
   * - top
     - 12
     - 180
     - 23.3
     - 24

The tile's budget is 40 um2, 0.5 points of utilization over the L. Its
groups stand at these sites (south-west corner in the tile's R0 frame, in
um), each reaching about 4 um east over two rows:

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Sites
   * - window and mask centre, east of the notch
     - 12
     - x = 58, 73, 88 at y = 14, 32, 50, 68
   * - lower arm, under the notch
     - 4
     - x = 12, 32 at y = 10, 28
   * - east arm
     - 4
     - x = 108 at y = 12, 32, 52, 72

The centre gets one group to about 260 um2 and the arms one to 400 or
500 um2. No group lies in the notch. In the top, one group stands in the
spine beside each tile's reset register, two rows further into the spine and
2 um east of the tile's ``rst_n`` pin, and two stand at each end of the
spine, beside the die's input registers in the west and its output registers
in the east. The top's groups take about 1.5% of its instances.

Every spare input is tied to its group's tie cells, the inputs of the NAND2
and AOI22 to the high tie and all others to the low tie, so that every spare
output rests at a constant. Every output is left open. The spare flops hold
``D`` low, run on ``clk`` ahead of any clock gate, and sit in the scan
chains, whose balance rules are unchanged. The flow keeps the spares from
repair, resizing, buffering, Vt swaps and buffer removal.


Power
=====

Bumps
-----

VDD and VSS bumps alternate in a checkerboard at a pitch of 50 um over the
whole die, tiles included, and they are the only feed points. The middle row
of bumps lies on the spine's centre (y = 96.564 um), with rows 50 um above and
below it, and ten columns 50 um apart are centred on the die. VDD lies where
the column and row indices add to an even number, which gives 15 VDD and
15 VSS bumps. Because the tile pitch is not two bump pitches, the bumps fall
differently over each tile. Each bump is given to the drop analysis as feed
points on its M9 straps under a pad 16 um wide, and ``scripts/die_bumps.py``
writes them from the die floorplan into the die's sign-off configuration.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Owner
     - Use
   * - M1, M2
     - both
     - cell rails
   * - M5 (vertical), M6 (horizontal)
     - tile
     - straps, and the M6 straps are the tile's power pins
   * - M5, M6
     - top
     - straps in the spine and the margins
   * - M7 (vertical)
     - top
     - straps over the tiles onto the tile's M6 pins, signal routing in the
       spine
   * - M8 (horizontal), M9 (vertical)
     - top
     - wide power-only straps, with the bumps landing on M9

The tile grid stops at the notch. Over the tiles M7 carries power only. The
top's M7 to M9 pitches divide the tile pitch in x and are symmetric about the
spine's centre, which makes the grid over each tile instance the same. The
tile's strap pitch is set from its share of the drop and then checked against
global-route overflow, because the straps take M5 and M6 tracks that the mask
bus needs.

Static drop
-----------

The specification's limit is a static drop of 3% of the supply on each rail
at 1.25 times the peak workload's power. Because the drops of the two levels
add and signoff measures each level at 1.0 times, the limit is shared out at
1.0 times.

.. list-table::
   :header-rows: 1

   * - Part
     - Share at 1.0 times
     - Measured from
   * - tile
     - 0.8%
     - the tile's M6 pins
   * - top
     - 1.6%
     - the bumps to the tile pins
   * - whole die at 1.25 times
     - (0.8% + 1.6%) x 1.25 = 3.0%
     - the bumps, in one flat analysis

The whole die at 1.25 times is checked outside signoff by a project script,
in one flat analysis with the bumps as the only sources.

Peak workload
-------------

The testbench's workload run drives a peak workload with these properties:

- MODE is 1 (XOR) in every tile, and ``pix_ready`` is held high.
- A figure transfers at the die input each cycle. It crosses the stripes of
  all eight tiles, so that each tile draws one figure a cycle.
- Every fourth figure carries the close flag, and the run closes 200
  windows.
- Each figure covers most of the window and leaves out a wedge that changes
  from figure to figure. Even and odd windows use different figures, which
  makes each closed window differ from the one before it.

Most window bits and a part of the mask-bus bits therefore toggle in each
cycle. The toggle rates themselves are not measured; the streams are compared
by the tile power that their activity gives (below).

Four XORs of one full mask would leave an empty window at each close. The mask
bus, the back buffer and the popcount trees would then not switch, and the
grid sized from that power would be too weak (Homburg-RAST design review, row
R8). Because front-buffer toggles and mask-bus toggles cannot both be at their
highest in one stream, other legal XOR streams of this kind are measured as
well. Because the testbench has no room for another run, the other streams
run outside it (``make check-peak-streams``), on the finished tile's netlist
with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stream
     - Tile power, typical corner (tile run 06)
   * - ``workload`` (the testbench's run)
     - 21.37 mW
   * - ``peak_halves``
     - 22.92 mW
   * - ``peak_stripes``
     - 21.72 mW
   * - ``peak_checker``
     - 21.62 mW
   * - ``peak_windows``
     - 23.16 mW

``peak_windows`` is the peak workload for the grid (tile run 06). Its odd
windows are the inverse of its even ones, and the whole back buffer therefore
switches at each close. The flat drop analysis takes each tile at its power,
with the spread over the cells that signoff's power run on the ``workload``
run gives.


Vt policy
=========

LVT is the main flavour. SLVT is used only where a path needs it, for at most
35% of the instances of each level.


Sizes and margins
=================

Throughput
----------

A tile retires a window of 16 pixels every four cycles, which is 4 pixels a
cycle. Eight tiles give 32 pixels, or 128 bits, a cycle, and at 1.1 GHz that
is 35.2 Gpixel/s. The front buffer, back buffer and mask register each hold
16 x 64 = 1,024 bits.

Cell counts
-----------

The first synthesis of the tile, with ABC mapping for delay, gives these
counts before scan insertion and the clock tree:

.. list-table::
   :header-rows: 1

   * - ``WINDOW_ROWS``
     - Tile cells
   * - 1
     - 15,206
   * - 2
     - 26,092
   * - 3
     - 36,974

Two rows are nearest to the planned 26,000 instances and are kept. These
counts come from the first synthesis. The top's logic outside the tiles
synthesizes to 6,093 cells (1,922 flops and 45 clock gates among them) at
the frozen RTL with its later reset and scan input registers (die run 14),
against the estimate of 16,000, and nothing is added to reach the estimate.
The placed counts are given in the integration notes (Homburg-RAST
integration notes, section Cell counts and Vt mix).

Tile outline
------------

The outline follows from the routed cell area A, with taps, scan flops, the
clock tree and repair buffers included and fill left out, at 52% utilization
over the L. With height H, width 1.5H and the notch at 0.4 x 0.5 of the
rectangle, the L covers 0.8 x 1.5H² = 1.2H². Then A = 0.52 x 1.2H², and
H = sqrt(A / 0.624), rounded up to an even number of 0.27 um rows that is
also 0.024 um over a multiple of 0.048 um. The notch edge then falls on a
row boundary, and the mirrored M4 pins land on the die's tracks.

The first outline is 97.2 x 64.8 um (240 rows) with a notch of
38.88 x 32.4 um. Its L of 5,038.8 um² holds 2,620 um² of cells, which is
only 0.10 um² an instance at 26,000 instances against 0.36 um² for one scan
flop. At about 0.08 um² for each instance that is not a scan flop, the cells
take about 3,150 um², and the tile becomes about 107 um wide, past the pitch
(Homburg-RAST design review, row R4). The outline sized from the routed
cells of tile run 03 is given in `Die floorplan`_.

Pitch and die
-------------

Because the tile outline grew past two bump pitches (100 um), the tile pitch
(see `Die floorplan`_) no longer matches the bump pitch, and the bumps fall
differently over each tile. The flat drop analysis therefore has to report
the worst aligned tile (Homburg-RAST design review, row R4).

Port timing
-----------

A register-to-register path in ``func`` has 909 ps less 27 ps of setup
uncertainty, which is the 882 ps of `Port budgets`_. At the die, an input
path therefore has 882 - 500 = 382 ps from the pin to its register, and an
output path has 882 - 455 = 427 ps from its register to the pin.

Power density
-------------

The first estimate is 20 to 30 mW a tile. Over the first L of 5,038.8 um²,
30 mW is 6.0 W/mm² at 1.0 times and 7.4 W/mm² at 1.25 times. The kit's
reference grid reaches a top-level drop of 1.3% at 1.6 W/mm², with feed
points over the bump footprints. Scaled to 4 to 6 W/mm², that is 3 to 5%.
The top's M7 to M9 must therefore conduct two to three times better than the
reference to stay within the top's 1.6%. The straps are sized from 30 mW a
tile until the first measured power replaces it.
