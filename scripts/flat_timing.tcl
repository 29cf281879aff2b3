# Flat die timing

# Set the input folders
set top_dir [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "build/rast_top"}]
set tile_dir [expr {[info exists ::env(FLAT_TILE)] ? $::env(FLAT_TILE) : "build/rast_tile"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat_timing"}]
set modes [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : "func shift"}]
set views [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : ""}]
set corners {slow fast}
file mkdir $out

# Run each mode in a separate session
# A port delay that counts from a reference pin cannot be replaced by the next mode's.
if {[llength $modes] > 1} {
  set failed 0
  foreach mode $modes {
    puts "flat: mode $mode"
    if {[catch {exec env FLAT_MODES=$mode FLAT_VIEWS=$views sta -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      puts "flat: FAIL mode $mode missed or did not finish"
      set failed 1
    }
  }
  exit $failed
}
set mode $modes
sta::set_thread_count 6

# Find a level's netlist and SPEF
proc level_files {dir corner} {
  if {[file exists $dir/layout/final.v]} {
    return [list $dir/layout/final.v $dir/parasitics/[dict get {slow SS fast FF} $corner].spef]
  }
  return [list $dir/6_final.v $dir/6_final.spef]
}
set dirs [expr {$views eq "" ? [list $top_dir $tile_dir] : [list $top_dir]}]
foreach dir $dirs {
  foreach corner $corners {
    foreach file [level_files $dir $corner] {
      if {![file exists $file]} {
        puts "flat: FAIL no $file"
        exit 1
      }
    }
  }
}

# Read the kit views
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach flavour {LVT SLVT RVT} {
    foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz OA_${flavour}_${process}_nldm_211120.lib.gz \
        SIMPLE_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
        SEQ_${flavour}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $kit/asap7sc7p5t_$name
    }
  }
}

# Link the die with tile netlists or views
if {$views eq ""} {
  puts "flat: $mode, top from $top_dir, tile from $tile_dir"
  read_verilog [lindex [level_files $tile_dir slow] 0]
} else {
  puts "flat: $mode, top from $top_dir, tile by its views in $views"
  foreach corner $corners {
    set view $views/rast_tile_$corner.lib
    if {![file exists $view]} {
      puts "flat: FAIL no $view"
      exit 1
    }
    read_liberty -corner $corner $view
  }
}
read_verilog [lindex [level_files $top_dir slow] 0]
link_design rast_top
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rast_tile" *] {get_full_name $cell}]]
puts "flat: [llength [get_cells -hierarchical *]] instances, tiles [join $tiles {, }]"

# Read the parasitics
# A read with -corner replaces that corner's parasitics and would keep only the last tile's wires.
# Because the slow and fast files come from one set of RC rules and are the same, each file is
# read once for all corners, where the reads add up.
foreach corner $corners {
  foreach dir $dirs {
    if {[catch {exec cmp -s [lindex [level_files $dir slow] 1] [lindex [level_files $dir $corner] 1]}]} {
      puts "flat: FAIL the parasitics of $dir differ between corners"
      exit 1
    }
  }
}
read_spef [lindex [level_files $top_dir slow] 1]
if {$views eq ""} {
  foreach tile $tiles {
    read_spef -path $tile [lindex [level_files $tile_dir slow] 1]
  }
}
report_parasitic_annotation

# Read the die constraints
set ::clock_tree_built 1
read_sdc constraints/rast_top_$mode.sdc
set_propagated_clock [all_clocks]

# Free test_mode in shift. The shift constraints hold it at 1, which holds every clock gate's test
# enable at 1, and OpenSTA then passes no rising edge through the gate, so that every register
# behind a gate, the tiles' last scan flops among them, would have no clock. The gates pass the
# clock in shift, and so they do in OpenSTA with test_mode live. FLAT_KEEP_TEST_MODE=1 keeps the
# constant, to show that the checks below fail on it.
if {$mode eq "shift" && !([info exists ::env(FLAT_KEEP_TEST_MODE)] && $::env(FLAT_KEEP_TEST_MODE))} {
  unset_case_analysis [get_ports test_mode]
  puts "flat: shift, test_mode left live so that the clock gates pass the clock"
}

