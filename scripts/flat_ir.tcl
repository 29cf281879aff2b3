# Flat die static drop

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "flat_ir: FAIL $message"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} {
    fail "no $path"
  }
}

# Choose die or tile mode
# The tile mode solves the tile alone from its M6 pins, as signoff's ir check does, and must give
# that check's figure.
set mode [setting FLAT_IR_MODE die]
if {$mode ni {die tile}} {
  fail "FLAT_IR_MODE is $mode, not die or tile"
}
set out [setting FLAT_IR_OUT build/flat_ir]
file mkdir $out
foreach name {VDD.csv VSS.csv VDD.err VSS.err flat_ir_VDD.png flat_ir_VSS.png layout.csv} {
  file delete $out/$name
}
set kit /opt/orfs/flow/platforms/asap7

# Solve at the typical corner's supply, as signoff does
set supply 0.7

# Pick the databases
set tile_path [setting FLAT_IR_TILE build/rast_tile/6_final.odb]
set tile_power_path [setting FLAT_IR_TILE_POWER build/signoff/rast_tile/power/instances.tsv]
require $tile_path
require $tile_power_path
require $kit/setRC.tcl
if {$mode eq "die"} {
  set die_path [setting FLAT_IR_DIE ""]
  if {$die_path eq ""} {
    set newest 0
    foreach stage {3_place 4_cts 5_route 6_final} {
      set path build/rast_top/$stage.odb
      if {[file isfile $path] && [file mtime $path] >= $newest} {
        set die_path $path
        set newest [file mtime $path]
      }
    }
    if {$die_path eq ""} {
      fail "no die database build/rast_top/{3_place,4_cts,5_route,6_final}.odb"
    }
  }
  require $die_path
  set top_power_path [setting FLAT_IR_TOP_POWER build/signoff/rast_top/power/instances.tsv]
  set scale [setting FLAT_IR_SCALE 1.25]
  set limit_pct 3.0
  puts "flat_ir: die $die_path with tile $tile_path, fed at the bumps, at $scale times the peak power"
} else {
  # Judge the tile alone by its share of the limit, which holds at 1.0 times
  set scale [setting FLAT_IR_SCALE 1.0]
  set limit_pct 0.8
  puts "flat_ir: tile $tile_path alone, fed at its M6 pins, at $scale times the peak power"
}

# Read signoff's power table
proc read_power {path} {
  set powers [dict create]
  set cells [dict create]
  set file [open $path]
  gets $file header
  set columns [split $header \t]
  set name_column [lsearch -exact $columns instance]
  set cell_column [lsearch -exact $columns cell]
  set power_column [lsearch -exact $columns total_w]
  if {$name_column < 0 || $cell_column < 0 || $power_column < 0} {
    fail "$path:1: no instance, cell and total_w columns in '$header'"
  }
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    set power [lindex $fields $power_column]
    if {[llength $fields] != [llength $columns] || $name eq "" || ![string is double -strict $power] || $power < 0} {
      fail "$path:$number: unparsed line '$line'"
    }
    if {[dict exists $powers $name]} {
      fail "$path:$number: $name listed twice"
    }
    dict set powers $name $power
    dict set cells $name [lindex $fields $cell_column]
  }
  close $file
  if {[dict size $powers] == 0} {
    fail "$path lists no instance"
  }
  return [list $powers $cells]
}

# Find an instance of a power table in a block, as the same cell
# The table names instances as the timer prints them, and the database escapes their brackets.
proc find_listed {block name cells path} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "$path names $name, which is not in the database"
  }
  if {[[$inst getMaster] getName] ne [dict get $cells $name]} {
    fail "$path gives $name as [dict get $cells $name], the database as [[$inst getMaster] getName]"
  }
  return $inst
}

lassign [read_power $tile_power_path] tile_powers tile_cell_names
set tile_total 0.0
dict for {name power} $tile_powers {
  set tile_total [expr {$tile_total + $power}]
}
puts [format "flat_ir: %d tile instances draw %.3f mW at 1.0 times, from %s" [dict size $tile_powers] \
  [expr {$tile_total * 1e3}] $tile_power_path]

