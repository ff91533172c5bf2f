# ==============================================================================
# eco1_route.tcl
# Detailed route and fill of the ECO 1 database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT) [file rootname $::env(ECO1_INPUT)].sdc

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt w]
set route  $::env(ECO_ROUTE)
set output [expr {$::env(ECO1_OUTPUT) eq "" ? "" : "$::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)"}]

proc log_line {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# Signal nets with two or more pins and no wires
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

if {$output ne ""} {
  file delete -force $output [file rootname $output].sdc
}

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

set pending [unrouted_nets]
set unguided 0
foreach net $pending {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
log_line "Signal nets without wires: [llength $pending], $unguided of them without guides"
if {$unguided > 0} {
  utl::error FLW 986 "$unguided nets without wires have no global route: run eco1-global-route"
}
if {!$route} {
  log_line "Detailed route is off: nothing routed or written"
  close $report
  exit
}
if {[llength $pending] == 0} {
  utl::error FLW 987 "no net is waiting for the detailed route"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# As in the timing ECO, every net with wires keeps them and its guides, so
# the router routes the ECO's nets and leaves the rest alone in its first
# passes.
remove_fillers
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt -verbose 1

# A pin that the router can no longer reach (DRT-1231) may sit on a net
# that the ECO left alone. Such nets lose their wires too, and the route is
# run once more.
if {[catch {detailed_route {*}$route_args} message]} {
  log_line "Detailed route stopped: $message"
  set blocked 0
  foreach word [regexp -all -inline {[^\s']+} $message] {
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr blocked
    }
  }
  if {$blocked == 0} {
    utl::error FLW 988 "detailed route of the ECO failed: $message"
  }
  log_line "Nets of blocked pins whose wires were removed: $blocked"
  detailed_route {*}$route_args
}
set left [llength [unrouted_nets]]
log_line "Signal nets without wires after the route: $left"
if {$left > 0} {
  utl::error FLW 989 "$left signal nets are still without wires after the ECO route"
}
set drc [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt]
set violations [regexp -all {violation type:} [read $drc]]
close $drc
log_line "Violations left by the route: $violations"

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {$output ne ""} {
  set partial [file rootname $output]_partial
  write_db $partial.odb
  write_sdc -no_timestamp $partial.sdc
  file rename -force $partial.sdc [file rootname $output].sdc
  file rename -force $partial.odb $output
  log_line "Written: $::env(ECO1_OUTPUT)"
}
close $report
