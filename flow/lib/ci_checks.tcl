# Flow checks for CI

# Each check prints its result, and the script stops with an error after the last if any failed
source $::env(FLOW_DIR)/lib/kit.tcl
set failures {}
proc check_result {name problems} {
  global failures
  if {[llength $problems]} {
    puts "check $name: FAIL"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  ... [expr {[llength $problems] - 20}] more"
    }
    lappend failures $name
  } else {
    puts "check $name: pass"
  }
}

# Lines of a captured report, blank ones left out
proc report_lines {text} {
  set lines {}
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      lappend lines [string trim $line]
    }
  }
  return $lines
}

set sdc $::env(CHECK_SDC)
puts "checks: $::env(CHECK_DB) with $sdc"
open_design $::env(CHECK_DB) none
set block [ord::get_db_block]

# Every constraint matches something: the SDC reads without a warning
tee -variable sdc_report -quiet "read_sdc $sdc"
set warnings {}
foreach line [report_lines $sdc_report] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend warnings $line
  }
}
check_result "sdc $sdc" $warnings

# Free test_mode, which shift holds at 1. OpenSTA passes no rising edge through a clock gate
# whose test enable is held at 1, so every register behind a gate would be left without a clock.
# The gates pass the clock in shift, and so they do in OpenSTA with test_mode live.
if {[string match *_shift.sdc $sdc]} {
  unset_case_analysis [get_ports test_mode]
  puts "checks: test_mode left live, so that the clock gates pass the clock"
}

# Every endpoint is constrained
estimate_parasitics -placement
tee -variable setup_report -quiet "check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks -multiple_clock"
check_result "constrained endpoints" [report_lines $setup_report]

# Every cell is placed and legal
tee -variable placement_report -quiet "check_placement -verbose"
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced "[$inst getName] is not placed"
  }
}
check_result placement [concat $unplaced [lsearch -all -inline [report_lines $placement_report] *ERROR*]]

# Macros lie inside the core, on the site grid, and overlap nothing
set core [$block getCoreArea]
set macros {}
set macro_problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macros $inst
  if {![$inst isFixed]} {
    lappend macro_problems "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_problems "[$inst getName] lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] < [$second getId] && [[$first getBBox] overlaps [$second getBBox]]} {
      lappend macro_problems "[$first getName] overlaps [$second getName]"
    }
  }
}
check_result "macros ([llength $macros])" $macro_problems

# Every supply pin is on its net, and the grid reaches every instance
set supply_problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend supply_problems "check_power_grid $net: $message"
  }
}
check_result supplies $supply_problems

if {[llength $failures]} {
  error "checks failed: [join $failures {, }]"
}
puts "checks: all passed"
