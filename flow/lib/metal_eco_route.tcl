# Metal-only change, routing and checking sessions

source $::env(FLOW_DIR)/lib/kit.tcl
set started [clock seconds]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Check the spliced wires with every net as it is (ECO_SESSION=check). The router's checker reads
# the design once a session, so each check has a session of its own.
if {$::env(ECO_SESSION) eq "check"} {
  read_def $build/6_spliced.def
  set_layers
  drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT)
  exit
}

# Read the patched design (ECO_SESSION=route), whose changed nets have no wires. It is read from
# the DEF, because the same steps on the database crashed.
read_def $build/6_patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the changed nets
set file [open $build/6_changed_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# Offsets of a patch from its point. The decoder's own call takes references, which Tcl cannot
# pass, so they are read from the wire's data at the patch's place.
proc patch_offsets {wire decoder} {
  set index [$decoder getJunctionId]
  return [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
}

# Box of one segment
proc segment_box {x1 y1 extension1 x2 y2 extension2 half_width} {
  if {$x1 > $x2 || $y1 > $y2} {
    lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
  }
  if {$y1 == $y2} {
    return [list [expr {$x1 - $extension1}] [expr {$y1 - $half_width}] [expr {$x2 + $extension2}] [expr {$y2 + $half_width}]]
  }
  return [list [expr {$x1 - $half_width}] [expr {$y1 - $extension1}] [expr {$x2 + $half_width}] [expr {$y2 + $extension2}]]
}

# Hold one net's wire as special wiring: each segment, patch and via becomes a special shape of the
# same size, and the wire is removed. A segment reaches half its width past each end point unless
# the point gives its own extension, as in DEF.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set shapes 0
  set start 1
  set half_width 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set rule NULL
        set half_width [expr {[$layer getWidth] / 2}]
        set start 1
      } \
      $odb::dbWireDecoder_RULE {
        set layer_rule [$decoder getRule]
        set rule [$layer_rule getNonDefaultRule]
        set half_width [expr {[$layer_rule getWidth] / 2}]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        set has_extension [expr {$opcode == $odb::dbWireDecoder_POINT_EXT}]
        if {!$has_extension} {
          set extension $half_width
        }
        if {$start || ($has_extension && $x == $previous_x && $y == $previous_y)} {
          set start 0
        } else {
          odb::dbSBox_create $swire $layer {*}[segment_box $previous_x $previous_y $previous_extension \
            $x $y $extension $half_width] NONE
          incr shapes
        }
        set previous_x $x
        set previous_y $y
        set previous_extension $extension
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        odb::dbSBox_create $swire $via $previous_x $previous_y NONE
        incr shapes
        set layer [$decoder getLayer]
        set half_width [expr {[$layer getWidth] / 2}]
        if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
          set half_width [expr {[$layer_rule getWidth] / 2}]
        }
        set previous_extension $half_width
      } \
      $odb::dbWireDecoder_RECT {
        lassign [patch_offsets $wire $decoder] x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr {$previous_x + $x1}] [expr {$previous_y + $y1}] \
          [expr {$previous_x + $x2}] [expr {$previous_y + $y2}] NONE
        incr shapes
      } \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM {
      } \
      default {
        error "metal_eco_route: net [$net getName] has a wire opcode ($opcode) that this session cannot hold"
      }
  }
  odb::dbWire_destroy $wire
  return $shapes
}

# Hold every other signal net
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  incr shapes [hold_net $net]
  $net setSpecial
  incr held
}
puts "metal_eco_route: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# Add the keep-outs of earlier checks
if {[file exists $build/6_keepouts.txt]} {
  set file [open $build/6_keepouts.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    odb::dbObstruction_create $block [$tech findLayer [lindex $line 0]] {*}[lrange $line 1 end]
  }
  close $file
  puts "metal_eco_route: keep-outs from $build/6_keepouts.txt"
}

# Route the changed nets
set_layers
global_route -allow_congestion -verbose
detailed_route -output_drc $build/reports/metal_eco_drc.rpt -verbose 1

# Write the new wires, one step a line
set file [open $build/6_routed_wires.txt.partial w]
set decoder [odb::new_dbWireDecoder]
set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  puts $file [list net $name]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        puts $file [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        puts $file [list point {*}[lrange [$decoder getPoint_ext] 0 1]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        puts $file [list point {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        puts $file [list tech_via [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        puts $file [list via [[$decoder getVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        puts $file [list rect {*}[patch_offsets $wire $decoder]]
      } \
      default {
        error "metal_eco_route: the routed net $name has a wire opcode ($opcode) that the main session cannot write"
      }
  }
  puts $file [list end]
}
close $file
file rename -force $build/6_routed_wires.txt.partial $build/6_routed_wires.txt
if {[llength $unrouted] > 0} {
  error "metal_eco_route: nets left without a wire: $unrouted"
}
puts "metal_eco_route: wrote $build/6_routed_wires.txt in [expr {[clock seconds] - $started}] s"
