# Die clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set spine_center [expr {double([[odb::dbIntProperty_find $block die_spine_center] getValue]) / $dbu}]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

# Read the tile's insertion delay from its views
# The clock pin of each view carries the tile's own tree as min and max clock tree paths, and the
# tile's outputs launch that much after the pin. The tree below holds the top's registers level
# with the tile's registers, so the top's registers on tile-port paths see the tile as one of them.
set insertion_by_corner {}
foreach corner $::env(TIMING_CORNERS) {
  foreach lib $::env([string toupper $corner]_LIBS) {
    if {![string match */views/* $lib]} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set insertion {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
      if {![regexp $pattern $text -> value]} {
        error "clock: [file tail $lib] has no $kind clock tree path on its clock pin"
      }
      lappend insertion $value
    }
    regexp {pin\("fig_ready"\).*?cell_rise\(template_1\) \{\s*index_1\([^)]*\);\s*values\("([0-9.]+),} $text -> launch
    puts [format "clock: %s tile insertion %.1f to %.1f ps, fig_ready launched %.1f ps after the pin" \
      $corner {*}$insertion $launch]
    dict set insertion_by_corner $corner $insertion
  }
}

# Place a trunk buffer on the spine, fed from a net, and return its output net
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set core_y [[$block getCoreArea] yMin]
set spine_row [expr {$core_y + (round($spine_center * $dbu) - $core_y) / $row_height * $row_height}]
proc add_trunk_buffer {name x row input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set x [expr {round($x * $::dbu) / $::site_width * $::site_width}]
  $inst setLocation $x [expr {$::spine_row + $row * $::row_height}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Trunk
# The clock enters on the west edge at the spine. The trunk runs to the die's centre, then
# splits twice, so it ends in four taps at the centres of the four tile columns, each as far
# from the pin by wire and by buffers as the others. Each buffer drives up to 128 um of wire,
# because at the slow corner a buffer costs more than the wire between two of them.
set clock_net [[$block findBTerm clk] getNet]
set eighth [expr {$die_width / 8}]
set net [add_trunk_buffer clock_root 1.0 0 $clock_net]
set net [add_trunk_buffer clock_trunk [expr {2 * $eighth}] 0 $net]
set centre [add_trunk_buffer clock_centre [expr {4 * $eighth}] 1 $net]
set taps {}
set quarters {}
foreach {side quarter} {west 2 east 6} {
  set net [add_trunk_buffer clock_${side}_quarter [expr {$quarter * $eighth}] 2 $centre]
  foreach column [expr {$side eq "west" ? {0 1} : {2 3}}] {
    dict set taps $column [add_trunk_buffer clock_tap_$column [expr {(2 * $column + 1) * $eighth}] 3 $net]
    dict set quarters $column $net
  }
}

# Move each sink to the tap of its column
# The clock gates and the registers go to the tap of the quarter of the die that they stand in.
# The two tile clock pins of a column get a driver of their own on the spine below them, fed
# beside the tap from its quarter buffer, so that the tree builder leaves them out and their
# arrival can be set apart from the registers. Fed from the tap in die run 13, the tile pins came
# at the leaf level of the tap's tree, 145 ps below the tap at SS, and the top's registers took
# 404 delay buffers to meet the tile's registers behind its own 201 ps of insertion.
set moved [dict create 0 0 1 0 2 0 3 0]
set tile_drivers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq [$block findInst clock_root]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set column [expr {min(3, max(0, int($x / (2 * $eighth))))}]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $tile_drivers $column]} {
      set pin_x [expr {double([[$iterm getBBox] xMin]) / $dbu}]
      dict set tile_drivers $column [add_trunk_buffer clock_tiles_$column $pin_x 0 [dict get $quarters $column]]
    }
    $iterm connect [dict get $tile_drivers $column]
  } else {
    $iterm connect [dict get $taps $column]
    dict incr moved $column
  }
}
dict for {column count} $moved {
  puts "clock: tap $column at x [format %.1f [expr {(2 * $column + 1) * $eighth}]] um takes $count sinks and 2 tile pins"
}

# Leaf trees
# Each tap gets its own tree, and so does each clock gate's output, because the tree builder
# builds nothing behind a gate whose net it is not given.
set leaf_nets [lmap {column net} $taps {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend leaf_nets [$gated getName]
    }
  }
}

# Estimate clock wires on M5, whose resistance is a third of the kit's default clock wire
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets [join $leaf_nets] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# Insert a chain of delay buffers in front of a clock pin
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_index 0
proc add_delay {iterm count} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name clock_delay_$::delay_index
    incr ::delay_index
    set buffer [odb::dbInst_create $::block $::delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm disconnect
  $iterm connect $net
}

# Registers below a clock net, through buffers but not through clock gates
proc registers_below {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found [$inst getName]/CLK
    }
  }
  return $found
}

# Whether a clock gate lies below a clock net
proc gate_below {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    if {[string match BUF* [[$inst getMaster] getName]] && [gate_below [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# Late arrival at the slow corner, in ps
proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Branches
# A branch is a clock gate with its tree, or a part of a tap's tree that reaches no clock gate.
# Each is delayed at its root, the gate's clock pin or the tree's first buffer.
set branches {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set branches [$inst findITerm CLK] [registers_below [[$inst findITerm GCLK] getNet]]
  }
}
dict for {column net} $taps {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] \
        || [string match clock_tiles_* [$inst getName]]} {
      continue
    }
    if {![gate_below [[$inst findITerm Y] getNet]]} {
      dict set branches $iterm [registers_below [[$inst findITerm Y] getNet]]
    }
  }
}

# Balance the branches
# A gated branch passes a clock gate and a tree of its own, so it arrives later than the free
# registers of its tap, and the taps carry different loads. Every branch is delayed to the
# latest one, and the tile pins to that arrival less the tile's insertion delay, at the slow
# corner. The first round takes a buffer as 30 ps, which is more than it costs, and the later
# rounds use the delay that the first one measured.
set_propagated_clock [all_clocks]
set slow_insertion [lindex [dict get $insertion_by_corner slow] 1]

# Clock the broadcast entry ahead of the other branches
# Its registers drive the figure pins of all eight tiles, up to 250 um away on the spine, while
# their own inputs come from the relay beside them. After routing, die run 13 missed setup by
# 28.1 ps into u_tile7 and had 369.5 ps to spare into these registers, with the tile clock pins
# and the top's registers balanced within 15 ps of the target. Hold repair mends the scan hops
# out of these registers that lose hold by the lead.
set early_root [[$block findInst u_figure_spine.u_broadcast.u_main_gate.u_cell] findITerm CLK]
set early_ps 50.0
set step 30.0
set previous {}
foreach round {1 2 3} {
  estimate_parasitics -placement
  set means {}
  dict for {root pins} $branches {
    if {[llength $pins]} {
      set total 0.0
      foreach pin $pins {
        set total [expr {$total + [late_arrival $pin]}]
      }
      dict set means $root [expr {$total / [llength $pins]}]
    }
  }
  set tile_pins {}
  dict for {column net} $tile_drivers {
    set latest 0.0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set latest [expr {max($latest, [late_arrival [$iterm getName]])}]
      }
    }
    dict set tile_pins [[$block findInst clock_tiles_$column] findITerm A] $latest
  }

  # Measure the delay of one buffer from the first round
  if {$round == 2} {
    set shifts {}
    dict for {root count} $previous {
      if {[dict exists $means $root]} {
        lappend shifts [expr {([dict get $means $root] - [dict get $first_means $root]) / $count}]
      }
    }
    if {[llength $shifts]} {
      set step [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
      puts [format "clock: one delay buffer adds %.1f ps" $step]
    }
  }
  set first_means $means
  set previous {}

  # Delay each branch and tile driver to the target
  set target [tcl::mathfunc::max {*}[dict values $means] {*}[lmap value [dict values $tile_pins] {expr {$value + $slow_insertion}}]]
  puts [format "clock: round %d, branch means %.1f to %.1f ps, tile pins %.1f to %.1f ps, target %.1f ps" $round \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
    [tcl::mathfunc::min {*}[dict values $tile_pins]] [tcl::mathfunc::max {*}[dict values $tile_pins]] $target]
  set added 0
  dict for {root mean} $means {
    set goal [expr {$root eq $early_root ? $target - $early_ps : $target}]
    set count [expr {int(($goal - $mean) / $step + 0.5)}]
    if {$count > 0} {
      add_delay $root $count
      dict set previous $root $count
      incr added $count
    }
  }
  dict for {root arrival} $tile_pins {
    set count [expr {int(($target - $slow_insertion - $arrival) / $step + 0.5)}]
    if {$count > 0} {
      add_delay $root $count
      incr added $count
    }
  }
  puts "clock: round $round added $added delay buffers"
}