# Report each corner
set report $out/$mode.rpt
set file [open $report w]
close $file
foreach corner $corners {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]
  puts [format "flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $mode $corner $setup $setup_tns $hold $hold_tns]
  report_checks -path_delay max -scenes $corner -digits 1 -format full_clock_expanded >> $report
  report_checks -path_delay min -scenes $corner -digits 1 -format full_clock_expanded >> $report
  report_checks -path_delay max -scenes $corner -digits 1 -format end -group_path_count 20 >> $report
  report_checks -path_delay min -scenes $corner -digits 1 -format end -group_path_count 20 >> $report
}

# Report paths across tile edges
foreach corner $corners {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -digits 1 -format end -group_path_count 5 \
      -through [get_pins -of_objects [get_cells $tiles] -filter "direction == input"] >> $report
    report_checks -path_delay $side -scenes $corner -digits 1 -format end -group_path_count 5 \
      -through [get_pins -of_objects [get_cells $tiles] -filter "direction == output"] >> $report
  }
}

# Report slack by tile port group
# A group without a path in a mode fails unless a reason is listed for it here. A run with the
# views gives the same lines for comparison.
set no_path_reasons {
  func,*/scan_en "scan_en is held at 0 in func"
  *,u_tile[1-7]/pix_last "the die takes pix_last from the lane of u_tile0 only, so synthesis leaves the other tiles' pix_last unread"
}
set failed 0
set file [open $report a]
foreach tile $tiles {
  foreach group {rst_n fig_valid fig_data pix_ready scan_in scan_en fig_ready pix_valid pix_last pix_data scan_out} {
    set pins [get_pins -quiet $tile/$group*]
    if {![llength $pins]} {
      continue
    }
    set figures {}
    foreach {side corner} {max slow min fast} {
      set path [lindex [find_timing_paths -through $pins -path_delay $side -scenes $corner -group_path_count 1] 0]
      lappend figures [expr {$path eq "" ? "none" : [format "%.1f" [get_property $path slack]]}]
    }
    set line [format "flat: %s through %s/%s setup %s ps, hold %s ps" $mode $tile $group {*}$figures]
    set reason ""
    dict for {pattern text} $no_path_reasons {
      if {[string match $pattern $mode,$tile/$group]} {
        set reason $text
      }
    }
    if {$reason ne ""} {
      if {"none" in $figures} {
        append line ", no path: $reason"
      } else {
        append line ", FAIL a path where none is expected ($reason)"
        set failed 1
      }
    } elseif {"none" in $figures} {
      append line ", FAIL no path"
      set failed 1
    }
    puts $line
    puts $file $line
  }
}
close $file

# Stop here with views, which hide the tile's registers
if {$views ne ""} {
  exit $failed
}

# Report clock arrival by level
# Every register must have a clock in every mode.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set level [expr {[regexp {^(u_tile[0-9]+)/} [get_full_name $pin] -> tile] ? "tile" : "top"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {abs($late) < 1e9 && abs($early) < 1e9} {
    dict lappend arrivals $level,late $late
    dict lappend arrivals $level,early $early
  } else {
    dict lappend unclocked $level [get_full_name $pin]
  }
}
foreach level {top tile} {
  foreach side {late early} {
    set values [expr {[dict exists $arrivals $level,$side] ? [dict get $arrivals $level,$side] : {}}]
    if {![llength $values]} {
      puts "flat: FAIL $mode, no $level register has a clock"
      set failed 1
      continue
    }
    puts [format "flat: %s, %d %s registers, %s clock arrival %.1f to %.1f ps, mean %.1f ps" $mode [llength $values] \
      $level $side [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  if {[dict exists $unclocked $level]} {
    set pins [dict get $unclocked $level]
    puts "flat: FAIL $mode, [llength $pins] $level registers without a clock, first [lrange $pins 0 4]"
    set failed 1
  } else {
    puts "flat: $mode, every $level register has a clock"
  }
}
puts "flat: wrote $report"

# Judge register-to-register paths
# Port paths are left to each level's sign-off. In the flat design the reference register of the
# port delays is chosen among the registers of both levels, which moves their budgets.
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
foreach corner $corners {
  foreach {side kind} {max setup min hold} {
    set ends [find_timing_paths -from $launch -to $capture -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      puts "flat: FAIL $mode $corner $kind found no path between registers"
      set failed 1
      continue
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
    puts [format "flat: %s %s %s %s between registers, worst %.1f ps to %s" $verdict $mode $corner $kind $slack \
      [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
      set failed 1
    }
  }
}
exit $failed
