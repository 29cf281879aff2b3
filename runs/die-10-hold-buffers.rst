Die run 10: hold buffers and the clock's insertion delay
========================================================

The clock tree stage of die run 08 left 1,593 hold buffers and 379 delay
buffers in the top. Every hold buffer is a ``BUFx2`` named ``hold*``, because
the die's don't-use pattern ``*xp*`` covers every ``HB`` cell of the kit. Every
delay buffer is a ``BUFx4`` named ``clock_delay_*`` at a branch root. Routing
added 30 hold buffers and removed one. The ECO of die run 10 added 69, so the
finished database of die run 10 (after its ECO) holds 1,691::

   [INFO RSZ-0046] Found 898 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1593 hold buffers.

Each hold buffer was traced to the worst hold path through it at FF. The trace
used the flow constraints, which leave ``scan_en`` free as the repair saw it,
and the SPEF of die run 10. The launch and capture clock pins were then placed
on the tree. The delay buffers sit 6 to 10 deep at every register branch root,
with 104 on tap 0, 107 on tap 1, 85 on tap 2 and 83 on tap 3. The clock drivers
of tiles 2, 3, 6 and 7 have 1 or 2 more.

Where the hold buffers sit
--------------------------

Most of the hold buffers are not on scan hops. 927 of them (55%) are on input
ports. The port budgets count from the clock of one reference register near the
mean arrival (``u_figure_spine.relay_data[102]`` with both corners loaded).
OpenSTA credits no reconvergence between the clock path of that register and
the clock path of the capturing register. The 5% derates therefore apply to the
whole insertion on both sides. At FF the data changes at the reference's early
arrival and is captured at the late arrival of the die input register::

     0.6  352.9 ^ u_figure_spine.relay_data[102]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  352.9 v input external delay
     0.9  353.7 v fig_data[85] (in)
   ...
     1.5  412.5 ^ u_die_input.skid_data[85]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     8.0  420.5   clock uncertainty
     0.0  420.5   clock reconvergence pessimism

Of the 60 ps between these arrivals, 38 ps comes from the derates. The other
21.5 ps is a nominal offset at FF, because the branches are balanced at SS
only. Most of the 128 ``fig_data`` bits carry 6 buffers, shared by the die
input's skid register and ``packet_data`` (786 buffers on those two). Another 125 are
on the 16 ``scan_in`` ports in front of the lead flops.

A further 588 buffers are on functional flop-to-flop hops between clock
branches, nearly all of them gated. These are the skid stages of the figure
spine (``binned_data`` to the relay skid, ``relay_data`` to the broadcast skid
and the broadcast skid to ``tile_fig_data``) and the gather queues. Each stage
has its own clock gate, and its data path is only a clock-to-output delay of
about 30 ps at FF. Two gated branches of one tap share the tree only down to
the root of the tap's gate tree. Below it, each side has about 185 ps at FF
(the gate tree, 6 to 9 delay buffers of 14.5 ps, the gate and its own tree).

Scan paths hold 301 buffers. 125 of them are the ``scan_in`` port hops above,
132 are on links between branches and 44 are on links within a branch. The
die's chains join 1,882 top flops. 156 links cross between branches (124
between top registers and 32 between a top register and a tile), and 92 of
these carry a hold buffer. None of the 1,024 links within one leaf net has one.

.. list-table:: Hold buffers by launch and capture (worst hold path at FF)
   :header-rows: 1

   * - Launch to capture
     - Mode
     - Die run 08, clock tree
     - Die run 10, after the ECO
     - Endpoints (run 10)
   * - Input ports ``fig_data``, ``fig_valid``, ``rst_n``, ``pix_ready``
     - functional
     - 797
     - 796
     - 149
   * - Input ports ``scan_in`` to the lead flops
     - scan
     - 125
     - 125
     - 16
   * - Input port ``scan_en``
     - scan enable
     - 6
     - 6
     - 2
   * - Register to register, other branch of the same tap
     - functional
     - 470
     - 531
     - 429
   * - Register to register, other tap
     - functional
     - 55
     - 57
     - 16
   * - Scan link, other branch of the same tap
     - scan
     - 108
     - 111
     - 77
   * - Scan link, other tap
     - scan
     - 12
     - 21
     - 12
   * - Scan link, same branch
     - scan
     - 18
     - 44
     - 41
   * - Scan link, top register to tile
     - scan
     - 2
     - 0
     - 0
   * - Total
     -
     - 1,593
     - 1,691
     - 742

