# Routing
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/report.tcl
open_design $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Global route, with the kit's capacity reduction on every layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $build/reports/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_global_route

# Repair what the routed wires broke, then route in detail. A block that sets repair margins
# repairs slew on the routed wires too, since placement's estimate misses long detours.
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS)
if {$::env(REPAIR_DESIGN_ARGS) ne ""} {
  repair_design {*}$::env(REPAIR_DESIGN_ARGS)
}
detailed_placement
estimate_parasitics -global_routing
report_stage_timing 5_2_repaired
global_connect
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
save_stage 5_route
