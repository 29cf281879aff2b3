# Homburg-RAST

Homburg-RAST is the supersampled rasterizer die of a multi-beam mask writer's data path.
Fractured trapezoids arrive on a 128-bit figure link, and each of eight hardened tiles (one
for each beam-group stripe) draws them into a window of 8 x 8 subpixels per pixel held in
flops, combining by XOR or OR at one figure a cycle. Popcount trees and a dose table reduce
each pixel to 4-bit gray, and the top gathers 32 gray pixels a cycle onto a 128-bit stream to
the blanking drivers. The die is built in ASAP7 at 1.1 GHz: eight copies of the L-shaped tile
`rast_tile` in two mirrored rows, and the top `rast_top` in the spine between them.

![The routed die of run 18, M1 to M6: eight L-shaped tiles in two mirrored rows, the top's wires entering each notch from the spine](runs/die-18.png)

The design is signed off at commit `258fdbb`. `make signoff SIGNOFF_FLAGS=--record` ran from a
clean checkout of it with an empty build folder on this machine, once to its end (tile run 11
and die run 18, `runs/die-18-run-of-record.rst`, 01:01 to 05:35, both levels to GDS with the
die's ECO in 3 h 44 min): 15 steps passed, both levels gave SIGNOFF PASS (the tile 27 checks, the
die 29), the project's own checks passed, and `signoff/pending` holds no row. `signoff run
--release` then passed on both levels on that build (the tile 28 checks, the die 30), and
`make handoff` gathered the hand-off from it. This is release 1.1; release 1.0 was commit
`b798378`, whose die missed the tile views' 40 ps edge at 6 tile inputs.

- The tile `rast_tile`: SIGNOFF PASS (27 checks) in tile run 11, with its own scan, Vt,
  floorplan, peak-stream and drop checks passing; the same figures as tile runs 09 and 10.
- The die `rast_top`: SIGNOFF PASS (29 checks) in die run 18: setup +19.3 ps at SS and hold
  +4.8 ps at FF in both modes, slew (every tile input under the views' 40 ps), DRC, LVS,
  routing, equivalence with every tile input, the RTL check, the gate-level runs, coverage,
  mutants and `levels`; its own checks (scan shift of all 16 chains, four-state reset, flat
  timing across both levels in both modes, SLVT share, floorplan and channels, flat drop at 1.25
  times the peak) pass. Its netlist and DEF are the same files as those of die run 17b, which
  applied the ECO's third session by hand.

Release 1.2 is open at the head of `main` and is not signed off. It puts spare cells into both
levels' base layers (20 groups in the tile, 12 in the top; specification, section Spare cells)
and adds a metal-only change stage (`make metal-eco`). Two attempts at its run of record have
failed at the die. The second, `make signoff SIGNOFF_FLAGS=--record` from an empty build folder
at `9e375c5` (tile run 19 and die run 23, `runs/die-23-run-of-record.rst`), signed off the tile
(SIGNOFF PASS, 27 checks; setup +26.2 ps, hold +10.0 ps, 51.5% over the L) and built the die to
GDS, whose sign-off passed 28 of 29 checks: `electrical` failed on one tile input,
`u_tile2/fig_data[54]`, at 40.05 ps against the views' 40 ps, which the ECO's third session had
reported and let pass. The die's other figures are above release 1.1's (setup +22.6 ps, hold
+8.5 ps; flat setup +25.6 ps and hold +8.4 ps between registers). The session now sizes and routes
in rounds and fails rather than pass such a pin on (`116747b`, `453ef13`); not yet run in the flow.
`signoff/pending` lists that miss, one row for each mode, until a run of record passes it. The tile's metal-only trial on
tile run 19 passed its full sign-off; the die's trial failed in its routing with a sink 317 um
from its group, and routed clean once the sink was bounded to 25 um (`23ccd41`,
`runs/metal-eco-03.rst`). The figures below remain those of release 1.1 unless a row names
another run.

The RTL was frozen at commit `374bcae`. Since then the tile's assertions judge only after a reset
(commits `abcfe4c` and `ba6b7d6`), and the top gained a reset register for each tile and two scan
input registers for each die chain (die run 12, design review rows R12 to R14). The testbench
covers 100% of the RTL's lines and branches.

## Targets and measured results

Each figure names its run and the commit whose flow produced it. Tile run 11 and die run 18 are
the run of record at `258fdbb`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, tile | 909 ps at SS 0.63 V 100 C, 27 ps setup and 8 ps hold uncertainty, 5% OCV | setup +22.9 ps (SS), hold +8.0 ps (FF), both modes, extracted | signoff, tile run 11 (`258fdbb`) |
| Clock, die | as above | setup +19.3 ps (SS), hold +4.8 ps (FF), both modes, extracted | signoff, die run 18 (`258fdbb`) |
| Clock, flat across both levels | as above | setup +3.0 ps (SS), hold +6.3 ps (FF) in `func`; hold +6.3 ps (FF) in `shift`, every register of both levels clocked in both modes | `scripts/flat_timing.tcl` at `9921c14` on die run 19 (`f1c5216`, the same design as `258fdbb`) with tile run 13 (`runs/die-19-flat-shift.rst`); die run 18 gave the same `func` figures and +6.7 ps in `shift` with the gated registers left unclocked |
| Slew | Liberty limits, 40 ps at the tile's data inputs | both levels pass; worst tile input 39.5 ps at SS on the flow's extraction (6 over, worst 43.0 ps, before the ECO's third session) | signoff, tile run 11 (`258fdbb`), die run 18 (`258fdbb`) |
| Gray pixels per cycle at the die | at least 32 | 32.00 | testbench `+test=workload`, signoff (bench), tile run 11 (`258fdbb`) |
| Close to last gray pixel | at most 20 cycles | 18 | testbench `+test=workload`, signoff (bench), tile run 11 (`258fdbb`) |
| Figure input, pixel output delay | 500 ps, 455 ps | met in the die's sign-off (port budgets from the mean clock arrival) | signoff, die run 18 (`258fdbb`) |
| Tile utilization | 52% | 51.2% routed over the L | `make check-floorplan-final`, tile run 11 (`258fdbb`) |
| Channels between tiles | at most 10 um | 2.352 um (tile pitch 123.84 um) | `make check-die-final`, die run 18 (`258fdbb`) |
| Scan chains, die | 16, balanced within 1% | 2,374 to 2,375 flops (0.04% apart), every chain shifts | `make check-scan-top`, die run 18 (`258fdbb`) |
| SLVT share per level | at most 35% of instances | tile 1.03%, top 2.18% (2.65% of its logic cells) | `make check-vt-tile`, `check-vt-top`, tile run 11 (`258fdbb`), die run 18 (`258fdbb`) |
| Static IR drop, tile share at 1.0 x | 0.8% | 0.306% VDD, 0.283% VSS (20.1 mW) | signoff and `make check-flat-ir-tile`, tile run 11 (`258fdbb`) |
| Static IR drop, top share at 1.0 x | 1.6% | 0.958% VDD, 0.953% VSS from the bumps to the tile pins (168.3 mW) | signoff, die run 18 (`258fdbb`) |
| Static IR drop at 1.25 x peak power, flat | at most 3% per rail | VDD 1.507%, VSS 1.252% (241.2 mW, bumps only), worst in `u_tile3` | `make check-flat-ir`, die run 18 (`258fdbb`) with tile run 11 (`258fdbb`) |
| Peak workload power per tile | reported from extracted netlist activity | 23.16 mW (`peak_windows`, typical corner), 8.5% above the testbench's workload | `make check-peak-streams`, tile run 11 (`258fdbb`) |
| Tile size | 26,000 instances (estimate) | 26,428 cells after synthesis, 27,192 placed | tile run 11 (`258fdbb`) |
| Top size | 16,000 instances (estimate) | 6,093 cells after synthesis, 11,361 placed with its repeaters, clock and hold buffers | die run 18 (`258fdbb`) |
| Die | about 224,000 instances placed | 228,897 (8 x 27,192 + 11,361), taps and fill aside | die run 18 (`258fdbb`) |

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
passed, 0 failed). The tile's CI step also runs the spare check, and judges every
endpoint in `shift`, and `check-mutants-equivalent` proves the die's equivalent survivor.

| Command | What it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs its twelve runs (the reset run ends with a capture check) |
| `make cases` | writes the testbench's stimulus and expected files from the reference model |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `finish`, `views` | one flow stage, `BLOCK=rast_tile` or `BLOCK=rast_top`, into `build/BLOCK/` |
| `make ci-tile` | the tile through placement with the flow's checks, the floorplan check and the spare check |
| `make check-spares`, `check-spares-tile`, `check-spares-top` | the spare groups of the placed tile (`BLOCK=`), or of each finished level: every group present and whole in LVT, fixed at its planned site, inputs on its own ties, outputs open, flops on `clk` ahead of every clock gate and in a chain, none in a blockage (the tile's notch); `--fault delete` or `--fault gate` breaks one group to show that it fails |
| `make eco BLOCK=rast_top` | the die's ECO on its finished database, once for each finished database, always from the finish stage's copy `6_pre_eco.odb`: `flow/rast_top/eco.tcl` (repair, every net routed again), `flow/lib/eco_write.tcl` (the changes that keep every wire), then `flow/rast_top/eco_resize.tcl` (tile input drivers sized on the routed wires and only their nets routed again, in up to three rounds until no tile input is over the views' edge, failing otherwise, and the GDS), with their shared steps in `flow/lib/eco_cells.tcl` |
| `make signoff` | both levels from a clean checkout to GDS, the die's ECO, `signoff run` on each level, and the project's own checks below, side by side where their inputs allow (`SIGNOFF_PARALLEL`, logs in `build/signoff_steps/`); a step whose earlier steps failed counts as failed and does not run; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; outside CI: 4 h 34 min on this machine at `258fdbb` (run of record, tile run 11 and die run 18; both levels to GDS with the die's three ECO sessions in 3 h 44 min) |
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

Release 1.2 (spare cells and metal-only changes) is open:

- No run of record with spares at both levels. The second attempt at `9e375c5` (tile run 19, die
  run 23, `runs/die-23-run-of-record.rst`, 4 h 9 min to its end) signed off the tile and failed
  the die's `electrical` check on one pin: `u_tile2/fig_data[54]` at 40.05 ps against 40 ps at
  SS. The ECO's third session sized the 19 drivers over 36 ps on the routed wires, and routing
  their nets again (with one DRT-1231 retry) moved this input from under 36 ps to 40.1 ps, which
  the session printed and passed on. `116747b` makes the session size and route in rounds, at
  most three, and fail if an input stays over 40 ps. Run alone on a copy of die run 23's
  finished database (die run 23r), one round sized `fig_data[54]`'s driver and left no input over
  40 ps, and sign-off's `electrical`, `slack` and `equiv` passed on it, but `routing` (1,306 corner
  spacings, 10,943 minimum areas) and `lvs` (2 wires missing from the GDS) failed, though the
  session's router left no violation. The cause is not found; that version extracted before it
  wrote the database, unlike the session before, and `453ef13` restores the old order (write,
  stream, extract) in every round. Neither change has run in the flow's own sequence yet.
- Before-and-after figures of that run against release 1.1 (its record has the table): tile setup
  +26.2 ps and hold +10.0 ps (+22.9, +8.0), die +22.6 ps and +8.5 ps (+19.3, +4.8), flat setup
  +25.6 ps and hold +8.4 ps between registers (+3.0, +6.3), worst tile-input edge 40.1 ps on the
  flow's extraction (39.5), 51.5% over the L (51.2%), 27,916 tile and 11,552 top logic cells
  (27,192, 11,361), 234,880 die instances (228,897), `peak_windows` 23.58 mW a tile (23.16), flat
  drop 1.563% VDD and 1.257% VSS at 1.25 times the peak (1.507%, 1.252%), tile build 47 min and
  die build 2 h 41 min. These are figures of a die that is not signed off.
- The die's third session's router ended with 244 violations of its own, nearly all spacing
  between supply wiring and clock nets on the tree's double-spacing rule; sign-off's `drc` and
  `routing` pass on that GDS. The first session's route ends with none.
- The die's metal-only trial (`eco/trial_top`) failed on die run 23 as first written: its sink,
  the nearest spine register with 100 ps of slack, stood 317 um from the group, and the held-wire
  route left a corner spacing to a held neighbour on M3 after three routes; no net was changed,
  since the stage stops before it writes. `23ccd41` bounds the sink to 25 um from its group; the
  trial then took `tile_reset_n[3]`, 5.3 um away, and routed its 4 nets clean in 447 s with
  every other net, cell and pin as in the base; its sign-off passed `frozen` (0 changes),
  `equiv`, `slack`, `routing`, `drc` and `lvs` with `nets_rerouted` 4, and failed on the base's
  slew pin, on `levels` (no tile sign-off in that checkout's build folder) and on `record` (no
  first `--record` row), so it is not signed off (`runs/metal-eco-03.rst`).
  The tile's trial on tile run 19 passed its full sign-off (SIGNOFF PASS, 28 checks; `frozen` 0
  changes, `nets_rerouted` 4, setup +26.2 ps and hold +10.0 ps; through the sink 225.9 to 168.7 ps
  of setup, 724 s), and the die timed flat with the changed tile passes in both modes with die
  run 23's slacks (`make metal-eco-flat-timing`), but no trial is of record until the run is. The
  die's configuration for a tile change
  (`signoff/eco_tile_change_top.toml`) waits for the first functional change.
- The tile's repair margins stand at 13 ps for setup and 12 ps for hold (10 and 10 in release
  1.1), which took 358 more hold buffers than release 1.1 (838 against 480).
- The die's draw of mutants leaves one survivor in every run of its function checks: mutant 17,
  bit 12 of `end_row` stuck at 0 in the row clip's `end_row > k` (`tile_intake`). With
  `first_row <= k` and an 8-bit height, `end_row` is under 4,096 whenever it is positive, so the
  bit is set only on a negative `end_row`, which stays negative without it: no input can expose
  the mutant, and no test can catch it. `make check-mutants-equivalent` (a CI step) proves with
  Yosys's equivalence passes that it changes no output or register of `tile_intake`, and fails
  with bit 0 in its place. Signoff's own proof does not decide it within its minute at the die.

Release 1.1 (`258fdbb`) passes every sign-off check at both levels in its run of record (tile run
11, die run 18). What remains of it are weaknesses, not misses:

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
  input buffers, the ECO's base copy and retry) are listed above.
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
- The top has 11,361 of its own instances against the plan's estimate of 16,000; nothing is added
  to reach an estimate.
