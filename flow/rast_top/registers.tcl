# Die registers placed by the floorplan

# Put the register that drives each tile's rst_n pin in the spine at the mouth of the tile's notch,
# level with the pin. Global placement leaves such a register between the middle register and the
# pin, up to 130 um short of the east tiles, and the tile needs 347 ps of the cycle behind its
# rst_n pin at SS.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Buffers and inverters behind a net, nearest first, and the register behind them, or "" for the
# register where the walk ends on anything else
proc trace_back {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [list $cells $driver]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list $cells ""]
}

# Group the tiles' reset pins by their register
set pins_by_register {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm rst_n]
  lassign [trace_back [$pin getNet]] cells register
  if {$register eq ""} {
    error "registers: [$inst getName]/rst_n is not driven by a register"
  }
  dict lappend pins_by_register $register [list $pin $cells]
}

# Move each register to the spine edge of its tile, level with the pin
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set row_height [expr {round(0.27 * $dbu)}]
dict for {register pins} $pins_by_register {
  if {[llength $pins] != 1} {
    error "registers: [$register getName] drives the reset of [llength $pins] tiles"
  }
  lassign [lindex $pins 0] pin cells
  set tile [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x pin_y
  if {[$tile yMax] < $die_middle} {
    set y [$tile yMax]
  } else {
    set y [expr {[$tile yMin] - $row_height}]
  }
  $register setLocation $x $y

  # Move the output inverter with it, since placement left it between the old place and the pin
  foreach cell $cells {
    $cell setLocation $x $y
  }
  puts [format "registers: %s and %d cells moved to %.3f %.3f um, at the notch of %s" [$register getName] \
    [llength $cells] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$pin getInst] getName]]
}
if {[dict size $pins_by_register] != 8} {
  error "registers: [dict size $pins_by_register] reset registers for the tiles, not one for each of the 8 tiles"
}
