# Global placement
source $::env(FLOW_DIR)/lib/kit.tcl
open_design $build/2_floorplan.odb

# Drop the synthesis buffers, which repair rebuilds from placed wires
remove_buffers

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Place the registers that the block's floorplan fixes, where it has them
set registers $::env(FLOW_DIR)/$::env(BLOCK)/registers.tcl
if {[file exists $registers]} {
  source $registers
}

# Stitch scan chains by location, by the block's own rules where it has them
set stitch $::env(FLOW_DIR)/$::env(BLOCK)/scan_stitch.tcl
if {![file exists $stitch]} {
  set stitch $::env(FLOW_DIR)/lib/scan_stitch.tcl
}
if {$::env(SCAN_CHAINS) > 0} {
  source $stitch
}

save_stage 3_1_gplace
