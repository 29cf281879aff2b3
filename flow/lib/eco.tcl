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
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/6_eco_before.spef
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $build/6_eco_before.spef
}
report_stage_timing 6_eco_before

# Note every cell's master and place, fill left out
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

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

# Route every signal net again on a new global route. In a trial on die run 12, an incremental
# global route around the kept wires left 177,249 violations after the detailed router's first
# pass (3,920 for the same die routed from its guides), because the kept wires took the room that
# the 7,507 changed nets needed.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $build/reports/6_eco_congestion.rpt -verbose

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

# Fill again and write the finished views
set fillers {}
foreach flavour $::env(VT_LIST) {
  set tag [dict get {LVT L SLVT SL RVT R} $flavour]
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
write_verilog $build/6_final.v
write_def $build/6_final.def
save_stage 6_final

# Extract and report
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
report_cell_kinds
report_stage_timing 6_eco_after

# Stream the GDS again
source $::env(FLOW_DIR)/$::env(BLOCK)/gds.tcl
