# ==============================================================================
# eco.tcl
# Timing ECO on the routed database, one corner
# ==============================================================================

# Run by 'make eco' through the flow's script runner in sessions of one
# corner each. With two corners in one session the port budgets' reference
# register takes the other corner's latency, so each corner is timed and
# repaired alone. With ECO_REPAIR = 1 the slow session repairs slew, load,
# fanout, setup and hold and leaves the changed nets unrouted with their new
# guides, and the fast session does the same at its corner and then routes
# every net that lacks wires, so the detailed router runs once. With
# ECO_REPAIR = vt the sessions swap threshold-voltage flavors (eco_vt.tcl),
# which keeps every wire. The slow session then puts a repeater on each net
# that stays over the slew limit (eco_repeat.tcl), and the fast session
# routes those nets. Two last sessions, with repair
# off and no output, time the routed result. Each session reads the SPEF
# that eco_extract.tcl wrote for its input. The flow's constraints leave scan_en
# and test_mode free, so each repair covers the functional and the shift
# paths.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 960 "the ECO times one corner a session, not '$::env(CORNERS)'"
}
set output       [expr {$::env(ECO_OUTPUT) eq "" ? "" : "$::env(RESULTS_DIR)/$::env(ECO_OUTPUT)"}]
set block        [ord::get_db_block]
set report       [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt w]
set hold_margin  $::env(ECO_HOLD_SLACK_MARGIN)
set setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
set hold_rounds  $::env(ECO_HOLD_ROUNDS)
set repair       $::env(ECO_REPAIR)
set route        $::env(ECO_ROUTE)

proc log_line {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# The result is written under a temporary name and renamed once complete,
# so a session that fails or is killed leaves no result behind.
if {$output ne ""} {
  file delete -force $output [file rootname $output].sdc
}
proc write_result {} {
  if {$::output eq ""} {
    return
  }
  set partial [file rootname $::output]_partial
  write_db $partial.odb
  write_sdc -no_timestamp $partial.sdc
  file rename -force $partial.sdc [file rootname $::output].sdc
  file rename -force $partial.odb $::output
}

# The SPEF comes from a session of its own, because extraction rewrites the
# wires that this session routes and writes. The timer reads the extracted
# wires from SPEF, as the sign-off run does. Timed straight from the
# extractor, the worst hold read -136.8 ps where sign-off read -2.6 ps. The
# constraints are read again once the wires are in, because the port budgets
# count from the register nearest the mean clock arrival, and the wires are
# read once more after them, because the timer keeps the reduced net models
# that the constraints asked for.
set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT)].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$::env(ECO_INPUT)]} {
  utl::error FLW 962 "no SPEF of $::env(ECO_INPUT) newer than it: run eco_extract.tcl first"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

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

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc failing_endpoints {delay} {
  llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# Worst slack of each check in ps, failing endpoints, and pins over the
# slew and load limits. The timer's fanout count crashes here (signal 11 in
# CheckFanouts), so fanout is left to the sign-off run.
proc corner_figures {} {
  set figures {}
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $check path at the $::corner corner"
    }
    dict set figures $check [expr {[get_property [lindex $paths 0] slack]}]
    dict set figures ${check}_ends [failing_endpoints $delay]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap  [sta::max_capacitance_violation_count]
  return $figures
}

proc report_figures {title figures} {
  log_line [format "%-26s %-5s setup %9.3f ps (%4d)   hold %9.3f ps (%4d)   slew %4d   cap %3d" \
    $title $::corner [dict get $figures setup] [dict get $figures setup_ends] \
    [dict get $figures hold] [dict get $figures hold_ends] [dict get $figures slew] \
    [dict get $figures cap]]
}

proc worst_slack {delay} {
  expr {[sta::worst_slack_cmd $delay] * 1e12}
}

# ------------------------------------------------------------------------------
# Edits that move cells or change connections
# ------------------------------------------------------------------------------

# Pin connections and cells are noted before the edits, and the global
# router follows them incrementally.
proc eco_edit_begin {} {
  set ::pins_before [dict create]
  set ::cells_before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set ::pins_before [$iterm getName] [[$iterm getNet] getName]
      }
    }
  }

  remove_fillers
  global_route -start_incremental
}

proc eco_edit_end {} {
  # Only new and resized cells move in legalization.
  set unchanged {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] &&
        [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed, moved or were resized lose their wires. A swap
  # of threshold voltage keeps the cell's layout, so its nets keep theirs.
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set moved 1
    if {[dict exists $::cells_before $name]} {
      lassign [dict get $::cells_before $name] old_master old_location
      set same_layout [expr {[regsub {_ASAP7_75t_(R|L|SL)$} $old_master {}] eq
                             [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]}]
      set moved [expr {!$same_layout || $old_location ne [$inst getLocation]}]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set old_name [expr {[dict exists $::pins_before [$iterm getName]] ? [dict get $::pins_before [$iterm getName]] : ""}]
      if {$moved || $net_name ne $old_name} {
        foreach net_changed [list $net_name $old_name] {
          if {$net_changed ne ""} {
            dict set touched $net_changed 1
          }
        }
      }
    }
  }
  set unrouted 0
  foreach net_name [dict keys $touched] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  log_line "Nets whose wires were removed: $unrouted"
  global_route -end_incremental -allow_congestion -verbose
}

