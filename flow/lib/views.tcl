# Timing view of one corner

# Load only this corner, because a session with several gives every view the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set ::env(TIMING_CORNERS) $corner
source $::env(FLOW_DIR)/lib/kit.tcl

# Keep the data inputs' drivers and leave the clock port's out, because write_timing_model counts
# the clock port's driver into every arc
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    dict set data_inputs [get_full_name $port] 1
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[dict exists $data_inputs [get_full_name $port]]} {
      lappend kept $port
    }
  }
  puts "views: driver kept on [llength $kept] data inputs"
  set_driving_cell_in_sdc {*}[lrange $args 0 end-1] $kept
}

set input $::env(VIEWS_FROM)
open_design $build/$input.odb
if {[file exists $build/$input.spef]} {
  read_spef $build/$input.spef
} else {
  estimate_parasitics -placement
}
if {$input ni {1_synth 2_floorplan 3_1_gplace 3_place}} {
  set_propagated_clock [all_clocks]
}

set partial $build/views/${design}_$corner.lib.partial
write_timing_model -library_name ${design}_$corner -cell_name $design $partial

# Limit the edge at each data input
# The setup and hold arcs are single values taken with the driver above, so the view holds only
# while the parent delivers a comparable edge. A slower edge slows the input buffer behind the pin.
set limit $::env(VIEW_INPUT_SLEW_PS)
set file [open $partial]
set text [read $file]
close $file
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  dict set data_inputs [get_full_name $port] 1
}
set lines {}
set pin ""
set limited 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  lappend lines $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $data_inputs $pin]} {
    lappend lines "${indent}max_transition : $limit;"
    incr limited
  }
}
set file [open $partial w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "views: max_transition of $limit ps on $limited data inputs"

file rename -force $partial $build/views/${design}_$corner.lib
puts "views: wrote $build/views/${design}_$corner.lib"