The buses with the most buffers are ``u_die_input.skid_data`` (705 on 128 D
pins and 125 on 16 SI pins), ``tile_fig_data`` (193 on 125),
``u_figure_spine.u_relay.skid_data`` (151 on 131),
``u_figure_spine.u_broadcast.skid_data`` (135 on 121), the gather queues'
``skid_data`` (87 on 46) and ``packet_data`` (81 on 17). The single endpoints
with the most buffers are the lead flops' SI pins, with 8 each. In die run 10
no buffered worst path ends at a tile pin.

.. list-table:: Clock arrivals of the buffered scan links at FF (derated, ps, mean)
   :header-rows: 1

   * - Link
     - Paths
     - Launch, early
     - Capture, late
     - Difference
     - Reconvergence credit
     - Derates after credit
   * - Other branch, same tap
     - 77
     - 356.7
     - 406.8
     - 50.1
     - 26.2
     - 18.1
   * - Other tap
     - 12
     - 348.0
     - 398.2
     - 50.3
     - 16.0
     - 25.3
   * - Same branch
     - 41
     - 353.1
     - 404.3
     - 51.2
     - 43.8
     - 3.5
   * - ``scan_in`` to a lead flop
     - 16
     - 352.9 (reference)
     - 412.9
     - 60.0
     - none
     - 38.2

What the insertion costs in OCV
-------------------------------

The top's registers arrive at 574 to 624 ps at SS (late, without derates). The
late derated arrival is about 630 ps. The table gives the derate pessimism that
stays after reconvergence removal, which is 5% of the non-common clock path on
each side.

