# Homburg-RAST

Homburg-RAST is the supersampled rasterizer die of a multi-beam mask writer's data path.
Fractured trapezoids arrive on a 128-bit figure link, and each of eight hardened tiles (one
for each beam-group stripe) draws them into a window of 8 x 8 subpixels per pixel held in
flops, combining by XOR or OR at one figure a cycle. Popcount trees and a dose table reduce
each pixel to 4-bit gray, and the top gathers 32 gray pixels a cycle onto a 128-bit stream to
the blanking drivers. The die is built in ASAP7 at 1.1 GHz: eight copies of the L-shaped tile
`rast_tile` in two mirrored rows, and the top `rast_top` in the spine between them.

![The routed die of run 13 before its ECO, M1 to M6: eight L-shaped tiles in two mirrored rows, the top's wires entering each notch from the spine](runs/die-13.png)

The die is **not signed off**. The tile `rast_tile` is signed off: `make signoff` from an empty
build folder rebuilt it and its sign-off passed (SIGNOFF PASS, 26 checks, tile run 08), with its
scan, Vt, floorplan, peak-stream and drop checks. The die `rast_top` was rebuilt in the same run on
tile views that now carry the tile's on-chip variation (die run 13). Before its ECO the die passes
equivalence, the RTL check, LVS, routing, the gate-level runs and its scan, Vt and floorplan checks,
and misses setup by 28.1 ps into `u_tile7`, hold by 4.3 ps at two endpoints (the worst a scan hop), and the slew limit at
199 pins, mostly tile inputs. The ECO repaired all three on its own extraction, but its new global
route was still removing overflow when the run was stopped, so the die's sign-off after an ECO and
the run of record are not complete. Rows that cite die run 12 come from its build at commit `3afb4ff`. The tile's figures come from its build at commit `554ddc7`
(tile run 08), the die's from its build at `b2cc885` with the ECO at `4abeb01` (die run 13), and the
testbench figures from this commit. Since that build the die's repair works 20% inside the slew
limits again and without `BUFx2`, which has been judged only up to global routing (die run 13).

The RTL was frozen at commit `374bcae`. Since then the tile's assertions judge only after a reset
(commits `abcfe4c` and `ba6b7d6`), and the top gained a reset register for each tile and two scan
input registers for each die chain (die run 12, design review rows R12 to R14). The testbench
covers 100% of the RTL's lines and branches.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, tile | 909 ps at SS 0.63 V 100 C, 27 ps setup and 8 ps hold uncertainty, 5% OCV | setup +22.9 ps (SS), hold +8.0 ps (FF), both modes, extracted | signoff in `make signoff`, tile run 08 |
| Clock, die | as above | setup -28.1 ps (SS, 12 endpoints into `u_tile7` and `u_tile3`); hold -4.3 ps (FF, 2 endpoints, the worst a scan hop), before the ECO | signoff, die run 13 |
| Clock, flat across both levels | as above | setup -21.3 ps (SS); hold -4.8 ps (FF) in `func`, -1.7 ps in `shift`, before the die's ECO | `make check-flat-timing`, die run 13 with tile run 08 |
| Slew | Liberty limits, 40 ps at the tile's data inputs | tile passes; die 199 pins over at SS before the ECO (worst 82.9 ps, `u_tile2/test_mode`) | signoff, tile run 08, die run 13 |
| Gray pixels per cycle at the die | at least 32 | 32.00 | testbench `+test=workload`, tile run 08 sign-off (bench) |
| Close to last gray pixel | at most 20 cycles | 18 | testbench `+test=workload`, tile run 08 sign-off (bench) |
| Figure input, pixel output delay | 500 ps, 455 ps | met in the die's sign-off (port budgets from the mean clock arrival) | signoff, die run 12 |
| Tile utilization | 52% | 51.2% routed over the L | `make check-floorplan-final`, tile run 08 |
| Channels between tiles | at most 10 um | 2.352 um (tile pitch 123.84 um) | `make check-die-final`, die run 13 |
| Scan chains, die | 16, balanced within 1% | 2,374 to 2,375 flops (0.04% apart), every chain shifts | `make check-scan-top`, die run 13 |
| SLVT share per level | at most 35% of instances | tile 1.03%, top 6.57% (9.11% of its logic cells) | `make check-vt`, tile run 08, die run 13 |
| Static IR drop, tile share at 1.0 x | 0.8% | 0.306% VDD, 0.283% VSS (20.1 mW) | signoff and `make check-flat-ir-tile`, tile run 08 |
| Static IR drop, top share at 1.0 x | 1.6% | 0.96% VDD, 0.95% VSS from the bumps to the tile pins (169 mW) | signoff, die run 12 |
| Static IR drop at 1.25 x peak power, flat | at most 3% per rail | VDD 1.507%, VSS 1.254% (242.2 mW, bumps only), worst in `u_tile3` | `make check-flat-ir`, die run 13 before its ECO with tile run 08 |
| Peak workload power per tile | reported from extracted netlist activity | 23.16 mW (`peak_windows`, typical corner), 8.5% above the testbench's workload | `make check-peak-streams`, tile run 08 |
| Tile size | 26,000 instances (estimate) | 26,428 cells after synthesis, 27,192 placed | tile run 08 |
| Top size | 16,000 instances (estimate) | 6,293 cells after synthesis, 15,176 placed with its repeaters, clock and hold buffers | die run 13 |
| Die | about 224,000 instances placed | 232,712 (8 x 27,192 + 15,176), taps and fill aside | die run 13 |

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
| `make signoff` | both levels from a clean checkout to GDS, the die's ECO, `signoff run` on each level, and the project's own checks below, side by side where their inputs allow (`SIGNOFF_PARALLEL`, logs in `build/signoff_steps/`); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; outside CI, about six hours on this machine |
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

- The run of record is not complete. `make signoff SIGNOFF_FLAGS=--record` from an empty build
  folder passed every step of the tile, built the die to routing, and was stopped in the die's ECO,
  whose new global route of every net was still removing overflow after 17 minutes. The die's
  routing takes about two hours on this machine, and its sign-off 45 minutes (die run 13).
- The die misses setup by 28.1 ps at SS on 12 paths from the west broadcast register to the east
  tiles, about 690 ps of repeaters on the top's side. The tile's views now carry its derates, so
  the die's repair sees what flat timing sees (flat -21.3 ps). The ECO's repair reached +10.2 ps on
  its extraction, which is not judged. A register stage nearer the east tiles would change the
  architecture and needs a review first.
- 199 pins exceed a slew limit at SS before the ECO, mostly tile inputs (worst 82.9 ps against
  40 ps). The last repeaters before the tile pins are `BUFx2` with 55 to 75 ps input edges, which
  the kit's 320 ps limit allows, 30 to 57 um from their pins across the notch. A repair 45% inside
  the limits made this worse than 20% (128 pins in die run 12), and the flow is back at 20%. A
  60 ps limit on every top net strung `BUFx2` chains and missed setup by 504 ps at placement. The
  flow now keeps repair off `BUFx2` at the die, which gave fewer buffers and +3.0 ps of setup
  after the global route's repair (-5.6 ps with them), and has not been routed (die run 13).
- Hold misses by 4.3 ps at FF on two endpoints of the top before the ECO, the worst a scan hop, and flat timing by
  4.8 ps on the same hop (die run 13). The ECO's hold repair is not judged.
- The tile's views read 27 to 33 ps better than flat timing in setup on the outputs, since one
  clock-to-output table serves setup and hold and carries the early derate. The die's outputs from
  the tiles have 133 ps or more of setup in flat timing.
- The top's hold buffers sit mostly on input ports and gated functional hops, not on scan hops.
  Driving each tile's clock from its tap and sharing the delay of each tap's branches would remove
  several hundred (die run 10, hold buffers). Neither is built.
- The top has 15,176 of its own instances against the plan's estimate of 16,000; nothing is added
  to reach an estimate.