# ------------------------------------------------------------------------------
# Timing as routed
# ------------------------------------------------------------------------------

set before [corner_figures]
report_figures "Routed, extracted" $before
set failing [expr {[dict get $before hold] < $hold_margin || [dict get $before setup] < 0 ||
                   [dict get $before slew] > 0 || [dict get $before cap] > 0}]

if {$repair eq "vt"} {
  source [file join [file dirname [file normalize [info script]]] eco_vt.tcl]
  if {$corner eq "slow"} {
    vt_port_window $setup_margin
    report_figures "After port window swaps" [corner_figures]
    vt_repair_slew 3
    set left [slew_violators]
    if {[llength $left] > 0 && !$::env(ECO_SLEW_REPEATERS)} {
      log_line "Repeaters are off: [llength $left] pins stay over the slew limit ([join $left {, }])"
    } elseif {[llength $left] > 0} {
      source [file join [file dirname [file normalize [info script]]] eco_repeat.tcl]
      eco_edit_begin
      repeat_slew_pins $left
      eco_edit_end
      report_repeater_places
      report_figures "After repeaters" [corner_figures]
    }
    vt_write_setup [file rootname $output]_setup.txt
    vt_write_kept [file rootname $output]_kept.txt
  } else {
    vt_read_kept $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT)]_kept.txt
    vt_repair_hold [vt_read_setup $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT)]_setup.txt] \
      $hold_margin $setup_margin $hold_rounds
  }
  report_figures "After swaps" [corner_figures]
} elseif {!$failing} {
  log_line "Nothing to repair"
} elseif {!$repair} {
  log_line "Misses left for the sign-off run: repair is off"
} else {
  eco_edit_begin

  # Slew, load and fanout, then setup
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  report_figures "After repair_design" [corner_figures]
  repair_timing -setup -setup_margin $setup_margin -verbose
  report_figures "After setup repair" [corner_figures]

  # Hold rounds, each with the setup slack it leaves. A round that gains
  # nothing ends the repair, and its leftover endpoints are listed.
  for {set round 1} {$round <= $hold_rounds} {incr round} {
    set hold_before [worst_slack min]
    set setup_before [worst_slack max]
    if {$hold_before >= $hold_margin} {
      break
    }
    repair_timing -hold -hold_margin $hold_margin -verbose
    set hold_after [worst_slack min]
    set setup_after [worst_slack max]
    log_line [format "Hold round %d                 %-5s hold %9.3f -> %9.3f ps   setup %9.3f -> %9.3f ps" \
      $round $corner $hold_before $hold_after $setup_before $setup_after]
    if {$setup_after < min($setup_before, 0)} {
      log_line "Hold round $round spent setup"
    }
    if {$hold_after >= $hold_margin} {
      break
    }
    if {$hold_after <= $hold_before} {
      log_line "Hold round $round did not converge; endpoints left:"
      foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        log_line [format "  %9.3f ps  %s" [expr {[get_property $path slack]}] \
          [get_full_name [get_property $path endpoint]]]
      }
      break
    }
  }

  eco_edit_end
}

# ------------------------------------------------------------------------------
# Detailed route of every net without wires
# ------------------------------------------------------------------------------

set pending [llength [unrouted_nets]]
log_line "Signal nets without wires: $pending"
if {$route && $pending > 0} {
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

  # Nets that keep their wires keep their guides. The router leaves routed
  # nets alone in its first three passes only, and later reroutes them from
  # their guides. On a small block with those guides cleared, 4 violations
  # stayed from the third to the 25th pass, the passes that rip up whole
  # tiles raised them to 56, and 238 of 419 kept nets were rerouted.

  # A pin that the router can no longer reach (DRT-1231) may sit on a net
  # that the repair left alone. Such nets lose their wires too, and the route
  # is run once more.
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
      utl::error FLW 961 "detailed route of the ECO failed: $message"
    }
    log_line "Nets of blocked pins whose wires were removed: $blocked"
    detailed_route {*}$route_args
  }
  set left [llength [unrouted_nets]]
  log_line "Signal nets without wires after the route: $left"
  if {$left > 0} {
    utl::error FLW 963 "$left signal nets are still without wires after the ECO route"
  }
  set drc [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt]
  log_line "Violations left by the route: [regexp -all {violation type:} [read $drc]]"
  close $drc

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
write_result

close $report
puts [exec cat $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt]
