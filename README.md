# Homburg-RAST

Homburg-RAST is the supersampled rasterizer die of a multi-beam mask writer's data path.
Fractured trapezoids arrive on a 128-bit figure link, and each of eight hardened tiles (one
for each beam-group stripe) draws them into a window of 8 x 8 subpixels per pixel held in
flops, combining by XOR or OR at one figure a cycle. Popcount trees and a dose table reduce
each pixel to 4-bit gray, and the top gathers 32 gray pixels a cycle onto a 128-bit stream to
the blanking drivers. The die is built in ASAP7 at 1.1 GHz: eight copies of the L-shaped tile
`rast_tile` in two mirrored rows, and the top `rast_top` in the spine between them.

![The finished die of run 12, M1 to M6: eight L-shaped tiles in two mirrored rows, the top's wires entering each notch from the spine](runs/die-12.png)

The die is **not signed off**. The tile `rast_tile` passes its whole sign-off run (SIGNOFF PASS,
27 checks, tile run 07). The die `rast_top` was built again with a reset register at each tile,
scan input registers in the RTL and tile views that keep the data inputs' driver (die run 12).
Its sign-off before any ECO passes equivalence and the RTL check with every tile input, timing
setup, clocks, routing, LVS, power, drop and the gate-level runs, and fails hold by 6.8 ps at two
scan hops, with 128 pins over a slew limit. Flat timing across both levels misses setup by 1.5 ps
on one path into `u_tile7` and hold by the same 6.8 ps (from -39.5 ps on 30 paths in die run 09).
The die's ECO was corrected and has not been judged on this die. The die's figures below come from
its build at commit `3afb4ff` (die run 12), the tile's from the database of tile run 04 (built at
`581a941`) judged again at that commit (tile run 07), the flat drop and the peak streams from the build of commit
`6a10a11` (die run 11, tile run 06), and the testbench figures from this commit.

