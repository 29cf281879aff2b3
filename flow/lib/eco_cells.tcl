# ECO steps shared by its sessions

# Note every cell's master and place, fill left out, and follow the changes in the global route
# from here on. Returns the notes for eco_legalise_changed.
proc eco_begin {} {
  remove_fillers
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  global_route -start_incremental
  return $before
}

# Legalise with the cells unchanged since eco_begin locked, so that only new, resized and moved
# cells move. Returns those cells.
proc eco_legalise_changed {before} {
  set block [ord::get_db_block]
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
  return $changed
}

# Route in detail. The router can stop on a pin that has lost its access point (DRT-1231), on a
# net that the session did not touch: unroute that pin's net and route again, up to three times.
# The die's third session stopped so in die run 21, on a D pin of the figure binner.
proc eco_detailed_route {report tag} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -variable route_log "detailed_route -output_drc $report -verbose 1"} message]
    if {!$failed} {
      # The router's own count, which holds clock nets to their non-default spacing; sign-off's
      # drc judges the GDS against the kit's deck
      set left [regexp -all -line {^violation type:} [read [set file [open $report]]]]
      close $file
      puts "$tag: the detailed router left $left violations ($report)"
      return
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
    puts "$tag: $inst_name/$pin_name had no access point, [$net getName] unrouted"
  }
}

# Write the finished netlist, DEF and database
proc eco_write_finished {} {
  check_placement -verbose
  write_verilog $::build/6_final.v
  write_def $::build/6_final.def
  save_stage 6_final
  report_cell_kinds
}

# Extract, write the SPEF and read it back for each corner, then report the stage's timing. On the
# same die the resizer found no slew violation on wires from extract_parasitics and 392 on the same
# wires read from SPEF, which is what sign-off reads. One set of RC rules serves every corner.
proc read_extraction {spef report} {
  if {![info exists ::extraction_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(TIMING_CORNERS) {
    read_spef -corner $corner $spef
  }
  report_stage_timing $report
}
