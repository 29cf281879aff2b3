==========================
Homburg-RAST design review
==========================

The specification was reviewed before any design work, with only the
requirements and the specification as input. Each row is a fault shown with a
failing case, and the specification carries each fix. Rows R8 to R10 come from
a second reading of the specification. Rows R12 to R14 come from a review of
the change to the die's reset distribution and scan inputs after RTL freeze.
That review worked through the latency table, a one-cycle reset pulse in
mid-traffic, an access in the first cycle after reset and the reset depth of
every unit, cycle by cycle. Rows R15 to R19 come from a review of the plan for
spare cells and metal-only changes of release 1.2, against the signed-off
flow, and rows R20 and R21 from the first two attempts at its run of record. The results of
the covering tests and runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Window w closes on a figure at edge t, and a bare close follows at
       t + 1. A rule that admits a close while the back buffer is idle lets
       it through. The empty front buffer then overwrites w after its first
       group is read, and 12 of its 16 pixels leave as dose[0]. A drop of
       ``pix_ready`` in mid-window does the same.
     - high
     - Only the intake stalls. It admits a close at least four cycles after
       the previous one and with one window of queue entries reserved, and
       reads of a started window do not stop.
     - Testbench runs with back-to-back one-figure windows, a bare close
       right after a close-flagged figure, and ``pix_ready`` dropped in
       mid-window. The workload run must still show 32 pixels a cycle.
   * - R2
     - A DOSE write right after a close takes effect while the back buffer
       is idle, and the closed window is reduced with the new table.
     - high
     - The intake counts admitted closes not yet through the dose stage, and
       a DOSE write waits until the count is zero.
     - Testbench runs with a DOSE write right after a close, and right after
       the last figure of a window under back-pressure.
   * - R3
     - Stripe origins at y = 0, 16 and so on to 112. Window w closes on a
       figure in rows 40 to 47, which reaches only ``u_tile2``. The other
       tiles keep w open, and from then on the die pairs windows from
       different places.
     - high
     - A packet that carries a close goes to all tiles, and a tile outside
       the figure's stripe clips the figure to nothing and only closes.
     - A testbench run in which each window closes on a figure inside one
       stripe, checked against the model in all eight tiles.
   * - R4
     - The first L of 5,039 um² holds 2,620 um² of cells at 52%. Scan flops,
       XOR cells and popcount adders take about 1,450 um², which leaves less
       than a NAND2xp33 for each of the other 21,000 instances. At 0.08 um²
       an instance the tile is about 107 um wide, past the pitch.
     - high
     - The outline is set again from the placed cell area at 52% over the L.
       If it passes the pitch, the pitch becomes the tile width plus at most
       10 um, and the flat drop analysis reports the worst-aligned tile.
     - The first synthesis and placement record in runs/, and the
       utilization check over the L in CI.
   * - R5
     - Tile origins at x = 10 + 100k um lie 16, 32, 0 and 16 nm off the
       48 nm M5 grid. A mirrored tile needs its origin at 24 nm modulo 48 for
       M4 and at 0 modulo 64 for M6, which no origin meets, and its figure
       pins sit off track.
     - medium
     - Tile pitch a multiple of 0.96 um, the common repeat of the M4 to M9
       tracks (117.12 um for the 115.008 um tile), origins on the 48 nm grid,
       the mirrored row's origin chosen so that its M4 pins land on the top's
       tracks, and tile pins on M4 and M5 only.
     - The floorplan check in CI (pin layers, and pins on track in both
       orientations), and a clean detailed route of the top.
   * - R6
     - 20 to 30 mW over the L is 4.0 to 6.0 W/mm², not 3.5 W/mm². Scaled from
       the kit's reference grid, the top's drop is 3.2 to 4.8% at 1.0 times,
       against its share of 1.6%.
     - medium
     - Straps sized from 30 mW a tile until power is measured, M7 over the
       tiles for power only, a top grid two to three times more conductive
       than the reference, and each bump fed over its pad footprint.
     - The first power and drop runs of signoff at each level, and the flat
       drop analysis at 1.25 times.
   * - R7
     - At ``WINDOW_ROWS`` = 3 the die's ``pix_data`` is 192 bits (48 pixels
       a cycle), while the drivers take a 128-bit stream.
     - medium
     - None at 2 rows, because the requirements let throughput scale with the
       window height. A move off 2 rows changes the external interface and
       the throughput goal, and it is reviewed again before it is made.
     - The trial-synthesis record, which states the chosen ``WINDOW_ROWS``
       and its cell counts.
   * - R8
     - The peak workload as first described XORs a full mask every cycle.
       Four such XORs leave an empty window at each close, and the mask bus,
       back buffer and popcount trees stay idle. Power measured from it
       undersizes the grid.
     - medium
     - The peak workload alternates figure shapes and window contents, so
       that all of these switch. Several legal XOR streams are measured, and
       the highest tile power sizes the straps.
     - The testbench's workload run, and tile run 06, which measured four
       further streams on the finished netlist. The highest
       (``peak_windows``) draws 23.16 mW a tile, 8.4% above the workload
       run.
   * - R9
     - ``rst_n`` cannot reach the ports and all tiles in one cycle. A reset
       pulse of one cycle in mid-traffic resets some units a cycle apart from
       others, and queues keep groups of old windows.
     - high
     - ``rst_n`` is registered at the west edge and carried with equal depth
       (three registers) to every unit, the eight tile ``rst_n`` ports
       included. ``fig_ready`` falls from the pin's first low sample, and
       ``pix_valid`` is forced low one edge before the internal reset. In a
       reset of a die already reset in functional operation, with no scan
       shift or capture since, beats that transfer at the first low sample
       and in the two edges after it belong to windows closed before the
       reset. After power-up, scan shift or capture the output register's
       state is undefined until ``pix_valid`` falls after E0 + 2 of the
       first reset, and the receiver holds ``pix_ready`` low until then or
       discards what transfers.
     - The testbench's reset run, with a one-cycle pulse in mid-traffic and
       an access in the first cycle after reset. No test judges the beats of
       the first reset after power-up, scan shift or capture. The testbench
       judges none of them, and the four-state check lets ``pix_valid`` be
       unknown until E0 + 2.
   * - R10
     - Clock insertion delay has no budget, and it seemed to use up the
       output and input port budgets of 455 and 500 ps.
     - medium
     - Port budgets count from the clock arrival at a reference register,
       the level's register nearest the mean arrival over all of its
       registers, and insertion delay is not taken from them. What remains is the
       balance of the top's port registers against the tile's insertion
       delay, which is 211 ps at SS in the signed-off tile (tile run 04). The
       die's tree balances to it, and flat timing across both levels checks
       the balance.
     - In die run 09, flat timing of the routed die holds the tile's
       registers within 6 ps of the top's at SS (mean late arrival 625.6
       against 631.6 ps). The 60 ps of run 06 came from parasitics that the
       flat script had lost. Die run 12 holds them within 6 ps again (639.1
       against 633.2 ps), and flat setup misses by 1.5 ps on one path into
       ``u_tile7``. Die run 14 meets flat timing in both modes (setup
       +3.3 ps at SS, hold +6.3 ps at FF in ``func``).
   * - R11
     - The specification puts every tile pin on a notch edge, inside the tile's
       bounding box. In the first abstract each pin's opening in the
       obstruction was two spacings (48 nm) wide. The router takes the
       obstruction as wide metal, which wants 72 nm to a wire on M4 and M5.
       Every access path to a tile pin broke that rule, and pin access
       failed on the first pin it tried (``DRT-0073`` on ``u_tile0/clk``).
     - high
     - The abstract opens four spacings (96 nm) round each pin, which still
       leaves no room for another wire beside it. Pins, notch and floorplan
       stay as planned.
     - In die run 08, pin access finds 1,548 planar access points on the
       tile pins and none is missing, and the die routes in detail.
   * - R12
     - One register drives the ``rst_n`` port of all eight tiles. The east
       tiles' pins lie about 400 um from it, and the tile needs about 347 ps
       behind its pin at SS, because ``rst_n`` resets every unit. With
       repeaters and sharp edges the die misses setup into ``u_tile3`` by
       148.2 ps after its clock tree (die run 12, first pass).
     - high
     - Each tile gets a separate copy of the last reset register, loaded from
       the middle register beside the top's copy and placed in the spine at
       the mouth of the tile's notch. Every unit and tile still sees the pin
       through three registers, and a one-cycle pulse still clears every queue
       at the same edge. A copy for each column of two tiles was tried first,
       and still missed by 3.1 ps at the tree stage, because the two tiles'
       ``rst_n`` pins lie 100 um apart across the spine.
     - The testbench's runs on the changed RTL, reset with a one-cycle pulse
       in mid-traffic and an access in the first cycle after reset, and the
       workload at 32 pixels a cycle with a close latency of 18 cycles. In
       die run 12, flat timing gives +43.6 ps or more through every tile's
       ``rst_n``.
   * - R13
     - The top's last reset register still drives units up to the east
       edge, against the specification's rule that no wire crosses more than
       half the die in a cycle.
     - medium
     - None. A top register needs only its setup time behind the reset, not
       a tile's 347 ps, and the path fits in a cycle with repeaters.
     - The die's sign-off timing in ``func`` at SS, which meets setup on
       every register of the top (die run 12).
   * - R14
     - A scan input register beside the tile takes its core-mode D input
       from the west pin, whose budget leaves 382 ps (909 ps less 27 ps of setup
       uncertainty and the 500 ps input delay), across up to 400 um.
       The first stitch of die run 12 met that path by 1.4 ps after the
       clock tree.
     - medium
     - Each die chain's input is registered twice, in ``scan_in_sample``
       near the pin and in ``scan_in_q`` beside the tile, with no timing
       exception. Because the die's synthesis reads the tile as a black box,
       the registers keep their load and stay in the netlist.
     - The die's sign-off timing in ``func`` at SS, and the scan shift
       check of the die's final netlist (16 chains of 2,374 to 2,375 flops,
       die run 12).
   * - R15
     - The tile's scan stitching ends with a loop that deletes every buffer,
       tie or inverter whose output drives nothing, the top's does the same
       for buffers, and ``remove_buffers`` at global placement strips every
       buffer it may. Every spare inverter, buffer and tie of both levels is
       gone after global placement.
     - high
     - The clean-up loops skip the spares by name, and every spare but the
       flops is held (``dont_touch``) from the floorplan on with its tie
       nets, which ``remove_buffers`` and repair respect. The spares are held
       only after they are joined to the supplies, since ``global_connect``
       skips a held cell. The flops stay free, so that hold repair can buffer
       the scan links into them (a held flop stopped it with RSZ-3009). Like
       every scan flop they cannot be resized or swapped, because the flow's
       dont-use list holds every ``SDF*`` cell.
     - The spare check (``make check-spares``) on the placed tile in CI, and
       on both finished levels in ``make signoff``.
   * - R16
     - An incremental detailed route of 16 buffers on the routed tile stopped
       three times on untouched scan nets (DRT-1231), curable only by routing
       every net again. At the die, routing the touched nets around the kept
       wires diverged (95,097 to 177,249 violations). A metal-only change
       cannot fall back on resizing or Vt swaps.
     - high
     - The metal-only stage routes the changed nets in a session that holds
       every other net's wires as fixed wiring, and splices the new wires
       back. Each change's sign-off bounds ``nets_rerouted`` by its own nets
       and judges the tile-input edge and flat timing again.
     - The trial changes in the tile and in the spine (``nets_rerouted`` and
       ``frozen`` in their sign-off). On development copies of release 1.1's
       finished levels with two stand-in inverters, each trial routed its 3
       nets and left every other net, cell and pin as in the base, and the
       tile's change passed ``frozen``, ``equiv``, timing, routing, DRC and
       LVS (``runs/metal-eco-01.rst``). On tile run 16, a tile with spares,
       the tile's trial routed its 4 nets with every other net, cell and pin
       as in the base, and its full sign-off passed (``frozen`` 0 changes,
       ``nets_rerouted`` 4; ``runs/metal-eco-02.rst``), and on tile run 19
       the same (``runs/metal-eco-03.rst``). The die's trial on die run 23
       failed in its routing: its sink stood 317 um from its group, and the
       held-wire route left one corner spacing to a held net after three
       routes; the stage stopped before writing anything.
       With the sink bounded to 25 um of its group (``23ccd41``), the die's
       trial routed clean. On release 1.2's run of record (tile run 20, die
       run 24), both trials of record passed their full sign-off with
       ``frozen`` 0 changes and ``nets_rerouted`` 4, their own nets
       (``runs/metal-eco-04.rst``).
   * - R17
     - A full group takes about 2.0 um2, so thirty groups take 59 um2, 0.75
       points of utilization over the L, which the frozen outline cannot hold
       under 52% from the 51.2% of release 1.1.
     - high
     - Twenty groups of 1.94 um2 (38.8 um2 in all, within the 40 um2
       budget), with XOR2x2 and XNOR2x2, which are smaller than the kit's
       x1 cells.
     - ``make check-floorplan-final`` on the finished tile.
   * - R18
     - About a third of the tile centre's clock sinks sit behind the
       row-close clock gates, and the top's broadcast registers behind the
       broadcast and skid gates. A spare flop joined to the nearest leaf may
       be clocked only on a close, so a register built from it has the wrong
       function. A held flop also stops the tree builder (ODB-0370).
     - high
     - Each spare flop is joined to the ``clk`` net when it is created at
       the floorplan, before the tree is built, and is never held, so the
       tree builder takes it like any other sink of ``clk``.
     - The spare check traces each spare flop's clock pin back to ``clk``
       through buffers only; the trials' ``frozen`` check keeps the clock
       tree.
   * - R19
     - After a change in the tile, the die's design file still lists the
       original tile RTL, so the die's testbench, gate-level runs and mutants
       test the old tile and ``levels`` finds no run on the changed RTL.
     - high
     - The die's configuration for a tile change takes the tile's patched RTL
       copy with the tile's new GDS, views and sign-off report.
     - The die's change configuration (``signoff/eco_tile_change_top.toml``),
       not yet exercised: the first functional change in the tile will run
       it. On a stand-in change with a comment-only patch it read the patched
       copy (``design``) and the changed tile's views and GDS (``macros``),
       and ``levels`` failed for want of the tile change's own sign-off.
   * - R20
     - Under the tile's fanout limit of 64, global placement's repair drives
       the ``rst_n`` port straight into a ``BUFx24`` and a ``BUFx2``, and
       ``scan_en`` into a ``BUFx16f``; ``buffer_ports`` skips a port that
       drives only buffers. The views then give ``rst_n`` 10.8 fF in place of
       1.0 fF, the die strings its ``rst_n`` nets through repeaters that
       cannot stand in the notch, and the die misses the views' 40 ps edge
       (75 to 100 ps) and setup (-21.3 ps) at ``rst_n`` (die run 21).
     - high
     - The tile's placement gives every data input one ``BUFx2`` of its own
       and holds it with the port's net, and the views fail on a data input
       over 1.5 fF.
     - The views' capacitance check, which fails on tile run 16's finished
       tile (``rst_n`` 11.3 fF, ``scan_en`` 2.7 fF at FF); the placed tile
       with the fix has each input on one held ``BUFx2``. Tile run 19, built
       with the fix, passed its sign-off, and die run 23 on its views drives
       each ``rst_n`` from one buffer: the die passed ``slack`` and every
       ``rst_n`` stayed within the edge.
   * - R21
     - The die ECO's third session sizes the drivers of tile inputs over
       36 ps on the routed wires and routes their nets again, which can move
       another input's edge; it printed an input over 40 ps and passed the
       die on to sign-off, whose ``electrical`` check then failed
       (``u_tile2/fig_data[54]`` at 40.05 ps, die run 23).
     - high
     - The session sizes and routes in rounds, at most three: later rounds
       size the inputs still over 40 ps after the routing; the session fails
       if one stays over.
     - The session's own failure on an input left over 40 ps, and the die's
       ``electrical`` check. In die run 24 (release 1.2's run of record) the
       first round left ``u_tile2/fig_data[54]`` at 40.1 ps as in die run 23,
       the second sized its driver, no input was left over 40 ps, and
       ``electrical`` passed. Extracting before writing gave a database that
       failed ``routing`` and ``lvs`` (die run 23r); writing and streaming
       first, on the same input, passed both (die run 23s), so each round
       writes, streams and then extracts
       (``runs/die-24-run-of-record.rst``).
