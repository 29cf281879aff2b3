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

# Write the finished netlist, DEF and database
proc eco_write_finished {} {
  check_placement -verbose
  write_verilog $::build/6_final.v
  write_def $::build/6_final.def
  save_stage 6_final
  report_cell_kinds
}
