======================
Homburg-RAST interface
======================

Homburg-RAST has two levels with the same two links. The tile
(``rast_tile``) takes packets from the top on its figure link and returns
gray pixels on its pixel link. The die (``rast_top``) holds eight tiles,
``u_tile0`` to ``u_tile7``, and offers the same links to the outside, with a
pixel port eight times as wide. The arithmetic behind the ports, the packet
formats and the reset sequence are given in the specification
(Homburg-RAST specification). Widths below are for ``WINDOW_ROWS`` = 2.


Ports
=====

Every port except ``clk`` is sampled or driven at the rising edge of
``clk``.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``fig_valid``
     - in
     - 1
     - a packet is offered
   * - ``fig_ready``
     - out
     - 1
     - the tile can take a packet (from a register)
   * - ``fig_data``
     - in
     - 128
     - packet
   * - ``pix_valid``
     - out
     - 1
     - a group of four pixels is offered (from a register)
   * - ``pix_ready``
     - in
     - 1
     - the top can take a group
   * - ``pix_last``
     - out
     - 1
     - high on the fourth group of a window
   * - ``pix_data``
     - out
     - 16 (8 x ``WINDOW_ROWS``)
     - four gray pixels of 4 bits
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs, not read in the RTL
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied low in the RTL
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode, which keeps gated registers clocked

Die ports
---------

The die has the same ports, with these widths:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``pix_data``
     - out
     - 128 (64 x ``WINDOW_ROWS``)
     - one group of four gray pixels from each tile
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

In the RTL the die's ``scan_out`` is low, because each die chain ends at a
tile's ``scan_out``, which stays tied low until the flow stitches the
chains.

The die's ``pix_data``, ``pix_valid`` and ``pix_last`` leave from its output
register. ``scan_en`` and ``test_mode`` must be low in functional operation.
The pin sides, layers and timing budgets are in the specification, sections
Floorplan and Port budgets.


Transfer rules
==============

A transfer happens at a rising edge of ``clk`` at which valid and ready are
both high. On both tile links and on the die's figure link, the level's
``rst_n`` pin must be high as well, and nothing transfers there at an edge
at which ``rst_n`` is low. The die's pixel link has no reset term, and it can
still deliver beats in the first edges of a reset (specification, section
Reset).

After power-up, scan shift or capture, the die's ``pix_valid``, ``pix_last``
and ``pix_data`` are undefined until ``pix_valid`` falls after E0 + 2 of the
first reset. Hold ``pix_ready`` low through E0 + 2 of that reset, or discard
what transfers.

Once the sender raises valid, it keeps valid high and the data stable until
the transfer. You must hold ``fig_valid`` and ``fig_data`` this way on the
figure link. The die and the tile hold ``pix_valid``, ``pix_last`` and
``pix_data`` this way on the pixel link, with one exception. Reset withdraws
``pix_valid``, and the window it belonged to is lost. From E0 to E0 + k + 2
of a reset at the die, and from E0 to E0 + k at the tile, you may withdraw
or change the offer on the figure link, because nothing transfers there.

Ready may rise and fall at any edge, with or without valid. An idle packet
(kind 00) is a transfer like any other and has no effect.


Registers
=========

The registers are written by configuration packets and cannot be read back.
You verify them through the pixels they produce. A configuration write
changes a register when it passes the tile's intake, in packet order.

Tile registers
--------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Data bits
     - Reset
   * - 0x00
     - MODE
     - [1:0] combine mode (specification, section Combine modes)
     - 2
   * - 0x01
     - ORIGIN
     - [15:0] origin x, [31:16] origin y, both in whole subpixels
     - 0, 0
   * - 0x02 to 0x05
     - DOSE block b = address - 2
     - entry 16b + i of the dose table from data[4i + 3:4i], for i = 0 to 15
     - specification, section Dose table and gray pixels
   * - 0x06
     - DOSE block 4
     - entry 64 from data[3:0]
     - as above
   * - 0x07 to 0x3F
     - none
     - ignored (the write is accepted and has no effect)
     -

Data bits that the table does not name are ignored. The tile has no index.
It acts on each configuration write that reaches it and ignores the tile
mask.

An ORIGIN write does not keep its x value. It loads the window position, which
then moves at each close. The tile's state below is not addressable, but it
decides what the tile draws.

.. list-table::
   :header-rows: 1

   * - State
     - Width
     - Reset
     - Changed by
   * - oy, the stripe's first row
     - 16
     - 0
     - ORIGIN writes (origin y)
   * - wx, the window's first column
     - 16
     - 0
     - ORIGIN writes (origin x), and each close (specification, section
       Window stepping and the x range)
   * - front buffer
     - 16 x 64
     - all zero
     - each figure, and cleared at each close

Die registers
-------------

At the die you reach the tiles' registers through the tile mask, which is
routed as given in the specification, section Binning. A MODE write always
reaches all eight tiles, and all tiles therefore have the same combine mode.
The top keeps one register set.

