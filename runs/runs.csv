run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,util_pct,note
tile-01,rast_tile,place,9.2,0,14.9,,,3736.9,25505,53.4,first full-size placement; Han-Carlson carry map; 115.008 x 76.68 um L outline
die-01,rast_top,place,-18.3,-18.3,7.2,,,,7046,,tiles as 3_place views; scan unstitched; worst path scan_in to a tile scan pin
die-02,rast_top,cts,,,,,,,,,tree stopped with RSZ-0060 after 2873 hold buffers; tile views from 3_place had an unbuffered clk pin
tile-02,rast_tile,cts,11.3,0,10.0,,,3999.3,27148,51.2,scan chains by clock domain: 431 hold buffers (2193 in run 01); stopped before routing: scan_out[1] pin 7 nm from a VSS strap end
tile-03,rast_tile,place,10.3,0,14.7,,,3792.9,25580,48.6,121.488 x 81.0 um outline sized for 52% routed; row under the notch edge cut so no tile metal lies in the notch
tile-03,rast_tile,cts,10.6,0,9.8,,,3991.1,27032,51.1,384 hold buffers
tile-03,rast_tile,route,10.0,0,10.0,0,0,,,,global route -79.4 ps before repair; 48 buffers and 7 hold buffers added
die-03,rast_top,place,21.1,0,-7.8,,,1209.6,7178,10.3,16 scan chains of 2372-2373 flops with a west lead and an east tail and strips grouped by clock; scan_out false path removed; routed tile views (121.488 x 81 um)
die-04,rast_top,cts,10.0,0,9.8,,,1459.0,9617,12.3,spine trunk to four column taps; branches delayed to 654 ps at SS and tile pins 200 ps earlier; 379 delay and 1593 hold buffers (2283 with strips not grouped by clock)
die-05,rast_top,route,,,,329,,,,,global route stopped with overflow in the cells that hold the tile pin rows (115 um tile)
die-05,rast_top,route,9.8,0,10.0,0,,1508.9,10304,12.7,tile rows moved onto whole router cells; global route clean; detailed route stopped at pin access (DRT-0073) on tile pins inside the tile's box
die-06,rast_top,flat,25.5,0,-55.6,,,,,,flat func timing of the die after its tree (global-route parasitics) with the routed tile; tile registers clocked 60 ps before the top registers at SS; tile-to-top hold -37.7 ps
die-07,rast_top,flat-ir,,,,,,,,,first flat drop of die and eight tile grids at 1.25x read 80.6% VDD; not credible: the same set-up gives 19.6% on the tile alone against signoff 0.30%
tile-03,rast_tile,finish,25.5,0,6.9,0,0,3997.8,27095,51.2,extracted in the flow with the SPEF read back for each corner; GDS streamed in KLayout; views from the finished database
tile-04,rast_tile,signoff,23.4,0,6.9,0,0,3997.8,27095,51.2,SIGNOFF PASS (26 checks); power 20.1 mW; IR drop 0.30%; clock skew 18.3 ps; first run failed gatesim from all ones until the testbench was corrected
tile-05,rast_tile,eco,25.5,0,10.0,,0,,,,ECO trial on a copy: 16 hold buffers; incremental detailed route stopped with DRT-1231 on untouched scan inputs; full reroute on kept guides clean; not signed off
die-08,rast_top,route,2.5,0,10.0,0,0,,9665,,tile abstract opens four spacings round each pin (wide-metal rule 72 nm); pin access 1548 points none missing; detailed route 3835 to 0 markers in 74 min
die-08,rast_top,signoff,11.4,0,-4.8,0,0,1465.2,9665,,first die sign-off before ECO: routing lvs power (168.1 mW) ir (0.96%) drc pass; hold -4.8 ps at 3 endpoints; 111 slew pins; clock-pin slew 82.6 ps at 7 registers; tile assertions fired before reset in gatesim; tile scan inputs differ from RTL
die-09,rast_top,flat,-39.5,-1059.7,-4.7,,,,,,flat func timing of the routed die with parasitics on every tile (each read_spef -corner had replaced the last); tile and top registers within 6 ps; setup misses into u_tile3 and u_tile7 from view input arcs that assume a sharp edge
tile-06,rast_tile,streams,,,,,,,,,four further legal peak streams on the finished netlist; peak_windows 23.16 mW a tile at typical; 8.4% above the workload run; workload run 20.15 mW against signoff's 20.10 mW
die-10,rast_top,eco,12.0,0,8.3,0,0,1471.6,9737,,ECO: leaf clock buffer moved to its registers; slew and hold repair; reroute 80 min; sign-off after ECO: timing clocks gatesim drc lvs pass; 9 slew pins open; levels failed on kit cells doubled in the die GDS (stream fixed)
tile-07,rast_tile,signoff,4.4,0,6.9,0,0,3997.8,27095,51.2,run 04's database judged again: data inputs driven through 9 fF of notch wire; views keep the data inputs' driver with a 40 ps limit; scan_en live in shift; SIGNOFF PASS 27 checks; capture check catches the test_mode mutants
die-12,rast_top,place,33.1,0,-7.5,,,,9713,,reset register for each tile at its notch; scan inputs registered twice in the RTL; slew repaired 20% inside the limits again after timing repair; ideal clocks
die-12,rast_top,cts,-17.4,-59.6,9.9,,,,12775,,worst packet_data; a copy of the reset register for each column had missed by 3.1 ps into u_tile3 and one register for all tiles by 148.2 ps
die-12,rast_top,route,4.9,0,-6.8,0,0,,13284,,global route -35.1 ps then -5.9 ps after repair; detailed route 108 min to 0 markers; flow extraction
die-12,rast_top,signoff,4.9,0,-6.8,0,0,,13284,,before any ECO: equiv and rtl pass with every tile input; hold -6.8 ps at 2 scan hops; 128 slew pins (112 tile inputs over 40 ps); power 169 mW; drop 0.96%
die-12,rast_top,flat,-1.5,-1.5,-6.8,,,,,,flat setup -1.5 ps into u_tile7 from the west broadcast register; rst_n through every tile +43.6 ps or more; shift passes (hold +0.6 ps at FF)
die-12,rast_top,eco,4.9,0,-6.8,,,,,,trial ECO with its own extraction: slew repair found nothing (wire-load models); stopped in incremental global route with GRT-0116
die-12,rast_top,eco,,,,,,,,,second trial on a copy with sign-off's SPEF and -allow_congestion: 395 slew and 68 hold buffers; detailed route not finished at this commit; not judged
tile-08,rast_tile,place,8.1,0,14.9,,,,,,run of record from an empty build folder; constraints with 9 fF of notch wire on each data input
tile-08,rast_tile,route,22.9,0,8.0,0,0,4002.1,27192,51.2,global route -68.0 ps then +10.0 ps after repair; views carry the derates measured port by port
tile-08,rast_tile,signoff,22.9,0,8.0,0,0,4002.1,27192,51.2,make signoff with --record: SIGNOFF PASS 26 checks; 4 chains of 1127-1128 flops shift; SLVT 1.03% of all instances; power 20.08 mW
die-13,rast_top,place,15.8,0,-15.4,,,,10769,,tile views with derates; slew repaired 45% inside the limits
die-13,rast_top,cts,-7.3,-9.2,9.8,,,,14177,,1760 hold buffers
die-13,rast_top,route,-28.1,-134.8,-5.5,0,0,2008.1,15176,,global route -32.7 ps then -8.4 ps after repair; detailed route 127 min on 12 threads to 0 markers; slew repaired 45% inside the limits
die-13,rast_top,signoff,-28.1,-134.8,-4.3,0,,2008.1,15176,,before the ECO without drc mutants bench coverage: setup -28.1 ps west broadcast register to u_tile7 (12 endpoints); hold -4.3 ps at 2 scan hops; 199 slew pins (worst 82.9 ps u_tile2/test_mode); equiv rtl lvs routing gatesim pass; die chains shift
die-13,rast_top,flat,-21.3,-79.4,-4.8,,,,,,flat with tile run 08 before the ECO: setup into u_tile7 from the west broadcast register; hold on a top scan hop; shift hold -1.7 ps; flat drop at 1.25 x peak VDD 1.507% VSS 1.254%
die-13,rast_top,eco,10.2,0,10.0,,,,,,own extraction read back as SPEF: 959 slew buffers 165 resized 54 hold buffers; new global route of every net still in overflow iterations (49 of 50) when stopped; not judged
die-13a,rast_top,route,-5.6,-7.6,10.0,,,,,,trial to the global route repair only: repair 20% inside the limits; 7283 buffers; tile inputs 0 over 40 ps on the estimate; their drivers see up to 203.5 ps
die-13b,rast_top,place,-504.0,-1650.3,2.7,,,,,,trial: 60 ps transition limit on every top net; 11893 buffers in BUFx2 chains; stopped after the clock tree
die-13c,rast_top,route,3.0,0,10.0,,,,,,trial to the global route repair only: no BUFx2 for repair; 5849 buffers; clock tree +18.6 ps; tile inputs 0 over 40 ps on the estimate; drivers up to 190.2 ps
die-14,rast_top,cts,14.8,0,9.5,,,,14482,,tile clock drivers fed from the quarter buffers; broadcast entry 50 ps early; 201 delay buffers (404 in run 13); 886 hold buffers (1760)
die-14,rast_top,route,23.4,0,0.1,0,0,,11330,,global route -45.7 ps then +11.5 ps after repair; detailed route 66 min on 12 threads to 0 markers (first pass 4546); no BUFx2; slew repaired 20% inside the limits
die-14,rast_top,eco,15.7,0,10.0,0,0,1819.5,11361,,own extraction read back as SPEF: 298 steps up in tile input drivers to 36 ps; 31 hold buffers; 165 cells changed and 1279 nets touched; every net routed again in 66 min
die-14,rast_top,signoff,19.8,0,4.9,0,0,1819.5,11361,,after the ECO: setup hold drc lvs equiv rtl routing gatesim coverage mutants pass; 16 tile inputs over 40 ps (worst 47.9 ps u_tile3/fig_data[29]); levels failed while the tile's report was rewritten beside it
die-14,rast_top,flat,3.3,0,6.3,,,,,,flat with tile run 08 in both modes: func setup +3.3 ps hold +6.3 ps; shift hold +6.7 ps; flat drop at 1.25 x peak VDD 1.507% VSS 1.252%
die-14b,rast_top,eco,,,,,,,,,trial: second ECO round on die run 14 routing only its 550 touched nets around the kept wires; 134354 violations at 20% of the detailed router's first pass; stopped
die-13d,rast_top,eco,,,,,,,,,trial: ECO on die run 13 routing only its 7551 touched nets (cells within 1 um of 435 changed ones) around the kept wires; 95097 violations at 40% of the detailed router's first pass; stopped
die-15,rast_top,eco,1.0,0,4.7,0,0,,11361,,ECO on die run 14's database before its ECO with the tile input drivers sized to 28 ps: 1553 steps; 513 cells changed; every net routed again in 77 min; sign-off stopped after 4 minutes: slew 3 tile inputs over 40 ps at SS and 20 pins over 320 ps at FF; slack passes; drc lvs and later checks not run
die-14c,rast_top,eco,,,,,,,,,trial: ECO on die run 14's database before its ECO with a rule of double width and spacing on M2 to M7 for the 572 nets to tile inputs 30 um or more from their drivers; 298 steps and 165 cells changed as in die run 14; the incremental global route took 30 min and dropped the rule on 28 nets (GRT-0273); detailed router's first pass 9371 violations at 40% and 13454 at 50% after 50 min on 6 threads; stopped after 84 min
die-14d,rast_top,eco,11.2,0,8.3,,,,,,trial: SLVT swap on die run 14's finished database (replace_cell with the same footprint and wires kept) of the LVT drivers of tile inputs over 36 ps; 49 drivers swapped; tile inputs over 40 ps at SS from 16 to 6 and worst from 47.9 to 43.0 ps (u_tile3/fig_data[29]); setup +11.2 ps and hold +8.3 ps in that session both before and after the swap; swapping the cells ahead of them too changed nothing
tile-09,rast_tile,route,22.9,0,8.0,0,0,4002.1,27192,51.2,run of record at 5c22738 from an empty build folder on a new machine; identical to tile run 08; 55 min from synthesis to views on 8 threads (detailed route 44 min)
tile-09,rast_tile,signoff,22.9,0,8.0,0,0,4002.1,27192,51.2,make signoff with --record: SIGNOFF PASS 26 checks; signoff --release on the same build SIGNOFF PASS 27 checks in 36 min; peak_windows 23.16 mW; scan 4 chains shift; SLVT 1.03%
die-16,rast_top,route,23.4,0,0.1,0,0,,11330,,run of record at 5c22738 from an empty build folder; same figures as die run 14 at every stage; detailed route stage 72 min on 12 threads (first pass 4546)
die-16,rast_top,eco,11.2,0,8.3,0,0,,11361,,298 steps up in tile input drivers to 36 ps; 31 hold buffers; 165 cells changed; 11231 signal nets routed again; 49 tile input drivers swapped to SLVT after routing; 6 tile inputs over 40 ps (worst 43.0 ps); 79 min; database written after the extraction without the router's patches
die-16,rast_top,signoff,,,,,,,,,stopped in DRC: routing failed (12212 minimum-area and corner-spacing faults on M2 to M6 from the lost patches) and lvs failed (2 wires missing from the GDS); slack and 20 other checks passed; slew 6 tile inputs over 40 ps (worst 43.0 ps u_tile3/fig_data[29])
die-16b,rast_top,eco,11.2,0,8.3,0,0,1819.5,11361,,second pass of the run of record at fbb235e in the same build: finish again from die run 16's routed database and the ECO again; same sizing and routing as die run 16 (76 min); routed database written before the extraction; 49 SLVT swaps applied to it in a second session (48 s)
die-16b,rast_top,signoff,19.8,0,4.9,0,0,1819.5,11361,,SIGNOFF OPEN 27 checks with --record: routing lvs drc slack levels mutants pass; 6 tile inputs over 40 ps at SS (worst 43.0 ps u_tile3/fig_data[29]); scan 16 chains xprop vt die-final pass; power 168.3 mW; drop 0.958% VDD 0.953% VSS
die-16b,rast_top,flat,3.3,0,6.3,,,,,,flat with tile run 09 in both modes: func setup +3.3 ps hold +6.3 ps; shift hold +6.7 ps; flat drop at 1.25 x peak VDD 1.507% VSS 1.252% (241.2 mW)
die-16c,rast_top,global_route,-46.8,,,0,,,,,trial: M3 closed to the global router inside the eight notches on die run 16's clock-tree database (M1 to M3 closed: -50.2 ps; M3 at 0.6: -61.1 ps; as built: -45.7 ps); tile inputs over 40 ps on the global route's parasitics at SS 160 as built and 261 (266; 216); vertical runs spread across the notch and wire length +3.3%; not adopted
tile-10,rast_tile,route,22.9,0,8.0,0,0,4002.1,27192,51.2,make signoff from an empty build folder at b798378 to its end (18:41 to 22:55); identical to tile run 09; 54 min from synthesis to views on 8 threads
tile-10,rast_tile,signoff,22.9,0,8.0,0,0,4002.1,27192,51.2,SIGNOFF PASS 27 checks with lock judged; runs/signoff.csv unchanged; scan 4 chains; SLVT 1.03%; peak_windows 23.16 mW; tile drop 0.306% VDD 0.283% VSS
die-17,rast_top,route,23.4,0,0.1,0,0,,11330,,same run at b798378; identical to die run 16; detailed route stage 66 min on 12 threads
die-17,rast_top,eco,11.2,0,8.3,0,0,1819.5,11361,,same 298 sizing steps and 49 SLVT swaps as die run 16b; 6 tile inputs over 40 ps (worst 43.0 ps); 61 min
die-17,rast_top,signoff,19.8,0,4.9,0,0,1819.5,11361,,SIGNOFF OPEN 28 checks passed with lock judged; electrical open on the same 6 tile inputs; runs/signoff.csv unchanged; 15 steps of make signoff passed
die-17,rast_top,flat,3.3,0,6.3,,,,,,flat timing and flat drop as die run 16b: func +3.3/+6.3 ps; shift hold +6.7 ps; VDD 1.507% VSS 1.252% at 1.25 x peak; make handoff 26 s
die-17b,rast_top,eco,9.6,0,8.2,0,0,1820.5,11361,,ECO third session (flow/rast_top/eco_resize.tcl of bcf5749) by hand on a copy of die run 17's build: 21 tile input drivers sized on the routed wires; 42 nets routed again (516 violations after the first pass then 280 then 279 then 11; none after the fifth); 69 min on 12 threads; no tile input over 40 ps (worst 39.5 ps)
die-17b,rast_top,flat,3.0,0,6.3,,,,,,flat timing with tile run 10: func setup +3.0 ps hold +6.3 ps; shift hold +6.7 ps; through the tiles' outputs +90.6 ps or more; flat drop at 1.25 x peak VDD 1.507% VSS 1.252% (241.2 mW)
tile-11,rast_tile,route,22.9,0,8.0,0,0,4002.1,27192,51.2,make signoff from an empty build folder at 258fdbb to its end (01:01 to 05:35); identical to tile runs 09 and 10; 43 min from synthesis to views on 8 threads
tile-11,rast_tile,signoff,22.9,0,8.0,0,0,4002.1,27192,51.2,SIGNOFF PASS 27 checks with lock judged; runs/signoff.csv unchanged; release bars SIGNOFF PASS 28 checks on the same build (35 min on 3 jobs); scan 4 chains; SLVT 1.03%; peak_windows 23.16 mW; tile drop 0.306% VDD 0.283% VSS
die-18,rast_top,route,23.4,0,0.1,0,0,,11330,,same run at 258fdbb; identical to die runs 16 and 17; route stage 63 min on 12 threads
die-18,rast_top,eco,9.6,0,8.2,0,0,1820.5,11361,,three sessions by make's eco rule: same 298 sizing steps and 49 SLVT swaps as die run 17 (54 min and 35 s); third session 21 drivers resized and 42 nets routed again (54 min); no tile input over 40 ps (worst 39.5 ps); netlist and DEF identical to die run 17b
die-18,rast_top,signoff,19.3,0,4.8,0,0,1820.5,11361,,SIGNOFF PASS 29 checks with --record and lock judged; runs/signoff.csv unchanged; 15 steps of make signoff passed (4 h 34 min); scan 16 chains xprop 4 vt 2.18% die-final 1855 pass; make handoff 25 s 34 files; release bars SIGNOFF PASS 30 checks on the same build (100 min on 3 jobs)
die-18,rast_top,flat,3.0,0,6.3,,,,,,flat timing with tile run 11: func setup +3.0 ps hold +6.3 ps; shift hold +6.7 ps; through the tiles' outputs +90.6 ps or more; flat drop at 1.25 x peak VDD 1.507% VSS 1.252% (241.2 mW)
die-18r,rast_top,eco,9.6,0,8.2,0,0,1820.5,11361,,the ECO at 7a1eb82 (shared steps in flow/lib/eco_cells.tcl; no GDS in the second session) on a copy of the finish stage of die run 18: same 49 swaps and 21 resized drivers; netlist DEF and GDS identical to die run 18 (SPEF apart from its date line); sessions 60 min 24 s and 51 min
tile-12,rast_tile,signoff,22.9,0,8.0,0,0,4002.1,27192,51.2,make signoff from an empty build folder at 9e32e20 on a new machine; tile steps to their end (build 49 min on 8 threads); SIGNOFF PASS 27 checks; runs/signoff.csv unchanged; scan SLVT floorplan drop and peak stream figures equal to tile run 11; die build stopped in routing
tile-13,rast_tile,signoff,22.9,0,8.0,0,0,4002.1,27192,51.2,make signoff from an empty build folder at f1c5216 on this machine; build 45 min on 8 threads; SIGNOFF PASS 27 checks; scan SLVT floorplan drop and peak stream checks pass with tile run 11's figures
die-19,rast_top,eco,,,,,,,,,make signoff at f1c5216: die build 20:47 to 23:47 with its three ECO sessions; the die's own checks (scan xprop vt die-final) pass; flat check at 9921c14 on its netlist and SPEF: every register clocked in shift (1922 top and 36072 tile) against 606 and 27880 with test_mode held; shift hold +6.3 ps FF; func setup +3.0 ps hold +6.3 ps
tile-14,rast_tile,signoff,23.7,0,8.7,0,0,4047.8,27572,51.8,first tile with spares (20 groups; 4 threads; not a run of record); SIGNOFF FAIL on slew only: 20 pins of one BUFx10 on 109 pins at 328.6 ps against 320 ps; spare scan (4549 flops) and floorplan checks pass
die-20,rast_top,cts,8.7,0,10.0,,,,,,die with 12 spare groups through its clock tree on tile run 13's views (4 threads); 1946 flops with 24 spare flops on clk; spare check passes after gplace place and cts
metal-eco-01,rast_tile,eco,22.9,0,8.0,0,0,,,,metal-only trial on a development copy of tile run 13's build with two stand-in inverters: 3 nets routed with all other nets held; second route after the router's checker found one M3 corner spacing; signoff frozen equiv timing routing drc lvs pass; nets_rerouted 3
tile-15,rast_tile,signoff,21.3,0,7.2,0,0,3998.4,27588,51.2,tile with spares and fanout limited to 64 for repair (8 threads; not a run of record); no slew or capacitance over a limit (worst 303.3 ps); 27 checks pass; electrical failed only on tile run 14's stale pending row (now removed); setup and hold 1.6 and 0.8 ps below release 1.1
tile-16,rast_tile,signoff,27.9,0,9.4,0,0,4022.6,27913,51.5,first attempt at the release 1.2 run of record (make signoff at 9eaddde; repair margins 13 and 12 ps); SIGNOFF PASS 27 checks and 28 with --release; spare scan floorplan Vt peak-stream (23.58 mW) and drop checks pass; views give rst_n 10.8 fF and scan_en 2.3 fF
die-21,rast_top,eco,-21.3,-21.3,5.9,,,,,,first attempt at the release 1.2 run of record at 9eaddde: die with spares on tile run 16's views; rst_n of 6 tiles at 75 to 85 ps before the ECO; first ECO session setup -21.3 ps at u_tile2/rst_n; third session stopped with DRT-1231 on an untouched pin; not signed off
metal-eco-02,rast_tile,eco,27.8,0,9.4,0,0,4022.6,,51.5,tile trial eco/trial_tile on tile run 16 (a tile with spares): 4 nets routed with all other nets held in 495 s; SIGNOFF PASS 28 checks with frozen 0 changes and nets_rerouted 4; the die's trial not run
tile-17,rast_tile,finish,26.2,0,10.0,0,0,4022.9,,51.5,tile at c89c439 on 4 threads (not a run of record): every data input on one held BUFx2; views give rst_n 0.54 fF and no input over 0.91 fF; the held buffers missed their supplies so sign-off failed grid and ir on 274 pins
die-22,rast_top,groute,11.8,0,10.0,,,,,,die with spares to global route on tile run 17's views (8 threads; stopped in detailed routing): each tile's rst_n again on one BUFx6f at the notch mouth; clock tree +19.0 and +9.8 ps
tile-18,rast_tile,signoff,26.2,0,10.0,0,0,4022.9,,51.5,tile at 2e5d630 on 8 threads (not a run of record): held input buffers joined to the supplies; views within 1.5 fF; sign-off 27 of 28 checks pass (grid and ir included) and record fails only against release 1.1's committed power (20.51 against 20.08 mW)
tile-19,rast_tile,signoff,26.2,0,10.0,0,0,4022.9,27916,51.5,second attempt at the release 1.2 run of record (make signoff --record at 9e375c5; 8 threads; 47 min to views); SIGNOFF PASS 27 checks; spare scan floorplan Vt peak-stream (23.58 mW) and drop (0.304/0.321%) checks pass; views within 1.5 fF
die-23,rast_top,signoff,22.6,0,8.5,0,0,1847.3,11552,,second attempt at the release 1.2 run of record at 9e375c5 on tile run 19's views; die to GDS in 2 h 41 min; SIGNOFF FAIL on electrical only: u_tile2/fig_data[54] slew 40.05 ps against 40 ps after the ECO's third session; flat func +25.6 ps setup +8.4 ps hold; flat drop 1.563/1.257%
metal-eco-03,rast_tile,eco,26.2,0,10.0,0,0,4022.9,,51.5,tile trial eco/trial_tile on tile run 19: 4 nets routed with all other nets held in 724 s; SIGNOFF PASS 28 checks with frozen 0 changes and nets_rerouted 4; sink setup 225.9 to 168.7 ps
metal-eco-03t,rast_top,eco,,,,,,,,,die trial eco/trial_top on die run 23: sink 317 um from group g03; held-wire route left one M3 corner spacing to a held net after three routes; stage failed before writing
die-23r,rast_top,eco,22.6,0,9.4,,,,,,third ECO session with rounds (116747b) run alone on a copy of die run 23's finished die: one round sized 6 drivers and routed 12 nets; no tile input over 40 ps and the router left 0 violations; sign-off passed electrical slack and equiv but failed routing (1306 corner spacings and 10943 minimum areas) and lvs (2 wires missing from the GDS); stopped before drc
metal-eco-03t2,rast_top,eco,22.6,0,8.5,,,,,,die trial eco/trial_top at 23ccd41 on die run 23 with its sink bounded to 25 um (tile_reset_n[3] 5.3 um away): 4 nets routed clean in 447 s; sign-off frozen 0 changes nets_rerouted 4 equiv slack routing drc lvs pass; fails electrical (the base's pin) levels (no tile report in that checkout) and record
die-23s,rast_top,eco,,,,,,,,,third ECO session at 96704cf (rounds; write and stream before extraction) run alone on a copy of die run 23's finished die on 6 threads in 3152 s: one round sized 6 drivers and routed 12 nets; router 0 violations; 0 tile inputs over 40 ps; signoff --only routing lvs pass (die run 23r failed both with extraction before writing)
tile-20,rast_tile,signoff,26.2,0,10.0,0,0,4022.9,27916,51.5,release 1.2 run of record (make signoff --record from an empty folder at 96704cf; second pass at ccb5df0 on the same build); same netlist and DEF as tile run 19; 42 min to views; SIGNOFF PASS 27 checks; spare scan floorplan Vt peak-stream (23.58 mW) and drop (0.304/0.321%) checks pass
die-24,rast_top,signoff,22.6,0,8.5,0,0,1847.4,11552,,release 1.2 run of record on tile run 20's views; die to GDS in 3 h 8 min; third ECO session in two rounds (19 then 1 driver; u_tile2/fig_data[54] 40.1 to 33.4 ps); SIGNOFF PASS 29 checks at ccb5df0 (the first pass at 96704cf failed only on two stale pending rows); worst tile input 38.1 ps
metal-eco-04,rast_tile,eco,26.2,0,10.0,0,0,4022.9,,51.5,tile trial of record eco/trial_tile on tile run 20: 4 nets routed with all other nets held in 502 s; SIGNOFF PASS 28 checks with frozen 0 changes and nets_rerouted 4; sink setup 225.9 to 168.7 ps
metal-eco-04t,rast_top,eco,22.6,0,8.5,0,0,1847.4,,,die trial of record eco/trial_top on die run 24: sink tile_reset_n[3] 5.3 um from group g03; 4 nets routed clean in 430 s; SIGNOFF PASS 30 checks with frozen 0 changes nets_rerouted 4 and levels on tile run 20's report
die-23t,rast_top,eco,,,,,,,,,one-session-a-round third ECO session (6c2046b) as round 2 on a copy of die run 23's finished die on 4 threads: sized u_tile2/fig_data[54]'s driver and routed 2 nets; stopped in its detailed route once die run 24's second round had passed routing and lvs; no result; reverted by 124c1a9
tile-21,rast_tile,signoff,26.2,0,10.0,0,0,4022.9,27916,51.5,release 1.2 in one pass (make signoff --record from an empty folder at c6f6fc0 on a new machine; 24 min to views); runs/signoff.csv unchanged; SIGNOFF PASS 27 checks and 28 with --release; own checks pass with tile run 20's figures
die-25,rast_top,signoff,22.6,0,8.5,0,0,1847.4,11552,,release 1.2 in one pass on tile run 21's views; die to GDS in 1 h 35 min (third ECO session 19 then 1 driver as in die run 24); SIGNOFF PASS 29 checks; whole pass 17 steps passed in 2 h 25 min; runs/signoff.csv unchanged
