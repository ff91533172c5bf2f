# ==============================================================================
# eco1_timing.tcl
# Timing of the ECO 1 database at one corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT) [file rootname $::env(ECO1_INPUT)].sdc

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

# Nets that the ECO left alone keep release 1.1's extracted parasitics, and
# nets that it touched are estimated from their global routes. The SPEF is
# read after the estimate, without the touched nets, so that it replaces the
# estimate on every other net.
# Names are compared without their escapes, which the SPEF and the database
# place differently.
set touched [dict create]
set file [open $::env(ECO1_NETS)]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set touched [string map {\\ ""} $name] 1
  }
}
close $file

set spef_in  [open $::env(ECO1_SPEF)]
set filtered $::env(RESULTS_DIR)/[file tail [file rootname $::env(ECO1_INPUT)]]_kept.spef
set spef_out [open $filtered w]
set names [dict create]
set section ""
set skip 0
set skipped 0
while {[gets $spef_in line] >= 0} {
  if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line -> section]} {
    set skip 0
  }
  if {$section eq "NAME_MAP" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> key name]} {
    dict set names $key [string map {\\ ""} $name]
  } elseif {$section eq "D_NET" && [regexp {^\*D_NET\s+(\S+)} $line -> key]} {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
    set skip [dict exists $touched $name]
    incr skipped $skip
  }
  if {!$skip} {
    puts $spef_out $line
  }
}
close $spef_in
close $spef_out
log_line "Touched nets left out of release 1.1's SPEF: $skipped of [dict size $touched]"

# Coupling capacitance in the SPEF to a net that the ECO removed is dropped
# with a warning each (STA-1650).
suppress_message STA 1650
estimate_parasitics -global_routing
read_spef $filtered

# The port budgets count from the register nearest the mean clock arrival,
# so the constraints are read once the parasitics are in, and the SPEF once
# more after them, as in the timing ECO.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $filtered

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

# Pins of the new cells and of the registers with a new cone
set new_cells [get_cells -quiet [list eco1_* u_registers.hysteresis*]]
set edited [get_pins -quiet [list u_registers.read_data*/D u_sensor_interface.thermal_alert*/D \
  u_registers.hysteresis*/D u_registers.hysteresis*/SI]]
set new_starts [get_pins -quiet u_registers.hysteresis*/CLK]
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
