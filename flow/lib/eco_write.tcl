# Second session of the ECO: apply the changes that keep every wire to the routed database
# The ECO's own session wrote the routed database before its extraction, which drops the router's
# patches, and chose these changes on the extracted parasitics. Each line of 6_eco_swaps.txt is
# {instance master}. A swap between flavours keeps the footprint and pins, so no wire moves.
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/eco_cells.tcl
open_design $build/6_final.odb
set block [ord::get_db_block]

set file [open $build/6_eco_swaps.txt]
set swaps [split [string trim [read $file]] "\n"]
close $file
set applied 0
foreach swap $swaps {
  if {$swap eq ""} {
    continue
  }
  lassign $swap name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_write: no instance $name"
  }
  replace_cell [get_cells $name] $master
  if {[[$inst getMaster] getName] ne $master} {
    error "eco_write: $name is [[$inst getMaster] getName], not $master"
  }
  incr applied
}
puts "eco_write: $applied changes applied to the routed database"

# Write the finished views
eco_write_finished

# Stream the GDS again, unless the block's third session (eco_resize.tcl) changes the database
# after this one and streams it
if {[file exists $::env(FLOW_DIR)/$::env(BLOCK)/eco_resize.tcl]} {
  puts "eco_write: the GDS is streamed after eco_resize.tcl"
} else {
  source $::env(FLOW_DIR)/$::env(BLOCK)/gds.tcl
}
