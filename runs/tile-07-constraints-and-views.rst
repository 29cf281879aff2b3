Tile run 07: notch-wire drive, views with input drivers, live scan enable
==========================================================================

The tile's database of run 04 was judged again by ``signoff run
signoff/rast_tile.toml --record`` under new constraints and with new views. The
database, its GDS, netlist and parasitics did not change, and the tile was not
rebuilt from its floorplan, so its flow stamps are stale until ``make signoff``
builds it again from the new constraints.

What changed
------------

- Each data input is now driven by a ``BUFx4`` through 9 fF, the wire of up to
  about 50 um that the top's last repeater drives into the notch (top cells stay
  out of the notch). The edge at the pin is 31 to 32 ps at SS, against 12 ps
  from a bare ``BUFx4``.
- The Liberty views keep the ``BUFx4`` on every data input and leave only the
  clock port's out, since ``write_timing_model`` would count the clock driver
  into every arc. Each data input carries ``max_transition : 40``. The setup
  arc at ``rst_n`` is 343.2 ps with a sharp edge and 347.5 ps with the driver,
  the same with or without the 9 fF, so the views rest on the bare driver's
  edge of about 12 ps (die run 12 measures what that costs).
- In ``shift`` only ``test_mode`` is held. ``scan_en`` is timed from its port
  to every SE pin at the 10 ns shift clock.
- The outline stands in the locked limits as a goal (``die_area_um2`` at most
  9,900 um2).

The port budgets stay at 30% of the period on each side. With the notch wire
the tile needs the rest behind ``rst_n``, which resets every unit. A trial with
the top given 400 ps on the reset and test inputs failed setup by 122.6 ps at
``mask[818]`` and was dropped.

Results
-------

::

   PASS  slack        30 of 30 items passed, 149 s
   PASS  sdc          20 of 20 items passed, 561 s
   PASS  mutants      2 of 2 items passed, 1038 s
           note: survivor 7 (all): rtl/tile/rast_tile.sv:32: test_mode stuck at 0 in 'scan_en | test_mode', in the logic of u_window.g_row[0].u_gate.test_enable
   SIGNOFF PASS rast_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile run 04
     - Tile run 07
   * - Setup at SS, ``func``
     - +23.4 ps
     - +4.4 ps (``rst_n`` to ``mask[818]``)
   * - Hold at FF, ``func``
     - +6.9 ps
     - +6.9 ps
   * - Setup at SS, ``shift``
     - +6.39 ns
     - +5.79 ns (``scan_en`` to ``back[154]/SE``)
   * - Hold at SS, ``shift``
     - not timed from ``scan_en``
     - +11.0 ps (``scan_in[0]``), +29.0 ps from ``scan_en``
   * - Timed endpoints
     - 18,114
     - 22,623
   * - Exceptions
     - 4
     - 3 (case analysis only)
   * - Clock arrival at the registers, SS, TT, FF
     - 211 ps at SS
     - 211.4, 157.1 and 126.1 ps
   * - Power, drop
     - 20.1 mW, 0.30%
     - 20.1 mW, 0.30%

Tile port slack measured the way sign-off times it (reference pin after the
tree), with the 30% budgets: figure link inputs 273.6 ps (``fig_valid``) and
397.3 ps (``fig_data``), ``rst_n`` 4.2 ps, ``pix_ready`` 136.3 ps, ``scan_in``
438.7 ps; outputs 482.4 ps (``fig_ready``), 472.1 ps (``pix_valid``), 437.3 ps
(``pix_data``) and 377.5 ps (``scan_out``).

Open
----

The mutant that holds ``test_mode`` at 0 in the clock gates' test enable
survived, because no testbench run raises ``test_mode`` or ``scan_en``. A run
that checks the gates in shift and capture is the fix; until it passes, the
survivor is a listed miss.
