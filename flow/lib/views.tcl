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

# Measure the derates behind each port
# write_timing_model sets the derates aside, so its checks leave out the 5% on the tile's own clock
# tree and on the logic behind each input, and the die would read better than flat timing. The
# worst slack from each data input, with the derates and without, gives what to add to its checks.
# An output's clock-to-output table serves the die's setup and hold alike, so it takes the early
# derate, because hold has the smaller margin at the die. Measure only after the model is written, because delays found before it leak into the model.
proc port_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    foreach delay {max min} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
      if {[llength $ends] > 0} {
        dict set slacks [get_full_name $port] $delay [get_property [lindex $ends 0] slack]
      }
    }
  }
  foreach port [all_outputs] {
    set ends [find_timing_paths -to $port -path_delay min -group_path_count 1]
    if {[llength $ends] > 0} {
      dict set slacks [get_full_name $port] output [get_property [lindex $ends 0] slack]
    }
  }
  return $slacks
}
set derated [port_slacks]
unset_timing_derate
set underated [port_slacks]
set derate_ps {}
dict for {port delays} $derated {
  foreach delay {max min output} {
    if {[dict exists $delays $delay]} {
      dict set derate_ps $port $delay [expr {[dict get $underated $port $delay] - [dict get $delays $delay]}]
    }
  }
}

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
set delay ""
set kind ""
set limited 0
set derated_checks 0
set heavy {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> capacitance] && [dict exists $data_inputs $pin]
      && $capacitance > $::env(VIEW_INPUT_CAP_FF)} {
    lappend heavy "$pin $capacitance fF"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  if {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> check]} {
    set delay [dict get {setup max hold min} $check]
  } elseif {[regexp {^\s*timing_type : rising_edge;} $line]} {
    set delay output
  } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|transition|constraint)\(} $line -> table]} {
    set kind $table
  } elseif {[regexp {^(\s*values\(")([-0-9.,]+)("\);)$} $line -> head values tail]
            && [dict exists $derate_ps $pin $delay]} {
    set change [dict get $derate_ps $pin $delay]
    if {$delay eq "output"} {
      set change [expr {$kind eq "cell" ? -$change : 0.0}]
    }
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + $change}]}] ,]$tail
    incr derated_checks
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set delay ""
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
puts "views: derates added to $derated_checks check and clock-to-output tables"
set worst [lindex [lsort -real -decreasing [concat {*}[lmap {port delays} $derate_ps {dict values $delays}]]] 0]
puts [format "views: the derates add up to %.1f ps" $worst]

# Fail on a data input whose pin loads its parent's driver more than one small input buffer would
if {[llength $heavy] > 0} {
  error "views: [llength $heavy] data inputs over $::env(VIEW_INPUT_CAP_FF) fF: [join $heavy {, }]"
}
puts "views: every data input within $::env(VIEW_INPUT_CAP_FF) fF"

file rename -force $partial $build/views/${design}_$corner.lib
puts "views: wrote $build/views/${design}_$corner.lib"
