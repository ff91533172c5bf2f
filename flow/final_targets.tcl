# ==============================================================================
# final_targets.tcl
# Vt mix, utilization and clock figures of the final database
# ==============================================================================

# Run by 'make targets' through the flow's script runner. Each line of the
# report is PASS, FAIL or INFO with its figure; a figure that cannot be
# measured is a failure.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set report   [open $::env(REPORTS_DIR)/6_targets.rpt w]
set failures 0

proc line {report status name detail} {
  upvar failures failures
  if {$status eq "FAIL"} {
    incr failures
  }
  puts $report [format "%-4s %-24s %s" $status $name $detail]
}

# Cells
# Taps, fill and decap cells have no signal pins and are not counted.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  line $report FAIL slvt_share "no cells found"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  line $report [expr {$share <= 32.0 ? "PASS" : "FAIL"}] slvt_share \
    [format "%.1f%% of %d cells (limit 32%%)" $share $cells]
}

# Utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set size_report $::env(REPORTS_DIR)/2_floorplan_size.txt
if {![file exists $size_report]} {
  line $report FAIL starting_utilization "$size_report is missing"
} else {
  set text [exec cat $size_report]
  if {![regexp {utilization\s+([0-9.]+) %} $text -> starting]} {
    line $report FAIL starting_utilization "no utilization line in $size_report"
  } else {
    line $report [expr {abs($starting - 53.0) <= 0.5 ? "PASS" : "FAIL"}] starting_utilization \
      [format "%.2f%% of the core at the floorplan (target 53%%)" $starting]
  }
}
line $report INFO final_utilization [format "%.2f%% (%.0f um2 of cells and %.0f um2 of macros in %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Clock insertion and skew
# Arrivals at the clock pins of the registers and SRAMs, slow corner, with
# the final extracted wires
foreach clock_name {clk aclk sensor_clk} {
  set arrivals {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ||
        [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    line $report FAIL clock_$clock_name "no clock pins with an arrival"
    continue
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $sorted {
    set sum [expr {$sum + $arrival}]
  }
  line $report INFO clock_$clock_name [format "%d pins, insertion %.1f to %.1f ps (mean %.1f), spread %.1f ps" \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $sorted]}] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
report_clock_skew -setup -digits 1 > $::env(REPORTS_DIR)/6_clock_skew.rpt

puts $report [expr {$failures ? "TARGETS FAILED: $failures" : "TARGETS PASSED"}]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_targets.rpt]
if {$failures} {
  exit 1
}
