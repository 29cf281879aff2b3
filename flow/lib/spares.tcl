# Spare cell groups

# Kinds of a full group, in placement order: instance suffix and kit cell. XOR2x2 and XNOR2x2 are
# smaller than the x1 cells of the kit. The first six take one row and the rest the next, about
# 3.4 and 3.8 um of each.
set spare_kinds {
  tiehi TIEHIx1 tielo TIELOx1 flop0 SDFHx1 flop1 SDFHx1 inv0 INVx1 inv1 INVx1
  buf0 BUFx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1 aoi0 AOI22x1 oai0 OAI22x1 xor0 XOR2x2 xnor0 XNOR2x2
}
set spare_first_row 6

# Inputs of AND-type gates go to the group's high tie and the rest to its low tie, so that every
# spare output rests at a constant
set spare_high_inputs {nand0 nand1 aoi0}

# Placed instances and blockages that cover a row, as x ranges in DBU
proc spare_row_obstacles {row} {
  set box [$row getBBox]
  set ranges {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend ranges [list [$cell xMin] [$cell xMax]]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set cell [$blockage getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend ranges [list [$cell xMin] [$cell xMax]]
    }
  }
  return $ranges
}

# First free x at or after x in a row for a cell of the given width, or -1
proc spare_free_x {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + max(0, ($x - [$box xMin] + $site - 1) / $site) * $site}]
  set obstacles [spare_row_obstacles $row]
  while {$x + $width <= [$box xMax]} {
    set blocked 0
    foreach range $obstacles {
      lassign $range low high
      if {$x < $high && $x + $width > $low} {
        set blocked 1
        set x [expr {[$box xMin] + (($high - [$box xMin] + $site - 1) / $site) * $site}]
        break
      }
    }
    if {!$blocked} {
      return $x
    }
  }
  return -1
}

# Rows holding x and y, with the next row above
proc spare_rows_at {x y} {
  set rows {}
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  foreach level [list $y [expr {$y + $height}]] {
    set found ""
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      if {$level >= [$box yMin] && $level < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
        set found $row
      }
    }
    if {$found eq ""} {
      error "spares: no row at [expr {$x / 1000.0}] [expr {$level / 1000.0}] um"
    }
    lappend rows $found
  }
  return $rows
}

# Create, tie, place and fix one full group near x and y (um). The cells fill two rows from x
# eastward, and the flops join the free clock and the scan enable now, so that the
# tree builder and the scan stitching take them as they take every other flop.
proc spare_group {index x_um y_um clock_net} {
  global spare_kinds spare_high_inputs spare_first_row
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set name [format spare_g%02d $index]
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]
  set rows [spare_rows_at $x $y]
  set scan_enable [$block findNet scan_en]

  # Create the tie nets
  set high [odb::dbNet_create $block ${name}_high]
  set low [odb::dbNet_create $block ${name}_low]

  set count 0
  foreach {suffix cell} $spare_kinds {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}_ASAP7_75t_L"
    }
    set inst [odb::dbInst_create $block $master ${name}_$suffix]

    # Tie the inputs, and join flops to the clock and scan enable
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$suffix eq "tiehi"} {
          $iterm connect $high
        } elseif {$suffix eq "tielo"} {
          $iterm connect $low
        }
      } elseif {[$iterm isInputSignal]} {
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$pin eq "SI"} {
          # Leave the scan input to the stitching
          continue
        } elseif {$suffix in $spare_high_inputs} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }

    # Place the first cells in the lower row and the rest in the upper one
    set row [lindex $rows [expr {$count < $spare_first_row ? 0 : 1}]]
    if {$count == 0 || $count == $spare_first_row} {
      set next $x
    }
    set place_x [spare_free_x $row $next [$master getWidth]]
    if {$place_x < 0} {
      error "spares: $name does not fit in row [$row getName] east of [expr {$x_um}] um"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $place_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM

    # Note the planned place for the spare check
    odb::dbIntProperty_create $inst spare_x $place_x
    odb::dbIntProperty_create $inst spare_y [[$row getBBox] yMin]
    set next [expr {$place_x + [$master getWidth]}]
    incr count
  }
  puts [format "spares: %s at %.3f %.3f um, %d cells" $name $x_um $y_um $count]
}
