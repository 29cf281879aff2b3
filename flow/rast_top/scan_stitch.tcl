# Die scan chain stitching

# Die chain c runs from scan_in[c] through a segment of top flops into the last of the two
# registers that the RTL puts ahead of its tile's scan_in[2(c%2)], through the two tile chains that
# the RTL joins, and then through a tail of top flops at the east edge to scan_out[c]. The segment
# starts with a lead of flops at the west edge, so that every scan port has a register beside it
# and keeps its port budget in the core mode with no exception. The tile inputs keep their RTL
# drivers. SDFHx1 has only QN, so every stage inverts.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(4.32 * $dbu)}]
set lead_length 4
set tail_length 4

# Top scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set count [llength $flops]
if {$count < $chains * ($lead_length + $tail_length + 1)} {
  error "scan stitch: $count scan flops for $chains chains"
}

# Instance that drives a net, or "" for a port or no driver
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Port behind a net, through buffers only
proc port_behind {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Tile pin behind a port's net, through buffers only
proc tile_pin_behind {net} {
  while {1} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Register behind a net, through buffers and inverters only
proc flop_behind {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Net on an instance's QN, made if the pin has none
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# Join a list of flops in order, the first fed from a net
proc join_flops {feed ordered} {
  set net $feed
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst]
  }
  return $net
}

# Tile ends of each chain
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set tile [$block findInst "u_tile[expr {$chain / 2}]"]
  if {$tile eq "NULL"} {
    error "scan stitch: no tile for chain $chain"
  }
  set entry [$tile findITerm "scan_in\[[expr {2 * ($chain % 2)}]\]"]
  set feed [$entry getNet]
  set register [expr {$feed eq "NULL" ? "" : [flop_behind $feed]}]
  set sample [expr {$register eq "" ? "" : [flop_behind [[$register findITerm D] getNet]]}]
  if {$sample eq "" || [port_behind [[$sample findITerm D] getNet]] ne "scan_in\[$chain\]"} {
    error "scan stitch: [$tile getName] scan input of chain $chain is not fed by two registers from its port"
  }
  lappend heads [list $chain [lindex [$tile getLocation] 0] $register $feed [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]]

  set port [$block findBTerm "scan_out\[$chain\]"]
  set exit [tile_pin_behind [$port getNet]]
  if {$exit eq "" || [$exit getInst] ne $tile || [[$exit getMTerm] getName] ne "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"} {
    error "scan stitch: scan_out\[$chain\] is not driven by its tile chain"
  }
  lappend tails [list $chain [lindex [$port getBPins] 0] $exit $port]
}

# Leave the scan input registers out of the shared flops, since each ends its own chain's segment
set registers [lmap head $heads {lindex $head 2}]
set shared {}
foreach flop $flops {
  if {[lindex $flop 0] ni $registers} {
    lappend shared $flop
  }
}
set flops $shared
if {[llength $flops] != $count - $chains} {
  error "scan stitch: the scan input registers are not all among the top's scan flops"
}

# Take the tail flops, the easternmost ones, and the lead flops, the westernmost ones, and cut
# each set into bands by height
set flops [lsort -integer -decreasing -index 1 $flops]
set tail_flops [lsort -integer -index 2 [lrange $flops 0 [expr {$chains * $tail_length - 1}]]]
set flops [lsort -integer -index 1 [lrange $flops [expr {$chains * $tail_length}] end]]
set lead_flops [lsort -integer -index 2 [lrange $flops 0 [expr {$chains * $lead_length - 1}]]]
set flops [lrange $flops [expr {$chains * $lead_length}] end]
set count [llength $flops]

# Hand the lead bands to the chains in the order of their scan input pins, south to north
set lead_by_chain {}
set index 0
foreach head [lsort -integer -index 0 [lmap head $heads {list [[lindex $head 4] yMin] [lindex $head 0]}]] {
  set group [lrange $lead_flops [expr {$index * $lead_length}] [expr {($index + 1) * $lead_length - 1}]]
  dict set lead_by_chain [lindex $head 1] [lmap flop [lsort -integer -index 1 $group] {lindex $flop 0}]
  incr index
}

# Hand the tail bands to the chains in the order of their scan output pins, south to north
set ranked {}
foreach tail $tails {
  lassign $tail chain pin exit port
  lappend ranked [list $chain [[$pin getBBox] yMin] $exit $port]
}
set ranked [lsort -integer -index 1 $ranked]
set tail_by_chain {}
set index 0
foreach entry $ranked {
  lassign $entry chain y exit port
  set group [lrange $tail_flops [expr {$index * $tail_length}] [expr {($index + 1) * $tail_length - 1}]]
  dict set tail_by_chain $chain [list $exit $port [lsort -integer -index 1 $group]]
  incr index
}

# Strip lengths
# The tile gives its spare flops to chains 0 and 1, which the even die chains use, so the odd die
# chains get the top's spare flops first.
set base [expr {$count / $chains}]
set spare [expr {$count % $chains}]
set length_by_chain {}
foreach chain [concat [lsearch -all -inline -regexp [lsort -integer [dict keys $tail_by_chain]] {[13579]$}] \
    [lsearch -all -inline -regexp [lsort -integer [dict keys $tail_by_chain]] {[02468]$}]] {
  dict set length_by_chain $chain [expr {$base + ($spare > 0 ? 1 : 0)}]
  incr spare -1
}

# Cut the other flops into vertical strips, west to east, in the order of the tiles' columns
set heads [lsort -integer -index 1 $heads]
set start 0
foreach head $heads {
  lassign $head chain tile_x register feed
  set length [dict get $length_by_chain $chain]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Group the strip by the net on each flop's clock pin, the free clock first and then each
  # gated clock from south to north. The tree delays each gated branch apart from the free
  # registers, so a scan link between branches gets little common clock path against the
  # derates and needs hold buffers.
  set domains {}
  foreach flop $strip {
    dict lappend domains [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }
  set keyed {}
  dict for {clock members} $domains {
    set y_sum 0
    foreach flop $members {
      incr y_sum [lindex $flop 2]
    }
    set gated [expr {[llength [$clock getBTerms]] > 0 ? 0 : 1}]
    lappend keyed [list $members $gated [expr {$y_sum / [llength $members]}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]

  # Order each group in bands, alternating direction
  set ordered {}
  foreach group $keyed {
    set banded {}
    foreach flop [lindex $group 0] {
      set row [expr {[lindex $flop 2] / $band}]
      set x [lindex $flop 1]
      lappend banded [list [lindex $flop 0] $row [expr {$row % 2 ? -$x : $x}]]
    }
    set banded [lsort -integer -index 2 $banded]
    lappend ordered {*}[lsort -integer -index 1 $banded]
  }

  # Join the port, the lead, the strip and the scan input register, which already feeds the tile
  # chain. The lead takes the port's own net.
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  join_flops $port_net [concat [dict get $lead_by_chain $chain] [lmap flop $ordered {lindex $flop 0}] [list $register]]

  # Join the tile chain, the tail and the scan output
  lassign [dict get $tail_by_chain $chain] exit port group
  $port disconnect
  set last [join_flops [$exit getNet] [lmap flop $group {lindex $flop 0}]]
  $port connect $last
  puts "scan stitch: chain $chain of $lead_length lead, $length strip and 1 input flops, [[$exit getInst] getName], and $tail_length tail flops"
}

# Remove buffers and nets left with no load, but not the spares
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
