# Die spare groups

# One group in the spine beside each tile's reset register, which the gplace stage puts at the
# mouth of the tile's notch level with its rst_n pin, and two at each end of the spine beside the
# die's input and output registers. Sites are the groups' south-west corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set die_middle [expr {[[odb::dbIntProperty_find $block die_spine_center] getValue] / double($dbu)}]

# Beside each tile's reset register, in the second and third rows from the tile's edge. The
# reset register takes the first row, which begins past the halo of the rows cut at the tiles.
set sites {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $tiles] {
  set tile [lindex $entry 1]
  lassign [[$tile findITerm rst_n] getAvgXY] found x y
  set box [$tile getBBox]
  set south [expr {[$box yMax] / double($dbu) < $die_middle}]
  set levels {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > $x || [$row_box xMax] < $x} {
      continue
    }
    if {$south && [$row_box yMin] >= [$box yMax]} {
      lappend levels [$row_box yMin]
    } elseif {!$south && [$row_box yMax] <= [$box yMin]} {
      lappend levels [$row_box yMin]
    }
  }
  set levels [lsort -unique -integer -increasing $levels]
  set level [expr {$south ? [lindex $levels 1] : [lindex $levels end-2]}]
  lappend sites [expr {$x / double($dbu) + 2.0}] [expr {$level / double($dbu)}]
}

# Beside the input registers at the west end and the output registers at the east end
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu) + 4.0}]
set east [expr {[$core xMax] / double($dbu) - 12.0}]
foreach x [list $west $east] {
  lappend sites $x [expr {$die_middle - 4.0}] $x [expr {$die_middle + 3.0}]
}

# Place each group on the free clock
set index 0
foreach {x y} $sites {
  spare_group $index $x $y $clock_net
  incr index
}
