# Timing ECO on the finished database
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/report.tcl
open_design $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

# Extract, write the SPEF and read it back for each corner. On the same die the resizer found no
# slew violation on wires from extract_parasitics and 392 on the same wires read from SPEF, which is
# what sign-off reads. One set of RC rules serves every corner.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $::build/$name.spef
  }
  report_stage_timing $name
}

# Whether the extracted design meets setup, hold, slew and capacitance
proc eco_clean {} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "eco: $slew slew and $capacitance capacitance violations"
  return [expr {[setup_wns] >= 0 && [hold_wns] >= 0 && $slew == 0 && $capacitance == 0}]
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

read_extraction 6_eco_before

# Repair in rounds until the extracted design is clean. Each round routes its changes again, and
# the new wires can break what the round mended, such as the edge at a tile input.
for {set round 1} {$round <= $::env(ECO_ROUNDS) && ![eco_clean]} {incr round} {
  puts "eco: round $round"

  # Note every cell's master and place, and every net's pins, fill left out
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Follow the changes in the global route from here on
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -start_incremental

  # Repair on the extracted wires, after the block's own changes (eco_block_repairs in the block's
  # eco.tcl). The nets that change get estimates only.
  if {[info procs eco_block_repairs] ne ""} {
    eco_block_repairs
  }

  repair_design {*}$::env(REPAIR_DESIGN_ARGS)
  repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) -verbose

  # Legalise with the unchanged cells locked, so that only new and resized cells move
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: [llength $changed] cells new, resized or moved"
  set routed [expr {[llength $changed] > 0}]
  if {!$routed} {
    global_route -end_incremental
  } else {
    # Unroute the nets whose pins changed or moved, and those of the cells in the same row within
    # 1 um of a changed one, whose old wires can leave a new pin without an access point (DRT-1231)
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach $dbu
    set bucket_size [expr {5 * $dbu}]
    set buckets {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      for {set x [expr {[$box xMin] / $bucket_size}]} {$x <= [$box xMax] / $bucket_size} {incr x} {
        for {set y [expr {[$box yMin] / $bucket_size}]} {$y <= [$box yMax] / $bucket_size} {incr y} {
          dict lappend buckets $x,$y $inst
        }
      }
    }
    set near {}
    foreach inst $changed {
      set around [$inst getBBox]
      for {set x [expr {([$around xMin] - $reach) / $bucket_size}]} {$x <= ([$around xMax] + $reach) / $bucket_size} {incr x} {
        for {set y [expr {[$around yMin] / $bucket_size}]} {$y <= [$around yMax] / $bucket_size} {incr y} {
          if {![dict exists $buckets $x,$y]} {
            continue
          }
          foreach neighbour [dict get $buckets $x,$y] {
            set box [$neighbour getBBox]
            if {[$box xMax] > [$around xMin] - $reach && [$box xMin] < [$around xMax] + $reach
                && [$box yMax] > [$around yMin] && [$box yMin] < [$around yMax]} {
              dict set near $neighbour 1
            }
          }
        }
      }
    }
    set touched {}
    foreach inst [concat $changed [dict keys $near]] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    foreach net [$block getNets] {
      set name [$net getName]
      if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
        dict set touched $name $net
      }
    }

    # Route every signal net again from the global route when the change is large. In a trial on die
    # run 12, the kept wires around 7,507 unrouted nets left 177,249 violations after the detailed
    # router's first pass, against 3,920 for the same die with every net routed again. The global
    # router leaves what it cannot spread to the detailed router, which has the free tracks of the
    # routed design.
    set limit $::env(ECO_INCREMENTAL_NETS)
    if {[dict size $touched] > $limit} {
      puts "eco: [dict size $touched] nets touched, over $limit, so every signal net is routed again"
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    } else {
      puts "eco: [dict size $touched] nets touched and routed again"
    }
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_connect
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_eco_congestion.rpt

    # Route in detail. The router can stop on a pin that has lost its access point (DRT-1231): unroute
    # that pin's net and route again.
    for {set attempt 1} {1} {incr attempt} {
      set failed [catch {tee -variable route_log "detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1"} message]
      if {!$failed} {
        break
      }
      if {$attempt >= 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
        error $message
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      set net [[$inst findITerm $pin_name] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: $inst_name/$pin_name had no access point, [$net getName] unrouted"
    }
  }

  # Fill again and extract
  set fillers {}
  foreach flavour $::env(VT_LIST) {
    set tag [dict get {LVT L SLVT SL RVT R} $flavour]
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_$tag
    }
  }
  filler_placement $fillers
  global_connect
  if {!$routed} {
    break
  }
  read_extraction 6_eco_round$round
}

# Write the finished views
check_placement -verbose
write_verilog $build/6_final.v
write_def $build/6_final.def
save_stage 6_final
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
report_cell_kinds
report_stage_timing 6_eco_after

# Stream the GDS again
source $::env(FLOW_DIR)/$::env(BLOCK)/gds.tcl