# Scale the tile to the peak stream
# Signoff's table comes from the testbench's workload run. FLAT_IR_PEAK names the summary of
# peak_streams.py, and each tile instance is scaled to the peak total with the workload's spread.
set peak_path [setting FLAT_IR_PEAK ""]
if {$peak_path ne ""} {
  require $peak_path
  set file [open $peak_path]
  set text [read $file]
  close $file
  if {![regexp {peak_stream (\S+) window_mw ([0-9.]+)} $text -> peak_stream peak_mw]} {
    fail "$peak_path: no line 'peak_stream NAME window_mw VALUE'"
  }
  set factor [expr {$peak_mw / ($tile_total * 1e3)}]
  dict for {name power} $tile_powers {
    dict set tile_powers $name [expr {$power * $factor}]
  }
  set tile_total [expr {$tile_total * $factor}]
  puts [format "flat_ir: tile scaled by %.4f to the peak stream %s, %.3f mW at 1.0 times" $factor $peak_stream $peak_mw]
}

# Open the database to be solved
# Read no Liberty. With Liberty loaded, the solver adds the timer's power of each cell to the power
# set here and counts every cell twice, the second time at the default activity.
if {$mode eq "die"} {
  read_db $die_path
} else {
  read_db $tile_path
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Set the kit's layer resistances
# The solver takes a layer's resistance per square as the resistance per length of the kit's
# set_layer_rc (kOhm/um) times the layer's minimum width, and a via's as the value per cut.
set file [open $kit/setRC.tcl]
set layers_set 0
while {[gets $file line] >= 0} {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name resistance]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$resistance * 1e3 * [$layer getWidth] / $dbu}]
    incr layers_set
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name resistance]} {
    [$tech findLayer $name] setResistance [expr {$resistance * 1e3}]
    incr layers_set
  }
}
close $file
if {$layers_set != 15} {
  fail "$kit/setRC.tcl gives $layers_set layer resistances, not the 15 of M1 to M7 and V1 to V8"
}

# Set M8 and M9 by estimate
# The kit gives them no resistance. The die grid estimate of 0.01 kOhm/um is near M6 and M7 per square.
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {0.01 * 1e3 * [$layer getWidth] / $dbu}]
}
set resistances {}
foreach name {M1 M2 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend resistances [format "%s %.3f" $name [[$tech findLayer $name] getResistance]]
}
puts "flat_ir: ohm a square or a cut: [join $resistances {, }]"

# Read and check the bump pads
set layout_lines {}
if {$mode eq "die"} {
  set bumps [setting FLAT_IR_BUMPS ""]
  if {$bumps eq ""} {
    set bumps $out/bumps
    if {[catch {exec openroad -python -no_splash -exit scripts/die_bumps.py $die_path --vsrc $bumps \
        --supply $supply >@ stdout 2>@ stderr}]} {
      fail "scripts/die_bumps.py gave no bump map"
    }
  }
  set m9 [$tech findLayer M9]
  foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set path ${bumps}_$net_name.csv
    require $path
    set level [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set file [open $path]
    set number 0
    set count 0
    while {[gets $file line] >= 0} {
      incr number
      set fields [split $line ,]
      lassign $fields x y size voltage
      if {[llength $fields] != 4 || ![string is double -strict $x] || ![string is double -strict $y]
          || ![string is double -strict $size] || ![string is double -strict $voltage]} {
        fail "$path:$number: unparsed line '$line'"
      }
      if {abs($voltage - $level) > 1e-6} {
        fail "$path:$number: $voltage V is not the $net_name level of $level V"
      }
      set half [expr {$size * $dbu / 2}]
      set landed 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 < $x * $dbu + $half && $x1 > $x * $dbu - $half && $y0 < $y * $dbu + $half && $y1 > $y * $dbu - $half} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        fail "$path:$number: the $net_name pad at ($x, $y) covers no $net_name M9 strap"
      }
      lappend layout_lines "bump,$net_name,$x,$y,$size"
      incr count
    }
    close $file
    if {$count == 0} {
      fail "$path holds no $net_name bump"
    }
    puts "flat_ir: $net_name fed at $count bumps of $size um from $path"
  }
}

