# Die ECO, third session: tile input drivers sized on the routed wires
# The first session sizes these drivers on the finish stage's wires and then routes every net
# again, which moves the edges at the tile inputs: in die run 16b six of them came out over the
# views' 40 ps after its SLVT swaps. This session reads the extraction of the routed database,
# sizes each driver still over 90% of the limit on those wires, and routes only the nets of the
# cells that changed, around the kept wires.
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/eco_cells.tcl
source $::env(FLOW_DIR)/rast_top/tile_inputs.tcl
set ::env(TIMING_CORNERS) "slow typical fast"
open_design $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}
report_stage_timing 6_resize_before

# The edge limit at the tile's data inputs, and the target 10% inside it
set limit_ps [tile_input_limit_ps]
set target_ps [expr {0.9 * $limit_ps}]

# Size each driver up until its tile input is within the target. Returns how many drivers changed.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
proc size_tile_input_drivers {items target_ps sizes} {
  set sized 0
  foreach item $items {
    lassign $item pin driver slew
    if {[get_property $pin slew_max] <= $target_ps} {
      continue
    }
    set master [get_property $driver ref_name]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      puts "eco_resize: [get_full_name $pin] is driven by $master, which is left as it is"
      continue
    }
    foreach bigger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
      replace_cell $driver ${bigger}_ASAP7_75t_$flavour
      if {[get_property $pin slew_max] <= $target_ps} {
        break
      }
    }
    if {[get_property $driver ref_name] ne $master} {
      incr sized
    }
    puts [format "eco_resize: %s at %.1f ps, driver %s from %s to %s, now %.1f ps" [get_full_name $pin] $slew \
      [get_full_name $driver] $master [get_property $driver ref_name] [get_property $pin slew_max]]
  }
  return $sized
}

# Rounds: the first sizes every driver over the target; routing the changed nets again can move
# another input's edge (die run 23: u_tile2/fig_data[54] came out at 40.1 ps after a round that
# had not sized it), so each later round sizes the drivers of the inputs still over the limit, to
# the target, and routes their nets again. The session fails if an input stays over the limit.
set left [tile_inputs_over $target_ps]
for {set round 1} {$round <= 3} {incr round} {
  # Note every cell's master and place, and follow the changes in the global route from here on
  set before [eco_begin]
  set sized [size_tile_input_drivers $left $target_ps $sizes]
  report_stage_timing 6_resize_sized

  # Legalise with the unchanged cells locked, so that only the resized cells move
  set changed [eco_legalise_changed $before]

  # Route the nets of the changed cells again, around every other wire
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_resize: round $round: [llength $changed] cells resized, [dict size $nets] nets routed again"
  global_connect
  global_route -end_incremental
  eco_detailed_route $build/reports/6_resize_drc.rpt eco_resize
  fill_rows

  # Write the finished views, and then extract the written database, for the next round, the
  # report and the finished SPEF. The first round keeps the order of the session before rounds
  # (write, stream, extract): die run 23r, which extracted before writing, gave a database whose
  # sign-off failed routing and lvs, and the extraction's rewrite of the wires is the suspect.
  eco_write_finished
  source $::env(FLOW_DIR)/$::env(BLOCK)/gds.tcl
  read_extraction $build/6_final.spef 6_resize_after
  set left [tile_inputs_over $limit_ps]
  puts [format "eco_resize: round %d: %d tile inputs over %.0f ps after the routing" $round [llength $left] $limit_ps]
  foreach item $left {
    puts [format "eco_resize: %s at %.1f ps" [get_full_name [lindex $item 0]] [lindex $item 2]]
  }
  if {[llength $left] == 0 || $sized == 0} {
    break
  }
}
if {[llength $left] > 0} {
  error "eco_resize: [llength $left] tile inputs over [format %.0f $limit_ps] ps after $round rounds"
}
