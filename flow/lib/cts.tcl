# Clock tree
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/report.tcl
open_design $build/3_place.odb
estimate_parasitics -placement

# Build the tree by the block's settings
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Repair clock wires, then setup and hold
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) -verbose
if {$::env(REPAIR_DESIGN_ARGS) ne ""} {
  repair_design {*}$::env(REPAIR_DESIGN_ARGS)
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_cell_kinds
report_vt_mix
report_row_utilization 4_cts
report_clock_skew -scenes slow
report_stage_timing 4_cts
save_stage 4_cts
