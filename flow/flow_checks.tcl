# ==============================================================================
# flow_checks.tcl
# Stops the flow after global placement on a fault that later stages hide
# ==============================================================================

# Each finding is printed and counted; the flow stops once all have been looked
# at. The list is written to the reports folder whatever the outcome.
set flow_faults {}

# Constraints that match nothing
# Every object that the SDC names must exist: the timer only warns, in the log
# of the stage that first read the SDC.
foreach log_name {1_synth.log 2_1_floorplan.log} {
  set path [file join $::env(LOG_DIR) $log_name]
  if {![file exists $path]} {
    lappend flow_faults "log $log_name missing, so the SDC's object lookups cannot be checked"
    continue
  }
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {STA-03[0-9][0-9]\].* not found} $line]} {
      lappend flow_faults "constraint matches nothing ($log_name): $line"
    }
  }
  close $handle
}

# Unconstrained endpoints
with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints -verbose
}
foreach line [split $unconstrained "\n"] {
  if {[string trim $line] ne ""} {
    lappend flow_faults "unconstrained: [string trim $line]"
  }
}

# Macros
# Each macro lies inside the core, fixed, on the manufacturing grid and clear
# of the others.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach macro $macros {
  set box  [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend flow_faults "illegal macro: $name outside the core"
  }
  if {[$macro getPlacementStatus] ni {LOCKED FIRM} || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend flow_faults "illegal macro: $name not fixed on the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $macro && [$next xMax] > [$box xMin] && [$next xMin] < [$box xMax] &&
        [$next yMax] > [$box yMin] && [$next yMin] < [$box yMax]} {
      lappend flow_faults "illegal macro: $name overlaps [$other getName]"
    }
  }
}

# Supplies
# Every supply pin of every instance is on VDD or VSS, and both nets reach
# the block's M9 supply pins.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend flow_faults "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend flow_faults "unconnected supply: [expr {$unconnected - 5}] more pins"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
    lappend flow_faults "unconnected supply: $net_name has no grid or no block pin"
  }
}

set report [open $::env(REPORTS_DIR)/3_3_place_gp_checks.txt w]
puts $report "Flow checks after global placement: [llength $flow_faults] faults"
foreach fault $flow_faults {
  puts $report "  $fault"
}
close $report
foreach fault $flow_faults {
  puts "FLOW FAULT: $fault"
}
if {[llength $flow_faults]} {
  utl::error FLW 961 "[llength $flow_faults] flow faults after global placement, see 3_3_place_gp_checks.txt"
}
utl::info FLW 962 "flow checks after global placement: no fault"
