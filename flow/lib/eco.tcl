# Timing ECO on the finished database
# One round: repair on the extracted wires, legalise the new and resized cells, route every signal
# net again from an incremental global route, write the routed database, extract, and then choose
# the block's changes that keep every wire (eco_block_after_route in the block's eco.tcl), which
# eco_write.tcl applies to the written database in a session of its own.
# The ECO starts from the finish stage's database, which the make rule keeps as 6_pre_eco.odb, so
# that a changed ECO script starts again from it and not from its own earlier result.
source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/eco_cells.tcl
open_design $build/6_pre_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Whether the extracted design meets setup, hold, slew and capacitance
proc eco_clean {} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "eco: $slew slew and $capacitance capacitance violations"
  return [expr {[setup_wns] >= 0 && [hold_wns] >= 0 && $slew == 0 && $capacitance == 0}]
}

read_extraction $build/6_eco_before.spef 6_eco_before

if {[eco_clean]} {
  puts "eco: the extracted design is clean, and no cell changes before routing"
} else {
  # Note every cell's master and place, and follow the changes in the global route from here on
  set before [eco_begin]

  # Repair on the extracted wires, after the block's own changes (eco_block_repairs in the block's
  # eco.tcl). The nets that change get estimates only.
  if {[info procs eco_block_repairs] ne ""} {
    eco_block_repairs
  }
  repair_design {*}$::env(REPAIR_DESIGN_ARGS)
  repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) -verbose

  # Legalise with the unchanged cells locked, so that only new and resized cells move
  set changed [eco_legalise_changed $before]
  puts "eco: [llength $changed] cells new, resized or moved"

  # Route every signal net again from the global route. Routing only the changed nets around the
  # kept wires did not serve on the die: 7,507 unrouted nets of a trial on die run 12 left 177,249
  # violations after the detailed router's first pass, against 3,920 with every net routed again;
  # 7,551 nets on die run 13 left 95,097 at 40% of that pass, and 550 nets in a second round on die
  # run 14 left 134,354 at 20%. The global router leaves what it cannot spread to the detailed
  # router, which has the free tracks of the routed design.
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
  }
  puts "eco: $unrouted signal nets routed again"
  global_connect
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_eco_congestion.rpt

  # Route in detail, unrouting any net whose pin loses its access point
  eco_detailed_route $build/reports/6_eco_drc.rpt eco
  fill_rows
}

# Write the routed database, netlist and DEF before the extraction, which drops the router's
# patches. In die run 16 the database written after it lost them, and sign-off's routing check
# found 12,212 minimum-area and corner-spacing faults on M2 to M6 and its LVS two missing wires.
eco_write_finished

# Extract the routed design once: the changes after it keep every wire
read_extraction $build/6_final.spef 6_final

# Changes that keep every wire, such as a flavour swap, chosen on the extracted parasitics. The
# block's procedure adds each change to ::eco_swaps as {instance master} and makes it here too,
# so that the timing after it is reported. eco_write.tcl makes the same changes on the database
# written above.
set ::eco_swaps {}
if {[info procs eco_block_after_route] ne ""} {
  eco_block_after_route
  report_stage_timing 6_eco_after
}
set file [open $build/6_eco_swaps.txt.partial w]
foreach swap $::eco_swaps {
  puts $file $swap
}
close $file
file rename -force $build/6_eco_swaps.txt.partial $build/6_eco_swaps.txt
puts "eco: [llength $::eco_swaps] changes that keep every wire written to $build/6_eco_swaps.txt"