.. list-table:: Derate pessimism after reconvergence removal, die run 10
   :header-rows: 1

   * - Path
     - Common point
     - Non-common at SS, launch and capture (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Top to top, same branch (``binned_data``)
     - gated tree root
     - 58 and 56
     - 5.7
     - 3.6
   * - Top to top, two gated branches of tap 0
     - gate tree root
     - 315 and 319
     - 31.7
     - 18.6
   * - Top to top, free to gated, tap 0
     - ``clock_tap_0``
     - 345 and 342
     - 34.2
     - 20.3
   * - Top to top, tap 1 to tap 2
     - ``clock_centre``
     - 449 and 460
     - 45.5
     - 28.2
   * - Top to tile (``tile_fig_valid[0]`` to ``u_tile0``)
     - ``clock_tap_0``
     - 363 and 140
     - 25.3
     - 15.2
   * - Tile to top (``u_tile0`` to gather lane 0)
     - ``clock_west_quarter``
     - 188 and 383
     - 28.4
     - 17.8
   * - Input port to the die input register
     - none credited
     - 602 and 594
     - 59.8
     - 38.2

The tile's own tree (173 to 200 ps at SS) is inside its view. At a capture it is
part of the check value, which is not derated. At a launch it is inside the
clock-to-output arc, which is derated as data (5% of 302 ps at SS). Flat timing
adds up to 10 ps more at SS on top-to-tile paths. Note that the early and late
arrivals still differ by about 3% without derates (255.2 against 247.2 ps at
``clock_tap_0``, SS). This spread was not traced.

The insertion is made of three parts. The trunk takes 240 to 255 ps at SS to the
taps through five ``BUFx16f``. The delay chains take 150 to 250 ps, and the leaf
trees with their gates take 100 to 200 ps. The target that the chains fill is
set by the tile. Die run 08 measured register branches of 387 to 503 ps before
any delay, but the tile pins arrived at 404 to 448 ps, plus 200 ps of tile
insertion. The following changes would shorten the insertion or its
non-common part. The figures are rough.

- Drive each ``clock_tiles_N`` from its tap. It now hangs two or three levels
  down the tap's gate tree (142 ps at SS from tap 0 to the pin of tile 0). The
  tile pins then arrive about 80 ps earlier, and the target drops by as much
  until the latest register branch (503 ps) sets it. About 3 delay buffers per
  branch go (about 150 in all), and every path between branches loses 8 ps of
  setup pessimism at SS and 4.6 ps of hold pessimism at FF.
- Put the delay that every register branch of a tap shares (6, 6, 7 and 9
  buffers on taps 0 to 3) once above the tap's split, and keep only the
  difference at each branch root. The tile drivers branch off above this chain.
  This removes about 300 of the 379 delay buffers. It moves 87 to 130 ps at FF
  into the common path, which cuts the derates between the branches of one tap
  from about 19 ps to 6 to 10 ps at FF.
- Move the trunk to M7. It is routed on M4 now (``clock_trunk_clk`` 127 um,
  ``clock_centre_clk`` 257 um, the quarters 119 and 139 um), and only
  ``clock_root_clk`` uses M6. The kit's M7 has about two thirds of the M4
  resistance, which saves about 25 to 30 ps at SS. The trunk cannot be
  shorter, because the 436 um from the west ``clk`` pin to tap 3 are already a
  straight path. Larger trunk buffers gain little, because each ``BUFx16f``
  stage is mostly cell delay at SS.
- Shorten the tile's tree. Every picosecond saved comes off the die's target,
  but the tile has its own sign-off.

A linear estimate (one ``BUFx2`` is 10 ps at FF, from the slacks of die run 10)
puts the saving of the shared chain at about 430 of the 642 hold buffers on
register paths within a tap. A target lowered by 80 ps saves about 190 buffers
on register paths and 70 on the ports. The two savings overlap, so they do not
add.

Scan stitching
--------------

``flow/rast_top/scan_stitch.tcl`` groups each strip by the net on the clock pin
at global placement. All free registers share ``clk`` there, but the tree later
gives each tap column a free branch of its own. The strips of chains 5, 7 and 13
straddle a column boundary, and their bands zigzag between the free branches of
two taps. The strips also cut through every gated group. Each of the eight
binner stripe gates (16 registers) is visited by four or five chains, and each
spine gate (128 to 136 registers) by five to eight.

Counted on each link, the 156 crossings carry 142 hold buffers. 64 crossings
need none, 56 need one and 36 need two or more (86 buffers). Three stitching
changes would remove most of them.

- Split the free group at the column boundaries that ``flow/rast_top/clock.tcl``
  uses (multiples of a quarter of the die width). This removes the zigzags
  between taps, whose 22 links carry 21 buffers.
- Give each gate's registers to as few chains as the balance allows. About 110
  crossings would then remain, which saves about 40 buffers at the present rate.
- Place a lock-up latch (``DLLx1``, clocked from the launching branch) where a
  chain must still cross and the link needs two or more buffers. Latches at the
  36 such crossings of today would replace 86 buffers.

None of these changes reaches the 125 buffers on the ``scan_in`` ports, which
come from the port reference above, or the 588 on functional hops between
branches, which only the tree can reduce.

Not checked
-----------

The savings above come from a linear model. No tree or chain was rebuilt. The
trace ran at FF alone with the die run 10 SPEF of the flow. With FF alone the
port reference is ``binned_data[24]``, which arrives within 0.1 ps of the
two-corner reference. The sign-off parasitics and the shift-mode constraints
were not used. The hold repair of die run 08 worked on placement parasitics.
Buffered endpoints now have a median slack of 16 ps at FF against the flow's
10 ps margin, so about 200 buffers are more than the final wires need. By the
same model the flow's hold margin of 10 ps accounts for roughly 640 buffers.
Route and ECO still needed 99 more with that margin in place.
