# ==============================================================================
# eco1_timing.tcl
# Timing of the ECO 1 database at one corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The flow's constraints time function and shift together. A sign-off mode
# (ECO1_MODE func or shift) is read in their place, and only once the
# parasitics are in, so the design is loaded with an empty constraints file.
# Its port budgets take a reference register by clock arrival. Read at the
# load and again after the parasitics, they gave -164.9 ps of hold from
# scan_in[15] at SS in the functional mode, where sign-off reads +18.6 ps.
set mode [expr {[info exists ::env(ECO1_MODE)] ? $::env(ECO1_MODE) : "flow"}]
if {$mode eq "flow"} {
  set eco1_sdc    $::env(FLOW_SDC_FILE)
  set initial_sdc [file rootname $::env(ECO1_INPUT)].sdc
} else {
  set eco1_sdc [file join [file dirname $::env(FLOW_SDC_FILE)] ashcroft_mdu_$mode.sdc]
  if {![file exists $eco1_sdc]} {
    utl::error FLW 981 "no constraints of mode $mode"
  }
  set initial_sdc $::env(RUN_LOG_NAME_STEM)_empty.sdc
  close [open $::env(RESULTS_DIR)/$initial_sdc w]
}
load_design $::env(ECO1_INPUT) $initial_sdc
if {$mode ne "flow"} {
  file delete $::env(RESULTS_DIR)/$initial_sdc
}

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 980 "the ECO times one corner a session, not '$::env(CORNERS)'"
}
set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt w]

proc log_line {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] eco1_parasitics.tcl]
log_line "Constraints: $mode ([file tail $eco1_sdc])"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return [list "" "no path" ""]
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

proc log_worst {title delay args} {
  if {[llength $args] == 2 && [llength [lindex $args 1]] == 0} {
    log_line [format "%-34s %-5s %-5s %9s" $title $::corner $delay "no pins"]
    return
  }
  lassign [worst $delay {*}$args] slack from to
  if {$slack eq ""} {
    log_line [format "%-34s %-5s %-5s %9s" $title $::corner $delay "no path"]
    return
  }
  log_line [format "%-34s %-5s %-5s %9.3f ps  %s -> %s" $title $::corner $delay $slack $from $to]
}

# Pins of the new cells and of the registers with a new cone. ECO_NEW_FLOPS
# and ECO_EDITED name them for an ECO other than ECO 1.
set prefix    [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
set new_flops [expr {[info exists ::env(ECO_NEW_FLOPS)] ? $::env(ECO_NEW_FLOPS) : "u_registers.hysteresis*"}]
set edited_pins [expr {[info exists ::env(ECO_EDITED)] ? $::env(ECO_EDITED) :
                       "u_registers.read_data*/D u_sensor_interface.thermal_alert*/D"}]
set new_cells [get_cells -quiet [list ${prefix}_* {*}$new_flops]]
set edited [get_pins -quiet [concat $edited_pins [lmap flop $new_flops {string cat $flop /D}] \
  [lmap flop $new_flops {string cat $flop /SI}]]]
set new_starts [get_pins -quiet [lmap flop $new_flops {string cat $flop /CLK}]]
log_line "New cells timed: [llength $new_cells]"

foreach delay {max min} {
  log_worst "Whole design" $delay
  log_worst "Into the edited registers" $delay -to $edited
  log_worst "From the new flops" $delay -from $new_starts
  log_worst "Through new cells" $delay -through $new_cells
  log_worst "Into u_registers.commit" $delay -to [get_pins {u_registers.commit$_SDFFE_PP0P_/D}]
}
foreach {check delay} {setup max hold min} {
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint]]
  log_line [format "%-34s %-5s %d" "Failing $check endpoints" $corner $failing]
}
log_line [format "%-34s %-5s slew %d   cap %d" "Limits" $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