The RTL was frozen at commit `374bcae`. Since then the tile's assertions judge only after a reset
(commits `abcfe4c` and `ba6b7d6`), and the top gained a reset register for each tile and two scan
input registers for each die chain (die run 12, design review rows R12 to R14). The testbench
covers 100% of the RTL's lines and branches.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, tile | 909 ps at SS 0.63 V 100 C, 27 ps setup and 8 ps hold uncertainty, 5% OCV | setup +4.4 ps (SS, `rst_n` through 9 fF of notch wire), hold +6.9 ps (FF), both modes, extracted | signoff, tile run 07 |
| Clock, die | as above | setup +7.0 ps (SS); hold -6.8 ps (FF) at 2 scan hops before any ECO | signoff, die run 12 |
| Clock, flat across both levels | as above | setup -1.5 ps (SS) on 1 path into `u_tile7`; hold -6.8 ps (FF, the die's scan hop); `shift` passes | `make check-flat-timing`, die run 12 |
| Gray pixels per cycle at the die | at least 32 | 32.00 | testbench `+test=workload`, die run 12 sign-off (bench) |
| Close to last gray pixel | at most 20 cycles | 18 | testbench `+test=workload`, die run 12 sign-off (bench) |
| Figure input, pixel output delay | 500 ps, 455 ps | met in the die's sign-off (port budgets from the mean clock arrival) | signoff, die run 12 |
| Tile utilization | 52% | 51.2% routed over the L | `make check-floorplan-final`, tile run 04 |
| Channels between tiles | at most 10 um | 2.352 um (tile pitch 123.84 um) | `make check-die-final`, die run 12 |
| Scan chains, die | 16, balanced within 1% | 2,374 to 2,375 flops (0.04% apart), every chain shifts | `make check-scan-top`, die run 12 |
| SLVT share per level | at most 35% of instances | tile 0.92%, top 4.80% (8.32% of its logic cells) | `make check-vt`, tile run 07, die run 12 |
| Static IR drop, tile share at 1.0 x | 0.8% | 0.30% (20.1 mW) | signoff, tile run 07 |
| Static IR drop, top share at 1.0 x | 1.6% | 0.96% VDD, 0.95% VSS from the bumps to the tile pins (169 mW) | signoff, die run 12 |
| Static IR drop at 1.25 x peak power, flat | at most 3% per rail | VDD 1.58%, VSS 1.22% (241 mW, bumps only), on the die of run 08 | `make check-flat-ir`, die run 11 (build of `6a10a11`) |
| Peak workload power per tile | reported from extracted netlist activity | 23.16 mW (`peak_windows`, typical corner); 20.1 mW on the testbench's workload run | tile run 06 (build of `6a10a11`); signoff, tile run 07 |
| Tile size | 26,000 instances (estimate) | 26,428 cells after synthesis, 27,095 placed | tile run 04 |
| Top size | 16,000 instances (estimate) | 13,284 placed with its repeaters, clock and hold buffers | die run 12 |
| Die | about 224,000 instances placed | 230,044 (8 x 27,095 + 13,284), taps and fill aside | die run 12 |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the
reference model's tests, checks that the committed test cases are what the model gives, parses
the documents, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, takes
the tile through global placement with the flow's checks and the floorplan check, and runs
`signoff run --early` on both levels. Its last line counts the passed and failed steps.

| Command | What it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twelve runs (the reset run ends with a capture check) |
| `make cases` | writes the testbench's stimulus and expected files from the reference model |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `finish`, `views` | one flow stage, `BLOCK=rast_tile` or `BLOCK=rast_top`, into `build/BLOCK/` |
| `make ci-tile` | the tile through placement with the flow's checks |
| `make eco BLOCK=rast_top` | the die's ECO on its finished database (`flow/rast_top/eco.tcl`), once for each finished database |
| `make signoff` | both levels from a clean checkout to GDS, the die's ECO, `signoff run` on each level, and the project's own checks below; outside CI, several hours |
| `make check-scan-tile`, `check-scan-top` | scan shift simulation (Verilator) through every chain of the finished netlist, flop by flop |
| `make check-xprop` | four-state reset simulation (Icarus) of the RTL and the netlists |
| `make check-vt-tile`, `check-vt-top` | SLVT share of each level |
| `make check-floorplan-final`, `check-die-final` | utilization over the L, pins, chains, channels and grid of the finished levels |
| `make check-flat-timing` | flat timing of the die with each tile's own netlist and parasitics, both modes, slow and fast |
| `make flat-timing-views` | the same timing with the tile's views in place of its netlist, to compare the slack through each tile's port groups |
| `make check-peak-streams` | tile power of each legal peak stream from the finished netlist's activity |
| `make check-flat-ir-tile`, `check-flat-ir` | static drop of the tile alone (against signoff's figure), then of the whole die at 1.25 times the peak power from the bumps, with maps |
| `make handoff` | gathers, without rebuilding, the hand-off in `build/handoff/`: tile LEF and Liberty for each corner, netlists, SPEF, GDS, SDC, the peak streams and drop maps, each level's grid table and picture, the Vt mix, and a manifest with the run that judged each file |

A stage runs again only when the content of its inputs or settings changes. `build/` may be a
link to a cache folder.

The project needs these tools: `signoff` (the project's sign-off command, configured in
`signoff/`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and Python 3
with pytest and docutils. The kit is ASAP7 as installed with OpenROAD-flow-scripts
(`/opt/orfs/flow/platforms/asap7`), read at run time and never copied.

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL: `rast_pkg.sv` (sizes, `WINDOW_ROWS` = 2), `tile/`, `top/`, `common/` |
| `tb/`, `model/`, `tests/` | the die testbench, the reference model with its case generator, model tests and cases |
| `constraints/` | SDC for each level and mode (`func`, `shift`) and the flow's own SDC |
| `flow/` | the make-driven Tcl flow: `flow.mk`, the stage library `lib/`, and each level's setup, floorplan, pins, grid and clock files |
| `scripts/` | floorplan and die checks, bump feed points, and the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items |
| `doc/` | the specification, the interface, the design review table and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Every open item stands in `signoff/pending` with its figure.

- The die's hold misses by 6.8 ps and 6.5 ps at FF on two scan hops into `scan_in_q[8]` and
  `scan_in_q[9]`, and 128 pins exceed a slew limit at SS: 112 tile inputs over the views' 40 ps
  (worst 53.5 ps), where the router's detours into the notch add wire that placement and global
  routing did not see, and 16 kit pins over 320 ps (worst 343.5 ps). The ECO that repairs both
  failed on this die in global routing, and its slew repair had found nothing on the wires that it
  extracted itself. Both faults are corrected in `flow/lib/eco.tcl`, and the corrected ECO has not
  been judged (die run 12).
- Flat timing misses setup by 1.5 ps on one path: the broadcast register in the west quarter drives
  all eight tiles, and its path to `u_tile7` takes about 660 ps through 16 repeaters (die run 12). A
  copy of the broadcast stage for each tile column, or better repeaters on the spine, is the next
  step. The tile's views read 5 to 28 ps better than flat timing in setup and 5 to 17 ps in hold
  on every port group, mostly the derate on the tile's own clock tree that their single-valued arcs
  do not carry, so the die's repair margins of 10 ps do not cover them (`make flat-timing-views`).
- The top's 1,879 hold buffers sit mostly on input ports and gated functional hops, not on scan
  hops. Driving each tile's clock from its tap and sharing the delay of each tap's branches would
  remove several hundred (die run 10, hold buffers). Neither is built.
- `make signoff` has not yet been run from a clean checkout with this flow, so no run of record
  exists. The tile's database is that of tile run 04, judged again under the new constraints
  (tile run 07). The flat drop and the peak streams were measured on the die of run 08 and the
  tile of run 06.
- The top has 13,284 of its own instances against the plan's estimate of 16,000; nothing is added
  to reach an estimate.