# Find the tiles of the die
if {$mode eq "die"} {
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $tile_path
  set tile_block [[$tile_db getChip] getBlock]
  set tile_box [$tile_block getDieArea]
  if {[$tile_box xMin] != 0 || [$tile_box yMin] != 0} {
    fail "the tile's die area does not start at its origin"
  }
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[[$inst getMaster] getName] ne [$tile_block getName]} {
        fail "block [$inst getName] is a [[$inst getMaster] getName], not the tile [$tile_block getName]"
      }
      if {[$inst getOrient] ni {R0 MX}} {
        fail "tile [$inst getName] is placed [$inst getOrient], but only R0 and MX are mapped"
      }
      set box [$inst getBBox]
      if {[$box getDX] != [$tile_box dx] || [$box getDY] != [$tile_box dy]} {
        fail "tile [$inst getName] is not the size of $tile_path"
      }
      lappend tiles $inst
      lappend layout_lines [format "tile,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[llength $tiles] != 8} {
    fail "the die holds [llength $tiles] tiles, not 8"
  }

  # List the top cells before copying
  set top_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend top_cells $inst
    }
  }

  # Map a tile point into the die, for R0 and MX
  proc place_point {tile x y} {
    set box [$tile getBBox]
    if {[$tile getOrient] eq "MX"} {
      return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]]
    }
    return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
  }

  # Copy the tile grid's block vias
  set via_fields {XCutSize YCutSize XCutSpacing YCutSpacing XTopEnclosure YTopEnclosure XBottomEnclosure
    YBottomEnclosure NumCutRows NumCutCols XOrigin YOrigin XTopOffset YTopOffset XBottomOffset YBottomOffset}
  set die_vias [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$tile_block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL" || [dict exists $die_vias [$box getBlockVia]]} {
          continue
        }
        set tile_via [$box getBlockVia]
        set via [odb::dbVia_create $block flat_ir_[$tile_via getName]]
        if {$via eq "NULL"} {
          fail "the die already has a via flat_ir_[$tile_via getName]"
        }
        if {![$tile_via hasParams]} {
          fail "tile via [$tile_via getName] has no via parameters"
        }
        set from [$tile_via getViaParams]
        if {[$from getYOrigin] != 0 || [$from getYTopOffset] != 0 || [$from getYBottomOffset] != 0} {
          fail "tile via [$tile_via getName] is not symmetric about its centre, so its mirror image differs"
        }
        set params [odb::new_dbViaParams]
        foreach field $via_fields {
          $params set$field [$from get$field]
        }
        foreach field {TopLayer CutLayer BottomLayer} {
          $params set$field [$tech findLayer [[$from get$field] getName]]
        }
        $via setViaParams $params
        dict set die_vias $tile_via $via
      }
    }
  }

  # Copy the tile supply shapes
  # A via is placed unchanged at its mirrored centre, which holds for the symmetric vias above.
  set copied_shapes 0
  foreach tile $tiles {
    foreach net_name {VDD VSS} {
      set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
      foreach tile_swire [[$tile_block findNet $net_name] getSWires] {
        foreach box [$tile_swire getWires] {
          if {[$box isVia]} {
            lassign [place_point $tile {*}[$box getViaXY]] x y
            if {[$box getBlockVia] eq "NULL"} {
              fail "the tile grid holds a technology via [[$box getTechVia] getName], which is not mapped"
            }
            odb::dbSBox_create $swire [dict get $die_vias [$box getBlockVia]] $x $y [$box getWireShapeType]
          } else {
            lassign [place_point $tile [$box xMin] [$box yMin]] x0 y0
            lassign [place_point $tile [$box xMax] [$box yMax]] x1 y1
            odb::dbSBox_create $swire [$tech findLayer [[$box getTechLayer] getName]] \
              [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] \
              [$box getWireShapeType]
          }
          incr copied_shapes
        }
      }
    }
  }
  puts "flat_ir: $copied_shapes supply shapes and [dict size $die_vias] via kinds copied from [llength $tiles] tiles"

  # Copy the tile cells that draw power
  set tile_cells {}
  set tile_area 0.0
  dict for {name power} $tile_powers {
    set cell [find_listed $tile_block $name $tile_cell_names $tile_power_path]
    if {$power > 0} {
      lappend tile_cells [list $cell $power]
      set master [$cell getMaster]
      set tile_area [expr {$tile_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set mirror {R0 MX MX R0 MY R180 R180 MY}
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set powers {}
  foreach tile $tiles {
    foreach entry $tile_cells {
      lassign $entry cell power
      set master [[ord::get_db] findMaster [[$cell getMaster] getName]]
      if {$master eq "NULL"} {
        fail "the die's database has no cell [[$cell getMaster] getName]"
      }
      set copy [odb::dbInst_create $block $master [$tile getName]/[$cell getName]]
      set box [$cell getBBox]
      if {[$tile getOrient] eq "MX"} {
        lassign [place_point $tile [$box xMin] [$box yMax]] x y
        $copy setOrient [dict get $mirror [$cell getOrient]]
      } else {
        lassign [place_point $tile [$box xMin] [$box yMin]] x y
        $copy setOrient [$cell getOrient]
      }
      $copy setLocation $x $y
      $copy setPlacementStatus FIRM
      foreach iterm [$copy getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} {
          $iterm connect $vdd
        } elseif {$type eq "GROUND"} {
          $iterm connect $vss
        }
      }
      lappend powers [$copy getName] $power
    }
  }
  set tile_names [lmap tile $tiles {$tile getName}]
  foreach tile $tiles {
    odb::dbInst_destroy $tile
  }
  puts [format "flat_ir: %d cells of %.1f um2 copied into each tile, %d in all" \
    [llength $tile_cells] $tile_area [expr {[llength $powers] / 2}]]

  # Set the top cell power
  # Without signoff's power table of the top, each top cell draws the tile's mean power per
  # cell area, which overstates the spine's registers and buffers.
  set top_total 0.0
  if {[file isfile $top_power_path]} {
    lassign [read_power $top_power_path] top_powers top_cell_names
    dict for {name power} $top_powers {
      if {$name in $tile_names} {
        continue
      }
      set inst [find_listed $block $name $top_cell_names $top_power_path]
      if {$power > 0} {
        lappend powers [$inst getName] $power
        set top_total [expr {$top_total + $power}]
      }
    }
    set top_source "signoff's power table $top_power_path"
  } else {
    set density [expr {$tile_total / $tile_area}]
    foreach inst $top_cells {
      set master [$inst getMaster]
      set power [expr {$density * [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      lappend powers [$inst getName] $power
      set top_total [expr {$top_total + $power}]
    }
    set top_source [format "an estimate, the tile's %.2f uW/um2 over %d top cells, as there is no %s" \
      [expr {$density * 1e6}] [llength $top_cells] $top_power_path]
  }
  puts [format "flat_ir: top cells draw %.3f mW at 1.0 times, from %s" [expr {$top_total * 1e3}] $top_source]
} else {
  set powers {}
  dict for {name power} $tile_powers {
    set inst [find_listed $block $name $tile_cell_names $tile_power_path]
    if {$power > 0} {
      lappend powers [$inst getName] $power
    }
  }
  set box [$block getDieArea]
  lappend layout_lines [format "tile,*,%.3f,%.3f,%.3f,%.3f" [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Set each instance's power, scaled
set total 0.0
foreach {name power} $powers {
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  set total [expr {$total + $scale * $power}]
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
puts [format "flat_ir: %d instances draw %.3f mW at %s times" [expr {[llength $powers] / 2}] [expr {$total * 1e3}] $scale]

# Write the die, tile and bump boxes for the maps
set box [$block getDieArea]
set layout [open $out/layout.csv w]
puts $layout [format "die,%.3f,%.3f,%.3f,%.3f" [expr {double([$box xMin]) / $dbu}] \
  [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
puts $layout [join $layout_lines \n]
close $layout

# Solve each rail
foreach net_name {VDD VSS} {
  puts "flat_ir: solving $net_name"
  set options [list -net $net_name -voltage_file $out/$net_name.csv -error_file $out/$net_name.err]
  if {$mode eq "die"} {
    lappend options -vsrc ${bumps}_$net_name.csv
  }
  if {[catch {analyze_power_grid {*}$options} message]} {
    fail "solver on $net_name: $message"
  }
  if {[file exists $out/$net_name.err]} {
    fail "the solver marked unconnected $net_name shapes or cells in $out/$net_name.err"
  }
}

# Report drops and draw maps
if {[catch {exec /usr/bin/python3 scripts/flat_ir_map.py --layout $out/layout.csv --voltages $out \
    --supply $supply --limit $limit_pct --out $out >@ stdout 2>@ stderr}]} {
  fail "the drop exceeds the limit, or its figures could not be read"
}
puts "flat_ir: pass"
