# Placement
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/report.tcl
open_design $build/3_1_gplace.odb
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports

# Where the block sets it, give each data input one small buffer of its own and hold it with the
# net from the port, so that the timing view offers the parent that buffer's pin capacitance.
# Under a fanout limit, global placement's repair drove the reset and scan enable ports into
# buffer trees, which buffer_ports then skips, and the tile's views gave rst_n 10.8 fF and scan_en
# 2.3 fF in place of about 1 fF (tile run 16).
if {$::env(HOLD_INPUT_BUFFERS)} {
  set block [ord::get_db_block]
  set added 0
  set held {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match input* [[[lindex $loads 0] getInst] getName]]} {
      lassign [$bterm getFirstPinLocation] found x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $::env(HOLD_INPUT_BUFFER_CELL) -net [[$bterm getNet] getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name input_held$added
      incr added
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      error "place: input $name drives [llength $loads] pins after its buffer"
    }
    lappend held $net [[lindex $loads 0] getInst]
  }

  # Join the buffers to the supplies before holding them, since global_connect skips a held cell
  global_connect
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "place: [llength [all_inputs -no_clocks]] input buffers and their port nets held, $added of them added after buffer_ports"
}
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
