# Stand-in spares for developing the metal-only stage

# Open a copy of a finished level without spares. This script is not part of the stage: it stands
# in for the spare groups of the base layers until a base with spares exists, and rewrites the
# copy's netlist, DEF, database, parasitics and GDS as a finished level. Run it as
#   make run-tcl SCRIPT=scripts/metal_eco_dev_spares.tcl THREADS=4 DEV_GROUP=g03 DEV_FLOPS='window|mask'
#   make run-tcl SCRIPT=scripts/metal_eco_dev_spares.tcl THREADS=4 DEV_GROUP=g03 DEV_FLOPS=u_figure_spine BLOCK=rast_top
# where DEV_FLOPS matches the names of the flops around whose centroid the stand-ins go.
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/report.tcl
open_design $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set group $::env(DEV_GROUP)

# Find the flops' centroid
set count 0
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp $::env(DEV_FLOPS) [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
puts "dev_spares: centroid of $count flops matching $::env(DEV_FLOPS) at [expr {$centre_x / 1000.0}], [expr {$centre_y / 1000.0}] um"

# Pick the two nearest DECAPx1 cells
set decaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "DECAPx1_ASAP7_75t_L"} {
    lassign [$inst getLocation] x y
    lappend decaps [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $inst]
  }
}
set decaps [lrange [lsort -integer -index 0 $decaps] 0 1]

# Put an INVx1, named as the trial change expects, and a filler of one site in each decap's place,
# with both inverter inputs on one undriven net that stands in for the group's tie net. Both are
# held with dont_touch, as the base layers hold their spares.
set db [ord::get_db]
set inverter [$db findMaster INVx1_ASAP7_75t_L]
set filler [$db findMaster FILLERxp5_ASAP7_75t_L]
set tie [odb::dbNet_create $block spare_${group}_tie_dev]
foreach item $decaps index {0 1} {
  set decap [lindex $item 1]
  lassign [$decap getLocation] x y
  set orient [$decap getOrient]
  puts "dev_spares: [$decap getName] at [expr {$x / 1000.0}], [expr {$y / 1000.0}] um replaced"
  odb::dbInst_destroy $decap
  set spare [odb::dbInst_create $block $inverter spare_${group}_inv$index]
  $spare setOrient $orient
  $spare setLocation $x $y
  $spare setPlacementStatus FIRM
  [$spare findITerm A] connect $tie
  set gap [odb::dbInst_create $block $filler spare_${group}_fill_dev$index]
  $gap setOrient $orient
  $gap setLocation [expr {$x + [$inverter getWidth]}] $y
  $gap setPlacementStatus PLACED
}
global_connect
foreach object [list $tie [$block findInst spare_${group}_inv0] [$block findInst spare_${group}_inv1]] {
  $object setDoNotTouch 1
}
check_placement -verbose

# Write the copy as a finished level
write_verilog $build/6_final.v
write_def $build/6_final.def
save_stage 6_final
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}
report_stage_timing 6_final_dev_spares
source $::env(FLOW_DIR)/$::env(BLOCK)/gds.tcl
