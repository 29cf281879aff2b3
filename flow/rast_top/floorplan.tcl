# Die floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Find the tiles
# Every block instance is a tile. They are taken in name order, the first four in the
# south row from west to east and the next four in the north row.
set tile_by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set tile_by_name [$inst getName] $inst
  }
}
set tiles {}
foreach name [lsort -dictionary [dict keys $tile_by_name]] {
  lappend tiles [dict get $tile_by_name $name]
}
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Read the notch from the tile pins
# Figure pins sit on the notch's vertical inner edge and pixel pins on its horizontal one,
# so the pins give the notch without any outline data in the abstract.
set notch_width $tile_width
set notch_bottom 0
set pin_bottom $tile_height
set fig_pin_y {}
foreach mterm [$tile_master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[string match fig_* $name]} {
        set notch_width [expr {min($notch_width, [$box xMin])}]
        lappend fig_pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[string match pix_* $name]} {
        set notch_bottom [expr {max($notch_bottom, [$box yMax])}]
        set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
      }
    }
  }
}
set notch_height [expr {$tile_height - $notch_bottom}]
if {$notch_width >= $tile_width || $notch_bottom == 0} {
  error "tile pins do not mark a notch"
}
puts [format "tile %.3f x %.3f um, notch %.3f x %.3f um" \
  [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}] \
  [expr {double($notch_width) / $dbu}] [expr {double($notch_height) / $dbu}]]

# Tile pitch
# The pitch is a multiple of 0.96 um, the common period of the M4 to M9 tracks, so every
# tile sees the same tracks and the same grid. The channel then lies between 2.0 and 2.96 um.
set track_period [um 0.96]
set channel_min [um 2.0]
set channel_max [um 10.0]
set tile_pitch [expr {int(ceil(double($tile_width + $channel_min) / $track_period)) * $track_period}]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > $channel_max} {
  error "channel of [expr {double($channel) / $dbu}] um exceeds 10 um"
}

# South row origin
# The west and east margins of about 10 um hold the edge registers beside the pins, and the
# south and north margins of about 5 um mainly straps. x is a multiple of 48 nm, so the M5
# pins of both rows are on track. y is a multiple of 192 nm, so the M4 pins and M6 supply
# pins of the south row are on track.
set margin_x [expr {int(ceil(double([um 9.9]) / [um 0.048])) * [um 0.048]}]
set south_y [expr {int(ceil(double([um 5.1]) / [um 0.192])) * [um 0.192]}]

# Whether a row of tile pins from y0 to y1, with the notch on the given side, lies whole in
# one cell of the global router's 0.57 um grid that reaches at least 0.15 um into the notch.
# A pin row across a cell edge, or in a cell that is nearly all tile, left the router no
# capacity at the tile's edge (329 cells of overflow), although the detailed tracks are free.
set route_cell [um 0.57]
set cell_reach [um 0.15]
proc pins_in_one_cell {y0 y1 notch_side} {
  set cell [expr {$y0 / $::route_cell}]
  if {$y1 > ($cell + 1) * $::route_cell} {
    return 0
  }
  if {$notch_side eq "above"} {
    return [expr {($cell + 1) * $::route_cell - $y1 >= $::cell_reach}]
  }
  return [expr {$y0 - $cell * $::route_cell >= $::cell_reach}]
}
while {![pins_in_one_cell [expr {$south_y + $pin_bottom}] [expr {$south_y + $notch_bottom}] above]} {
  set south_y [expr {$south_y + [um 0.192]}]
}

# North row origin
# A mirrored M4 pin at local y lands at north_y + height - y, which must fall on the
# top's M4 tracks (12 nm plus a multiple of 48 nm). The spine is at least 20 um.
set spine_min [um 20.0]
set m4_pitch [um 0.048]
set m4_offset [um 0.012]
set pin_y [lindex $fig_pin_y 0]
set north_y [expr {$south_y + $tile_height + $spine_min}]
set misalign [expr {($north_y + $tile_height - $pin_y - $m4_offset) % $m4_pitch}]
if {$misalign != 0} {
  set north_y [expr {$north_y + $m4_pitch - $misalign}]
}
while {![pins_in_one_cell [expr {$north_y + $tile_height - $notch_bottom}] \
    [expr {$north_y + $tile_height - $pin_bottom}] below]} {
  set north_y [expr {$north_y + $m4_pitch}]
}
foreach y $fig_pin_y {
  if {($north_y + $tile_height - $y - $m4_offset) % $m4_pitch != 0} {
    error "tile fig pins are not on one M4 track grid"
  }
}
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
set spine_center [expr {($spine_bottom + $spine_top) / 2}]

# Die outline
# The die is symmetric about the spine centre and about the middle of the tile rows.
# The outline is frozen at 512.88 x 193.128 um, and a tile view that would move it stops the floorplan.
set die_width [um 512.88]
set die_height [um 193.128]
if {2 * $margin_x + 3 * $tile_pitch + $tile_width != $die_width || 2 * $spine_center != $die_height} {
  error [format "tiles and spine need a die of %.3f x %.3f um, not the frozen outline" \
    [expr {double(2 * $margin_x + 3 * $tile_pitch + $tile_width) / $dbu}] [expr {double(2 * $spine_center) / $dbu}]]
}
set row_height [um 0.27]
set site_width [um 0.054]
set core_x [expr {int(ceil(double([um 1.0]) / $site_width)) * $site_width}]
set core_y [expr {int(ceil(double([um 1.0]) / $row_height)) * $row_height}]
set core_top [expr {$core_y + int(($die_height - 2 * $core_y) / $row_height) * $row_height}]
set core_right [expr {$core_x + int(($die_width - 2 * $core_x) / $site_width) * $site_width}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list [expr {double($core_x) / $dbu}] [expr {double($core_y) / $dbu}] \
    [expr {double($core_right) / $dbu}] [expr {double($core_top) / $dbu}]]

# Place the tiles
# The south row is R0 and the north row MX, so both notches face the spine.
set index 0
foreach inst $tiles {
  set column [expr {$index % 4}]
  set x [expr {$margin_x + $column * $tile_pitch}]
  if {$index < 4} {
    set y $south_y
    set orient R0
  } else {
    set y $north_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
  incr index
}
puts [format "die %.3f x %.3f um, tile pitch %.3f um, channel %.3f um, spine %.3f um centred on y %.3f um" \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
  [expr {double($tile_pitch) / $dbu}] [expr {double($channel) / $dbu}] \
  [expr {double($spine_top - $spine_bottom) / $dbu}] [expr {double($spine_center) / $dbu}]]

# Cut rows at the tiles
# Rows stay in the spine and the margins. The tiles count by their bounding box, notches
# included, and the row segments left in the channels are too short to keep.
set row_halo 1.08
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width [expr {double($channel) / $dbu + 1.0}]

# Record the plan for later stages
foreach {key value} [list tile_pitch $tile_pitch channel $channel spine_bottom $spine_bottom \
    spine_top $spine_top spine_center $spine_center notch_width $notch_width notch_height $notch_height] {
  odb::dbIntProperty_create $block die_$key $value
}
