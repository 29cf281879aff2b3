# Floorplan
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/report.tcl
open_design $build/1_synth.v
set block [ord::get_db_block]
set main_vt [dict get {LVT L SLVT SL RVT R} [lindex $::env(VT_LIST) 0]]

# Swap every flop for its scan twin
if {$::env(SCAN_CHAINS) > 0} {
  source $::env(FLOW_DIR)/lib/scan_swap.tcl
}
report_cell_kinds

# Outline, rows and keep-outs
source $::env(FLOW_DIR)/$::env(BLOCK)/floorplan.tcl
source $::env(KIT_DIR)/openRoad/make_tracks.tcl
set_layers

# Well taps at the kit's spacing
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$main_vt \
  -endcap_master TAPCELL_ASAP7_75t_$main_vt

report_row_utilization 2_floorplan

# Power grid, then pins clear of its straps
source $::env(FLOW_DIR)/$::env(BLOCK)/pdn.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/pins.tcl

# Spare groups at the block's sites, fixed before placement. They are held only once joined to
# the supplies, since global_connect skips a held cell.
source $::env(FLOW_DIR)/lib/spares.tcl
set spares $::env(FLOW_DIR)/$::env(BLOCK)/spares.tcl
if {[file exists $spares]} {
  source $spares
  global_connect
  spare_hold 1
}

# Check the grid reaches every rail
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_floorplan
