# Kit and design loading

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set design $::env(DESIGN_TOP)

# Open a stage's input, a netlist or a database, with the flow constraints or those named (none for none)
proc open_design {input {sdc ""}} {
  if {[file extension $input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
  }

  # Read Liberty, one scene a corner
  source $::env(KIT_DIR)/liberty_suppressions.tcl
  define_corners {*}$::env(TIMING_CORNERS)
  foreach corner $::env(TIMING_CORNERS) {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }

  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $::env(DESIGN_TOP)
  } else {
    read_db $input
  }

  # Keep repair and the tree off the cells that synthesis may not use
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells -quiet $pattern]
  }

  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  if {$sdc ne "none"} {
    read_sdc $sdc
  }
  source $::env(KIT_DIR)/setRC.tcl
  if {[file extension $input] eq ".odb"} {
    set_layers
  }
}

# Routing layers of the block, clock nets from M4 up
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
}

# Fill the empty sites, decaps first, in every flavour of the block, so that each implant finds its
# filler, and connect the new cells to the supplies
proc fill_rows {} {
  set fillers {}
  foreach flavour $::env(VT_LIST) {
    set tag [dict get {LVT L SLVT SL RVT R} $flavour]
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_$tag
    }
  }
  filler_placement $fillers
  global_connect
}

# Write a stage's database, renamed into place only once complete
proc save_stage {name} {
  set path $::env(BUILD_DIR)/$name.odb
  write_db $path.partial
  file rename -force $path.partial $path
  puts "stage: wrote $path"
}

# Print the cell count and area by kind
proc report_cell_kinds {} {
  set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 logic 0 taps 0 fill 0 macros 0]
  set areas $counts
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match TAPCELL* $name]} {
      set kind taps
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      set kind fill
    } elseif {[string match ICG* $name]} {
      set kind clock_gates
    } elseif {[$master isSequential]} {
      set kind flops
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffers
    } elseif {[string match INV* $name]} {
      set kind inverters
    } else {
      set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set total 0
  set total_area 0
  dict for {kind count} $counts {
    puts [format "cells: %-12s %7d  %9.2f um2" $kind $count [dict get $areas $kind]]
    incr total $count
    set total_area [expr {$total_area + [dict get $areas $kind]}]
  }
  puts [format "cells: %-12s %7d  %9.2f um2" total $total $total_area]
}

# Print the share of each threshold-voltage flavour, by instance count, taps and fill left out
proc report_vt_mix {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} {
      continue
    }
    dict incr counts $flavour
    incr total
  }
  dict for {flavour count} $counts {
    puts [format "vt: %-4s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
}

# Keep repair, sizing, buffering and buffer removal off the spare gates and ties and their nets.
# The spare flops are left free, so that hold repair can buffer the scan links into them. Like
# every scan flop they cannot be resized or swapped, since DONT_USE_CELLS holds SDF*.
proc spare_hold {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $held
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_g* [$net getName]]} {
      $net setDoNotTouch $held
    }
  }
}
