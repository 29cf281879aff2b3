# Placement
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/report.tcl
open_design $build/3_1_gplace.odb
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
repair_design {*}$::env(REPAIR_DESIGN_ARGS)

# Legalise, and join new cells to the supplies
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup with ideal clocks. Repair design leaves the reset and scan enable as chains of
# buffers, which only this step rebuilds.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)

# Repair slew again where the block sets margins, because timing repair rebuilds long nets with
# no regard to the tile inputs' edge limits
if {$::env(REPAIR_DESIGN_ARGS) ne ""} {
  repair_design {*}$::env(REPAIR_DESIGN_ARGS)
}
detailed_placement
check_placement -verbose
global_connect

# Report at the slow corner with ideal clocks
estimate_parasitics -placement
report_cell_kinds
report_vt_mix
report_row_utilization 3_place
report_stage_timing 3_place
if {[setup_wns] < $::env(SETUP_SLACK_TARGET_PS)} {
  puts "timing: 3_place misses the placement target of $::env(SETUP_SLACK_TARGET_PS) ps"
}

# Layout picture
save_image -resolution 0.05 $build/3_place.png

save_stage 3_place