.. list-table::
   :header-rows: 1

   * - State
     - Width
     - Reset
     - Changed by
   * - copy of oy for each tile
     - 8 x 16
     - 0
     - ORIGIN writes, for each tile in the mask, as they enter the binning
       stage

The copy is used only for binning and is not addressable. A configuration
write that reaches no tile (a write to an address other than MODE with a zero
mask) has no effect.

After reset all eight tiles have oy = 0 and draw the same stripe. Write
ORIGIN to each tile before the first figure.


Where requests meet
===================

The edge E0 and the count k of a reset are defined in the specification,
section Reset.

A close and a dose write
------------------------

Packet order decides which table a window uses. A DOSE write that follows a
close waits at the intake until every earlier window has had its last group
reduced, and the packets behind it wait with it. All earlier windows
therefore use the old table, and a window whose close follows the write uses
the new one. The write takes effect only after the last group of the last
earlier window has passed the dose stage. At the die, the waiting write holds
up the broadcast stage, and the die's ``fig_ready`` falls once the buffers
between the die input and the broadcast stage are full.

A configuration write inside a window
-------------------------------------

A MODE write takes effect for the next figure in packet order. Figures drawn
before it keep the operation they were drawn with, and the open window keeps
its contents.

An ORIGIN write sets oy and wx for the next figure in packet order. The open
window keeps what was drawn before the write. Later figures are clipped
against the new stripe and window, and the close retires the window with
both parts. wx then steps from the new origin x.

A DOSE write inside an open window waits only for windows closed before it.
The open window, which closes after the write, uses the new table.

A stripe-origin change
----------------------

An ORIGIN write changes the top's copy of oy at the binning stage and the
tile's oy and wx at its intake, both in packet order. Each figure is
therefore binned and clipped with the same origin, the old one for a figure
before the write and the new one for a figure after it. You may give several
tiles the same origin, and they then draw the same figures.

Back-pressure during a window
-----------------------------

While the die's ``pix_ready`` is low, no beat transfers, and the die keeps
offering the beat it holds. The link may stop between any two beats of a
window, and ``pix_last`` still marks the fourth. The tiles' pixel queues fill
while the link is stopped.

Reads of a started window do not stop, because its four queue entries were
reserved when its close was admitted. Only the intake stalls. When four
entries cannot be reserved, the next close waits at the intake with the
packets behind it, and ``fig_ready`` falls. Figures ahead of that close are
still drawn. Once the top takes groups again, entries are freed and the close
is admitted. No window is lost, reordered or reduced with the wrong table.

A queue entry freed at an edge and a close admitted at the same edge may
meet. The freed entry does not count for that close. It counts for a close
from the next edge on.

A figure with close and a bare close right after it
---------------------------------------------------

The figure closes window w when the intake admits it, at some edge t. The
bare close cannot be admitted before t + 4. It waits at the intake, and the
packets behind it wait with it. It then closes window w + 1, which is
empty, and all 16 pixels of w + 1 are dose[0]. Window w leaves with all of
its pixels, and wx steps twice. The same holds for a bare close after a bare
close.

A close-flagged figure outside a tile's stripe
----------------------------------------------

The tile closes its window and draws nothing, because the figure's mask
there is all zero. Its window stays in step with the windows of the other
tiles.

The copy into the back buffer and the last read
-----------------------------------------------

The copy of a window into the back buffer may fall in the cycle in which the
last group of the previous window is read. The read takes the previous
window, and the copy takes effect after it. A figure with its close flag is
drawn into the window that it closes, and the next figure goes into the
empty front buffer.

The gather
----------

The top joins a beat only when a group of each of the eight tiles has
arrived. A tile that is ahead waits for the others, and the beats keep the
order of the windows. The gather also absorbs the few cycles by which the
tiles can drift apart (specification, section Broadcast).

A packet at the edge where reset is first sampled
-------------------------------------------------

At E0 nothing transfers on the figure link, even if ``fig_valid`` and
``fig_ready`` are both high, because ``rst_n`` is low. If the sender keeps
the packet offered, it transfers at the first edge at which the level takes
packets again (specification, section Reset) and acts on the reset
configuration. The sender may also withdraw or change it during the reset
(see `Transfer rules`_).

At the tile, a group offered at E0 does not transfer either, and its window
is lost. At the die, a beat offered at E0 with ``pix_ready`` high transfers.
If the die has already been reset in functional operation, with no scan
shift or capture since, the beat belongs to a window closed before the reset
and is correct. After power-up, scan shift or capture it can belong to no
window, and so can the beats at E0 + 1 and E0 + 2 (see `Transfer rules`_).
A window that has not sent its last beat when the die's ``pix_valid`` falls
is lost, and you discard the beats of it that you have taken.

An access in the first cycle after reset
----------------------------------------

A packet offered at the first edge at which the level takes packets again
(specification, section Reset) transfers. It acts on the reset values (MODE 2,
origin 0 and the reset dose table). A close as the first packet closes an
empty window at wx = 0. ``pix_ready`` has no effect until the first window
after reset is offered.
