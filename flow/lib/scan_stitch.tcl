# Scan chain stitching

# The chains cut the placed flops into vertical strips of equal count, west to east. Within a
# strip a chain visits one clock domain at a time (the free clock, then each gated clock by the
# position of its flops), and runs up and down the domain in bands. Gated and free flops share no
# clock buffer, so a scan link between them gets no reconvergence credit against the derates and
# needs hold buffers; keeping the domains apart leaves only a few such links in each chain.
# SDFHx1 has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(4.32 * $dbu)}]

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[$inst getLocation]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan stitch: $count scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]

# Net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Net on a port, made if the port has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_port_$name"]
    $bterm connect $net
  }
  return $bterm
}

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Group the strip by clock domain, the net on each flop's clock pin
  set domains {}
  foreach flop $strip {
    dict lappend domains [[[lindex $flop 0] findITerm CLK] getNet] $flop
  }

  # Order the domains: the free clock first, then the gated ones from south to north
  set keyed {}
  dict for {clock members} $domains {
    set y_sum 0
    foreach flop $members {
      incr y_sum [lindex $flop 2]
    }
    set free [expr {[llength [$clock getBTerms]] > 0 ? 0 : 1}]
    lappend keyed [list $members $free [expr {$y_sum / [llength $members]}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]

  # Order each domain in bands, alternating direction
  set ordered {}
  foreach domain $keyed {
    set banded {}
    foreach flop [lindex $domain 0] {
      set row [expr {[lindex $flop 2] / $band}]
      set x [lindex $flop 1]
      lappend banded [list [lindex $flop 0] $row [expr {$row % 2 ? -$x : $x}]]
    }
    set banded [lsort -integer -index 2 $banded]
    lappend ordered {*}[lsort -integer -index 1 $banded]
  }

  # Scan input to the first flop
  set input [port_net "scan_in\[$chain\]"]
  set previous ""
  foreach flop $ordered {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    if {$previous eq ""} {
      $scan_input connect [$input getNet]
    } else {
      $scan_input connect [pin_net $previous QN]
    }
    set previous $inst
  }

  # Last flop to the scan output, in place of its constant
  set output [port_net "scan_out\[$chain\]"]
  $output disconnect
  $output connect [pin_net $previous QN]
  puts "scan stitch: chain $chain of $length flops in [dict size $domains] clock domains"
}

# Remove the constant drivers that fed the scan outputs, but not the spares
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|TIE|INV)} [$master getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    set loads 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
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
