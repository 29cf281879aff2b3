# Metal-only change

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/eco_cells.tcl
set started [clock seconds]
set base $::env(ECO_BASE)
set change $::env(ECO_CHANGE)
puts "metal_eco: $change on $base/6_final.odb, into $build"

# Open the signed-off database
open_design $base/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(TIMING_CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Each cell's master, place and status
proc cell_notes {} {
  set notes {}
  foreach inst [$::block getInsts] {
    dict set notes [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $notes
}

# Each net's pins, sorted
proc net_notes {} {
  set notes {}
  foreach net [$::block getNets] {
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set notes [$net getName] [lsort $pins]
  }
  return $notes
}

# Setup (SS) and hold (FF) slack through a pin
proc pin_slacks {pin} {
  set slacks {}
  foreach {delay scene} {max slow min fast} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend slacks {}
    } else {
      lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  return $slacks
}

# Trial sink: the flop data pin nearest a spare, within max_um (Manhattan), on a register whose
# name matches one of the patterns, with the margin of setup slack. A far sink drags both nets
# along the held wires: on die run 23 one 317 um away left a spacing violation after three routes.
proc trial_sink {spare margin_ps max_um patterns} {
  lassign [[$::block findInst $spare] getLocation] spare_x spare_y
  set max_distance [expr {$max_um * [$::block getDbUnitsPerMicron]}]
  set candidates {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set data [$inst findITerm D]
    if {![[$inst getMaster] isSequential] || [string match spare_* $name]
        || $data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$distance <= $max_distance} {
          lappend candidates [list $distance $name/D]
        }
        break
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set pin [lindex $candidate 1]
    set setup [lindex [pin_slacks $pin] 0]
    if {$setup ne {} && $setup >= $margin_ps} {
      return $pin
    }
  }
  error "metal_eco: no data pin of $patterns within $max_um um of $spare with $margin_ps ps of setup slack"
}

# Trial change: pass the net into the trial sink through the group's two spare inverters, which
# restore its polarity, so the function is unchanged. The new nets take the prefix's name.
proc trial_inverter_pair {group margin_ps max_um patterns prefix} {
  set sink [trial_sink spare_${group}_inv0 $margin_ps $max_um $patterns]
  set net [get_nets -of_objects [get_pins $sink]]
  set tie [get_nets -of_objects [get_pins spare_${group}_inv0/A]]
  puts "metal_eco: trial sink $sink on [get_full_name $net], through spare_${group}_inv0 and inv1"

  # Free the spare inputs from the group's tie net
  disconnect_pin $tie spare_${group}_inv0/A
  disconnect_pin $tie spare_${group}_inv1/A

  # Pass the net through the pair
  disconnect_pin $net $sink
  connect_pin $net spare_${group}_inv0/A
  create_net ${prefix}_inverted
  connect_pin ${prefix}_inverted spare_${group}_inv0/Y
  connect_pin ${prefix}_inverted spare_${group}_inv1/A
  create_net ${prefix}_restored
  connect_pin ${prefix}_restored spare_${group}_inv1/Y
  connect_pin ${prefix}_restored $sink
}

# Keys of two dictionaries that were added, removed or changed, as {key how}
proc dict_changes {before after} {
  set changes {}
  dict for {key value} $after {
    if {![dict exists $before $key]} {
      lappend changes [list $key added]
    } elseif {[dict get $before $key] ne $value} {
      lappend changes [list $key changed]
    }
  }
  dict for {key value} $before {
    if {![dict exists $after $key]} {
      lappend changes [list $key removed]
    }
  }
  return $changes
}

# Make a net of exactly this name for a change. The tool's make_net appends a number to the name.
proc create_net {name} {
  odb::dbNet_create $::block $name
  return $name
}

# Note the pins that the change names, in a first pass that edits nothing
set named_pins {}
foreach command {connect_pin disconnect_pin create_net} {
  rename $command tool_$command
}
proc connect_pin {net pin} {
  lappend ::named_pins [get_full_name [get_pins $pin]]
}
proc disconnect_pin {net pin} {
  lappend ::named_pins [get_full_name [get_pins $pin]]
}
proc create_net {name} {
  return $name
}
source $change
foreach command {connect_pin disconnect_pin create_net} {
  rename $command {}
  rename tool_$command $command
}
set touched [lsort -unique [lmap pin $named_pins {
  if {[string match spare_* $pin]} continue
  set pin
}]]

# Note the spares that the change puts to use, for the spare check of the changed level
set used [lsort -unique [lmap pin $named_pins {
  if {![string match spare_* $pin]} continue
  file dirname $pin
}]]
set file [open $build/6_spares_used.txt w]
puts $file [join $used "\n"]
close $file
puts "metal_eco: spares used: $used"

# Note slack, cells and nets
set slacks_before {}
foreach pin $touched {
  dict set slacks_before $pin [pin_slacks $pin]
}
set setup_before [setup_wns]
set hold_before [hold_wns]
set hook $::env(FLOW_DIR)/$::env(BLOCK)/tile_inputs.tcl
if {[file exists $hook]} {
  source $hook
  set limit_ps [tile_input_limit_ps]
  set over_before [lmap item [tile_inputs_over $limit_ps] {get_full_name [lindex $item 0]}]
}
set cells_before [cell_notes]
set nets_before [net_notes]

# Lift dont_touch from the cells and nets of the named pins for the edits. The base layers hold
# the spares and their tie nets so, and the database refuses to reconnect them (ODB-0369).
set held {}
foreach pin [lsort -unique $named_pins] {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  foreach object [list [$iterm getInst] [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
}

# Apply the change
source $change

# Allow reconnections only
set moved [lmap item [dict_changes $cells_before [cell_notes]] {lindex $item 0}]
if {[llength $moved] > 0} {
  error "metal_eco: the change adds, removes, moves or resizes cells: [lrange $moved 0 9]"
}

# Find the changed nets
set nets_after [net_notes]
set changed {}
foreach item [dict_changes $nets_before $nets_after] {
  lassign $item name how
  if {$how eq "removed"} {
    puts "metal_eco: net $name removed"
  } else {
    lappend changed $name
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    error "metal_eco: the change reconnects the special net $name"
  }
  puts "metal_eco: changed net $name: [dict get $nets_after $name]"
}
puts "metal_eco: [llength $changed] changed nets"

# Unroute the changed nets and write the patched DEF
set old_steps 0
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    incr old_steps [$wire length]
    odb::dbWire_destroy $wire
  }
}
set file [open $build/6_changed_nets.txt w]
puts $file [join $changed "\n"]
close $file
write_def $build/6_patched.def

# Splice routed wires, returning their box
proc splice_wires {path} {
  set file [open $path]
  set encoder [odb::new_dbWireEncoder]
  set box {}
  foreach line [split [string trim [read $file]] "\n"] {
    set arguments [lrange $line 1 end]
    switch -- [lindex $line 0] {
      net {
        $encoder begin [odb::dbWire_create [$::block findNet [lindex $arguments 0]]]
      }
      path {
        $encoder newPath [$::tech findLayer [lindex $arguments 0]] [lindex $arguments 1]
      }
      point {
        $encoder addPoint {*}$arguments
        lassign $arguments x y
        if {$box eq {}} {
          set box [list $x $y $x $y]
        }
        set box [list [expr {min($x, [lindex $box 0])}] [expr {min($y, [lindex $box 1])}] \
          [expr {max($x, [lindex $box 2])}] [expr {max($y, [lindex $box 3])}]]
      }
      tech_via {
        $encoder addTechVia [$::tech findVia [lindex $arguments 0]]
      }
      via {
        set via [$::block findVia [lindex $arguments 0]]
        if {$via eq "NULL"} {
          error "metal_eco: the router made a via, [lindex $arguments 0], that the database lacks"
        }
        $encoder addVia $via
      }
      rect {
        $encoder addRect {*}$arguments
      }
      end {
        $encoder end
      }
    }
  }
  close $file
  return $box
}

# Violations of the router's own checker that involve a changed net, within a box, as
# {layer x1 y1 x2 y2} in database units. The checker runs on the spliced DEF in a session of its own.
proc changed_net_violations {box changed report} {
  write_def $::build/6_spliced.def
  exec env ECO_SESSION=check ECO_CHECK_BOX=$box ECO_CHECK_REPORT=$report \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW_DIR)/lib/metal_eco_route.tcl \
    >@ stdout 2>@ stderr
  set file [open $report]
  set text [read $file]
  close $file
  set names [lmap name $changed {string map {\\ ""} $name}]
  set dbu [$::tech getDbUnitsPerMicron]
  set violations {}
  foreach {-> type sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set involved 0
    foreach source $sources {
      if {[regsub {^net:} $source {} name] && [string map {\\ ""} $name] in $names} {
        set involved 1
      }
    }
    if {$involved} {
      puts "metal_eco: $type on $layer at $x1 $y1: $sources"
      lappend violations [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    }
  }
  return $violations
}

# Route, splice and check the changed nets. The router does not see every rule against the held
# special wiring: on the development tile a new wire came within corner spacing of a held one
# with no violation counted. So the router's checker judges the spliced wires among all nets, and
# each violation of a changed net becomes a keep-out, one spacing wider on each side, for the next
# route of the changed nets.
if {[llength $changed] == 0} {
  error "metal_eco: the change reconnects nothing"
}
file delete $build/6_keepouts.txt
for {set round 1} {1} {incr round} {
  exec env ECO_SESSION=route \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW_DIR)/lib/metal_eco_route.tcl \
    >@ stdout 2>@ stderr
  lassign [splice_wires $build/6_routed_wires.txt] x1 y1 x2 y2
  set margin [expr {2 * [$tech getDbUnitsPerMicron]}]
  set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set violations [changed_net_violations $box $changed $build/reports/metal_eco_check_$round.rpt]
  puts "metal_eco: route $round of the changed nets, [llength $violations] violations on them"
  if {[llength $violations] == 0} {
    break
  }
  if {$round == 3} {
    error "metal_eco: the changed nets still have violations after $round routes"
  }
  set file [open $build/6_keepouts.txt a]
  foreach violation $violations {
    lassign $violation layer x1 y1 x2 y2
    set spacing [[$tech findLayer $layer] getSpacing]
    puts $file [list $layer [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
  }
  close $file
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Hold the lifted cells and nets again
foreach object $held {
  $object setDoNotTouch 1
}
puts "metal_eco: dont_touch lifted and set again on [llength $held] cells and nets"

# Write the finished netlist, DEF and database before the extraction, which drops the router's
# patches. Fill stays as it is, since no cell moved.
check_placement -verbose
write_verilog $build/6_final.v
write_def $build/6_final.def
save_stage 6_final

# Compare with the signed-off DEF
proc def_entries {path} {
  set file [open $path]
  set entries {}
  set section ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(COMPONENTS|PINS|SPECIALNETS|NETS) } $line -> section]} {
      continue
    }
    if {[string match "END *" $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s*- (\S+)} $line -> name]} {
      set key [list $section [string map {\\ ""} $name]]
      dict set entries $key $line
    } elseif {$section ne ""} {
      dict append entries $key "\n$line"
    }
  }
  close $file
  return $entries
}
set before [def_entries $base/6_final.def]
set after [def_entries $build/6_final.def]
set expected [lmap name $changed {list NETS [string map {\\ ""} $name]}]
set differing {}
set same [dict create COMPONENTS 0 PINS 0 SPECIALNETS 0 NETS 0]
foreach key [dict keys [dict merge $before $after]] {
  if {$key in $expected} {
    continue
  }
  if {[dict exists $before $key] && [dict exists $after $key] && [dict get $before $key] eq [dict get $after $key]} {
    dict incr same [lindex $key 0]
  } else {
    lappend differing $key
  }
}
if {[llength $differing] > 0} {
  error "metal_eco: [llength $differing] DEF entries differ from the signed-off DEF: [lrange $differing 0 9]"
}
puts [format "metal_eco: as in %s: %d other nets, %d cells, %d pins, %d supply nets" $base/6_final.def \
  [dict get $same NETS] [dict get $same COMPONENTS] [dict get $same PINS] [dict get $same SPECIALNETS]]

