# Die spare groups

# One group in the spine beside each tile's reset register, which the gplace stage puts at the
# mouth of the tile's notch level with its rst_n pin, and two at each end of the spine beside the
# die's input and output registers. Sites are the groups' south-west corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set clock_net [[$block findBTerm clk] getNet]
set die_middle [expr {[[odb::dbIntProperty_find $block die_spine_center] getValue] / double($dbu)}]

# Beside each tile's reset register, two rows further into the spine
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
  set x [expr {$x / double($dbu) + 2.0}]
  if {[$box yMax] / double($dbu) < $die_middle} {
    set y [expr {[$box yMax] / double($dbu) + 2 * $row_height}]
  } else {
    set y [expr {[$box yMin] / double($dbu) - 4 * $row_height}]
  }
  lappend sites $x $y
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
