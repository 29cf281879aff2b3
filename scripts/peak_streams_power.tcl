# Tile power from simulated activity

# Read typical kit views
source $::env(PEAK_KIT_DIR)/liberty_suppressions.tcl
foreach lib $::env(PEAK_LIBS) {
  read_liberty $lib
}

# Read the finished tile
# Propagate the clock through the built tree. With an ideal clock every register clock pin takes
# zero slew, and the flops' internal power comes out high.
read_db $::env(PEAK_ODB)
read_sdc $::env(PEAK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PEAK_SPEF)
report_parasitic_annotation

# Report power for each run
# Each activity file replaces the one before, because all files annotate the same pins.
foreach {name vcd scope} $::env(PEAK_RUNS) {
  puts "power: begin $name"
  read_vcd -scope $scope $vcd
  report_activity_annotation
  report_power -digits 6
  puts "power: end $name"
}