# Extract and report
read_extraction $build/6_final.spef 6_final
puts [format "metal_eco: design setup WNS %.1f ps before, %.1f ps after; hold WNS %.1f ps before, %.1f ps after" \
  $setup_before [setup_wns] $hold_before [hold_wns]]
foreach pin $touched {
  lassign [dict get $slacks_before $pin] setup_old hold_old
  lassign [pin_slacks $pin] setup_new hold_new
  puts [format "metal_eco: through %s setup %s -> %s ps, hold %s -> %s ps" $pin $setup_old $setup_new $hold_old $hold_new]
}

# Check tile input edges
if {[info procs tile_inputs_over] ne ""} {
  set over [lmap item [tile_inputs_over $limit_ps] {get_full_name [lindex $item 0]}]
  set new_over {}
  foreach pin $over {
    if {$pin ni $over_before} {
      lappend new_over $pin
    }
  }
  puts [format "metal_eco: tile inputs over %.0f ps: %d before, %d after" $limit_ps [llength $over_before] [llength $over]]
  if {[llength $new_over] > 0} {
    error "metal_eco: the change takes tile inputs past their edge limit: $new_over"
  }
}

# Stream the GDS as the level does
source $::env(FLOW_DIR)/$::env(BLOCK)/gds.tcl

# Compare it with the signed-off GDS. Only metal and via layers up to the top routing layer may
# differ, in no more shapes than the old and new wires of the changed nets could give. A GDS that
# lost its vias would differ in every via.
set file [open $::env(KIT_DIR)/KLayout/asap7.lyt]
set layer_names {}
foreach {-> name number} [regexp -all -inline {'([\w.]+) : (\d+/\d+)'} [read $file]] {
  dict set layer_names $number $name
}
close $file
set top_level [string range $::env(MAX_ROUTING_LAYER) 1 end]
set routing_layers {}
for {set level 1} {$level <= $top_level} {incr level} {
  lappend routing_layers M$level
  if {$level < $top_level} {
    lappend routing_layers V$level
  }
}
if {![catch {exec strmxor -u -n $::env(THREADS) $base/6_final.gds $build/6_final.gds} xor options]
    || [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || ![string match "*Result summary*" $xor]} {
  error "metal_eco: strmxor gave no comparison: $xor"
}
set differences {}
set foreign {}
set total 0
foreach {-> number count} [regexp -all -inline -line {^\s+(\d+/\d+)\s+\S+\s+(\d+)\s+/} $xor] {
  set name [expr {[dict exists $layer_names $number] ? [dict get $layer_names $number] : $number}]
  lappend differences "$name $count"
  incr total $count
  if {$name ni $routing_layers} {
    lappend foreign $name
  }
}
puts "metal_eco: the GDS differs from the signed-off one in $total shapes: [join $differences {, }]"
set file [open $build/6_routed_wires.txt]
set new_steps [llength [split [read $file] "\n"]]
close $file
if {[llength $foreign] > 0 || $total > 4 * ($old_steps + $new_steps)} {
  error "metal_eco: the GDS differs from the signed-off one beyond the changed nets"
}

puts "metal_eco: [llength $changed] nets changed in [expr {[clock seconds] - $started}] s"
