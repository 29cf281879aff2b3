# Homburg-RAST

Homburg-RAST is the supersampled rasterizer die of a multi-beam mask writer's data path.
Fractured trapezoids arrive on a 128-bit figure link, and each of eight hardened tiles (one
for each beam-group stripe) draws them into a window of 8 x 8 subpixels per pixel held in
flops, combining by XOR or OR at one figure a cycle. Popcount trees and a dose table reduce
each pixel to 4-bit gray, and the top gathers 32 gray pixels a cycle onto a 128-bit stream to
the blanking drivers. The die is built in ASAP7 at 1.1 GHz: eight copies of the L-shaped tile
`rast_tile` in two mirrored rows, and the top `rast_top` in the spine between them.

![The routed die of run 18, M1 to M6: eight L-shaped tiles in two mirrored rows, the top's wires entering each notch from the spine](runs/die-18.png)

![Die run 24, release 1.2's finished die, with its 12 spare groups boxed in yellow (M1 and M2 dimmed)](runs/die-24-spares.png)

Release 1.2 is the design at commit `ccb5df0`, signed off in its run of record (tile run 20
and die run 24, `runs/die-24-run-of-record.rst`). `make signoff SIGNOFF_FLAGS=--record` ran
from a clean checkout of `96704cf` with an empty build folder on an earlier machine, built both
levels to GDS with the die's three ECO sessions in 3 h 50 min (13:30 to 17:20), and signed off
the tile; the die's sign-off then failed only because `signoff/pending` still held two rows
under which nothing failed. `ccb5df0` empties that file and changes nothing that the build
reads, and the same command ran again on the same build at `ccb5df0`: make rebuilt nothing,
and every sign-off step and own check ran to its end (17:43 to 19:00): 17 steps passed, 0 failed, both
levels SIGNOFF PASS (the tile 27 checks, the die 29 checks), and `signoff/pending` holds no
row. `make handoff` gathered the hand-off from that build. On a new machine of the same kind, one
pass of the same command from an empty folder at `c6f6fc0` (which differs from `ccb5df0` only in
documents and records) built and signed off both levels in 2 h 25 min, 17 steps passed and 0 failed,
and left `runs/signoff.csv` unchanged (tile run 21 and die run 25, `runs/die-25-single-pass.rst`);
`signoff run --release` on that build gave SIGNOFF PASS at both levels (the tile 28 checks, the die
30). Release 1.2 puts spare cells into both levels' base layers
(20 groups in the tile, 12 in the top; specification, section Spare cells) and adds a
metal-only change stage (`make metal-eco`), whose trials of record on this build passed their
sign-off (`runs/metal-eco-04.rst`). The previous release is 1.1, commit `258fdbb` (tile run 11
and die run 18, `runs/die-18-run-of-record.rst`); release 1.0 was commit `b798378`.

- The tile `rast_tile`: SIGNOFF PASS (27 checks) in tile run 20, with its own scan, Vt,
  spare, floorplan, peak-stream and drop checks passing; the same netlist and DEF as tile run
  19.
- The die `rast_top`: SIGNOFF PASS (29 checks) in die run 24: setup +22.6 ps at SS and
  hold +8.5 ps at FF in both modes, slew (every tile input under the views' 40 ps, the
  ECO's third session in two rounds), DRC, LVS, routing, equivalence, the RTL check, the
  gate-level runs, coverage, mutants and `levels`; its own checks (scan shift of all 16
  chains, four-state reset, spares, flat timing across both levels in both modes, SLVT share,
  floorplan and channels, flat drop at 1.25 times the peak) pass.

The RTL was frozen at commit `374bcae`. Since then the tile's assertions judge only after a reset
(commits `abcfe4c` and `ba6b7d6`), and the top gained a reset register for each tile and two scan
input registers for each die chain (die run 12, design review rows R12 to R14). The testbench
covers 100% of the RTL's lines and branches.

## Targets and measured results

Each figure names its run and the commit whose flow produced it. Tile run 20 and die run 24 are
release 1.2's run of record (built at `96704cf`, signed off at `ccb5df0` on the same build;
`runs/die-24-run-of-record.rst` compares every figure with release 1.1).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, tile | 909 ps at SS 0.63 V 100 C, 27 ps setup and 8 ps hold uncertainty, 5% OCV | setup +26.2 ps (SS), hold +10.0 ps (FF), both modes, extracted | signoff, tile run 20 (`ccb5df0`) |
| Clock, die | as above | setup +22.6 ps (SS), hold +8.5 ps (FF), both modes, extracted | signoff, die run 24 (`ccb5df0`) |
| Clock, flat across both levels | as above | setup +25.6 ps (SS), hold +8.4 ps (FF) between registers in `func`; hold +8.4 ps (FF) in `shift`; every register of both levels clocked in both modes | `make check-flat-timing`, die run 24 with tile run 20 (`ccb5df0`) |
| Slew | Liberty limits, 40 ps at the tile's data inputs | both levels pass; worst tile input 38.1 ps at SS (`u_tile2/fig_data[39]`) | signoff, tile run 20, die run 24 (`ccb5df0`) |
| Gray pixels per cycle at the die | at least 32 | 32.00 | testbench `+test=workload`, signoff (bench), die run 24 (`ccb5df0`) |
| Close to last gray pixel | at most 20 cycles | 18 | testbench `+test=workload`, signoff (bench), die run 24 (`ccb5df0`) |
| Figure input, pixel output delay | 500 ps, 455 ps | met in the die's sign-off (port budgets from the register nearest the mean clock arrival) | signoff, die run 24 (`ccb5df0`) |
| Tile utilization | 52% | 51.5% routed over the L, spares included | `make check-floorplan-final`, tile run 20 (`ccb5df0`) |
| Spare cells | about 20 full groups in the tile within 40 um2, about 12 in the top | 20 groups, 300 cells, 38.78 um2 in the tile; 12 groups, 180 cells, 23.27 um2 in the top (1.6% of its instances) | `make check-spares-tile`, `check-spares-top`, tile run 20, die run 24 (`ccb5df0`) |
| Channels between tiles | at most 10 um | 2.352 um (tile pitch 123.84 um) | `make check-die-final`, die run 24 (`ccb5df0`) |
| Scan chains, die | 16, balanced within 1% | 2,396 to 2,397 flops (0.04% apart, 38,338 in all), every chain shifts, the spare flops included | `make check-scan-top`, die run 24 (`ccb5df0`) |
| SLVT share per level | at most 35% of instances | tile 1.78%, top 2.58% (3.50% of its logic cells) | `make check-vt-tile`, `check-vt-top`, tile run 20, die run 24 (`ccb5df0`) |
| Static IR drop, tile share at 1.0 x | 0.8% | 0.304% VDD, 0.321% VSS (20.5 mW) | signoff and `make check-flat-ir-tile`, tile run 20 (`ccb5df0`) |
| Static IR drop, top share at 1.0 x | 1.6% | 0.978% VDD, 0.974% VSS from the bumps to the tile pins (171.8 mW) | signoff, die run 24 (`ccb5df0`) |
| Static IR drop at 1.25 x peak power, flat | at most 3% per rail | VDD 1.563%, VSS 1.257% (245.4 mW, bumps only), worst in `u_tile3` and `u_tile4` | `make check-flat-ir`, die run 24 with tile run 20 (`ccb5df0`) |
| Peak workload power per tile | reported from extracted netlist activity | 23.58 mW (`peak_windows`, typical corner), 8.1% above the testbench's workload | `make check-peak-streams`, tile run 20 (`ccb5df0`) |
| Tile size | 26,000 instances (estimate) | 26,428 cells after synthesis, 27,916 placed (300 of them spares) | tile run 20 (`ccb5df0`) |
| Top size | 16,000 instances (estimate) | 6,093 cells after synthesis, 11,552 placed with its repeaters, clock and hold buffers and 180 spares | die run 24 (`ccb5df0`) |
| Die | about 224,000 instances placed | 234,880 (8 x 27,916 + 11,552), taps and fill aside | die run 24 (`ccb5df0`) |
| Metal-only change | a trial in the tile's centre and one in the spine, each through two spare inverters, SIGNOFF PASS with `frozen` and `nets_rerouted` equal to its own nets | tile: SIGNOFF PASS (28 checks), `frozen` 0 changes, `nets_rerouted` 4, 502 s; die: SIGNOFF PASS (30 checks), `frozen` 0 changes, `nets_rerouted` 4, 430 s | `make metal-eco`, `signoff/eco_trial_tile.toml`, `eco_trial_top.toml` on tile run 20 and die run 24 (`runs/metal-eco-04.rst`) |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the
reference model's tests, checks that the committed test cases are what the model gives, parses
the documents, runs `signoff run --only lock,design,bench,coverage,mutants` on each level, proves
the equivalent mutant, takes
the tile through global placement with the flow's checks and the floorplan check, and runs
`signoff run --early` on both levels. Three steps run side by side (`CI_PARALLEL`), the die's
function checks first since they take longest (754 s, most of it the mutants' proofs over the
whole die); each step's log is printed whole when it ends, and the last line counts the passed
and failed steps. `.ci/run` took 12 min 41 s on a clean clone of `a20c264` and 10 min 3 s on one
of `9e32e20` on this machine (8 passed, 0 failed each time), against 24 to 25 minutes with the
steps one after another. On a clean clone of `9921c14`, with the spares and the flow checks'
shift endpoints, it took 16 min 53 s beside a die sign-off and a tile build (8 passed, 0 failed),
15 min 29 s on one of `89f651f` beside a die build, and 13 min 46 s on one of `2e5d630` beside a
tile build (8 passed, 0 failed each time). On a clean clone of `9e375c5` beside a die build it
failed once in 13 min 56 s (7 passed, 1 failed): signoff's mutant runs for the tile could not
start one bench (`prlimit: failed to execute ... Text file busy`), a fault of the command's own
run, not of a check; on one of `93673db`, with the proof of mutant 17 as a ninth step, it took
13 min 53 s (9 passed, 0 failed), and on one of `41b4266` beside a die sign-off, 16 min 9 s (9
passed, 0 failed); on one of `ccb5df0` (release 1.2) beside a die sign-off and two change
sign-offs, 20 min 17 s (9 passed, 0 failed); on one of `c8e634c`, on a newer machine beside the die's
release sign-off, 9 min 18 s (9 passed, 0 failed). The tile's CI step also runs the spare check, and judges every
endpoint in `shift`, and `check-mutants-equivalent` proves the die's equivalent survivor.

| Command | What it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twelve runs (the reset run ends with a capture check) |
| `make cases` | writes the testbench's stimulus and expected files from the reference model |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `finish`, `views` | one flow stage, `BLOCK=rast_tile` or `BLOCK=rast_top`, into `build/BLOCK/` |
| `make ci-tile` | the tile through placement with the flow's checks, the floorplan check and the spare check |
| `make check-spares`, `check-spares-tile`, `check-spares-top` | the spare groups of the placed tile (`BLOCK=`), or of each finished level: every group present and whole in LVT, fixed at its planned site, inputs on its own ties, outputs open, flops on `clk` ahead of every clock gate and in a chain, none in a blockage (the tile's notch); `--fault delete` or `--fault gate` breaks one group to show that it fails |
| `make eco BLOCK=rast_top` | the die's ECO on its finished database, once for each finished database, always from the finish stage's copy `6_pre_eco.odb`: `flow/rast_top/eco.tcl` (repair, every net routed again), `flow/lib/eco_write.tcl` (the changes that keep every wire), then `flow/rast_top/eco_resize.tcl` (tile input drivers sized on the routed wires and only their nets routed again, in up to three rounds until no tile input is over the views' edge, failing otherwise, and the GDS), with their shared steps in `flow/lib/eco_cells.tcl` |
| `make signoff` | both levels from a clean checkout to GDS, the die's ECO, `signoff run` on each level, and the project's own checks below, side by side where their inputs allow (`SIGNOFF_PARALLEL`, logs in `build/signoff_steps/`); a step whose earlier steps failed counts as failed and does not run; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; outside CI: 2 h 25 min in one pass for release 1.2 on this machine (tile run 21 and die run 25: both levels to GDS with the die's three ECO sessions in 1 h 59 min, then 26 min of sign-off steps); the run of record (tile run 20, die run 24) took 3 h 50 min for the builds on an earlier machine, and 4 h 34 min at `258fdbb` (release 1.1) |
| `make check-scan-tile`, `check-scan-top` | scan shift simulation (Verilator) through every chain of the finished netlist, flop by flop |
| `make check-xprop` | four-state reset simulation (Icarus) of the RTL and the netlists |
| `make check-vt-tile`, `check-vt-top` | SLVT share of each level |
| `make check-mutants-equivalent` | proves, with Yosys's equivalence passes, that the survivors of signoff's mutant draw that no input can expose change no output or register of their module (`scripts/prove_mutant.py`); `MUTANT_FAULT=1` proves a mutant that does change one, which fails |
| `make check-floorplan-final`, `check-die-final` | utilization over the L, pins, chains, channels and grid of the finished levels |
| `make check-flat-timing` | flat timing of the die with each tile's own netlist and parasitics, both modes, slow and fast |
| `make flat-timing-views` | the same timing with the tile's views in place of its netlist, to compare the slack through each tile's port groups |
| `make check-peak-streams` | tile power of each legal peak stream from the finished netlist's activity |
| `make check-flat-ir-tile`, `check-flat-ir` | static drop of the tile alone (against signoff's figure), then of the whole die at 1.25 times the peak power from the bumps, with maps |
| `make metal-eco ECO=NAME` | a metal-only change: applies `eco/NAME/change.tcl` (netlist edits on spares) to the signed-off database of the level that `eco/NAME/eco.mk` names, routes only the changed nets with every other net held as special wiring, checks that no other net, cell or pin changed, and writes netlist, DEF, SPEF, GDS and, for the tile, views into `build/eco/NAME/`, and runs the spare check there with the change's used spares (`6_spares_used.txt`) freed from their ties; `signoff/eco_NAME.toml` judges it with a `[frozen]` table (`runs/metal-eco-01.rst`, `runs/metal-eco-02.rst`); `metal-eco-flat-timing` and `metal-eco-die` time the die flat with a changed tile and stream the die's GDS with it |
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

Release 1.2 (`ccb5df0`, tile run 20 and die run 24) passes every sign-off check at both levels
and every own check, and `signoff/pending` holds no row. What remains are weaknesses and runs
not made:

- The run of record is two passes of `make signoff SIGNOFF_FLAGS=--record` on one build: the
  first, from an empty folder at `96704cf`, built both levels and signed off the tile, and its
  die sign-off failed only because `signoff/pending` still held die run 23's two rows, under
  which nothing failed; the second, at `ccb5df0` (that file emptied, nothing else that the
  build reads changed), rebuilt nothing and ran every sign-off step and own check to its end.
  A single pass from an empty folder at `c6f6fc0`, whose build reads the same files, passed
  with the same figures (tile run 21, die run 25).
- The die ECO's third session needed two rounds (19 drivers, then 1) and took 5,577 s, each
  round a detailed route over the whole die; its router ends with 244 violations of its own,
  nearly all spacing between supply wiring and clock nets on the tree's double-spacing rule,
  which sign-off's `drc` and `routing` do not flag. Whether the metal-only stage's held-wire
  route could serve it was not tried (`runs/die-24-run-of-record.rst`).
- A database written after an extraction in the same session fails sign-off's `routing` and
  `lvs` (die runs 16 and 23r); each ECO session therefore writes and streams before it
  extracts (die run 23s). Die run 24's second round wrote its database after the first round's
  extraction and a detailed route, and passed both; why the route mends it is not known.
- The die's configuration for a tile change (`signoff/eco_tile_change_top.toml`) waits for
  the first functional change. The trials of record are not functional changes.
- The tile's repair margins stand at 13 ps for setup and 12 ps for hold (10 and 10 in release
  1.1), which took 358 more hold buffers than release 1.1 (838 against 480).
- The die's draw of mutants leaves one survivor in every run of its function checks: mutant 17,
  bit 12 of `end_row` stuck at 0 in the row clip's `end_row > k` (`tile_intake`). With
  `first_row <= k` and an 8-bit height, `end_row` is under 4,096 whenever it is positive, so the
  bit is set only on a negative `end_row`, which stays negative without it: no input can expose
  the mutant, and no test can catch it. `make check-mutants-equivalent` (a CI step) proves with
  Yosys's equivalence passes that it changes no output or register of `tile_intake`, and fails
  with bit 0 in its place. Signoff's own proof does not decide it within its minute at the die.

Release 1.1 (`258fdbb`, the previous release) passed every sign-off check at both levels in its
run of record (tile run 11, die run 18). Its weaknesses, as written for it:

- The ECO's third session routes 42 nets again in 54 minutes, 51 of them in the detailed router,
  because the router visits the whole die in each pass (516 violations after the first pass, 280,
  279 and 11 after the next three, none after the fifth; die run 18). Routing only the nets that
  the first session touches, 550 to 7,551 of them, had not converged in three
  earlier trials (die runs 12 to 14), so that session still routes every signal net again.
- The margins are thin: the worst tile input edge is 39.5 ps against 40 ps on the flow's
  extraction, and flat setup in `func` is +3.0 ps (die run 18).
- The ECO's shared steps are procedures in `flow/lib/eco_cells.tcl` since `7a1eb82`, and the
  second session no longer streams a GDS that the third replaces; run at `7a1eb82` on a copy of
  die run 18's finish stage, the ECO gave the same netlist, DEF and GDS (die run 18r,
  `runs/die-18r-eco-steps.rst`). Release 1.2's changes to the flow (spares, repair margins,
  input buffers, the ECO's base copy, retry and rounds) are recorded in the run records of die
  runs 21, 23 and 24.
- On a new machine, `make signoff SIGNOFF_FLAGS=--record` from an empty build folder at
  `f1c5216` (the release 1.1 design with later changes to CI, the ECO scripts' form and the
  records) rebuilt both levels to the same signed-off figures: tile run 13 and die run 19, 15 steps
  passed, 0 failed, SIGNOFF PASS at both levels (die setup +19.3 ps, hold +4.8 ps), `runs/signoff.csv`
  unchanged, 4 h 52 min beside other runs (`runs/die-19-flat-shift.rst`). Tile run 12 had done the
  same for the tile at `9e32e20`.
- The global router's `-resistance_aware` option took the die's setup at global route from
  -45.7 to +8.7 ps in trial 16c; it has not been run through detailed routing.
- The tile's views read 27 to 33 ps better than flat timing in setup on the outputs, since one
  clock-to-output table serves setup and hold and carries the early derate. The paths from the
  tiles' outputs have 90.6 ps or more of setup in flat timing (die run 18).
- The top has 11,361 of its own instances against the plan's estimate of 16,000 (11,552 with
  release 1.2's spares); nothing is added to reach an estimate.
