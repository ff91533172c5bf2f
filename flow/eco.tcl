# ==============================================================================
# eco.tcl
# Timing ECO on the routed database
# ==============================================================================

# Run by 'make eco' through the flow's script runner. The routed database is
# extracted and timed at both corners. Where setup or hold fails, the misses
# are repaired, only new and resized cells are legalized, the nets that
# changed are routed again, and the database is timed once more. With
# nothing to fix, the routed database passes through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# Extraction drops the router's patches from the database, so the routed
# database is written first, and written again only after a repair.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

set block      [ord::get_db_block]
set report     [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
set repair      $::env(ECO_REPAIR)

# The port budgets count from a reference register whose latency is the
# mean, so the constraints are read again once the wires are extracted.
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Worst slack of each check at each corner, in ps
proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "no $check path at the $corner corner"
      }
      dict set slacks $corner $check [get_property [lindex $paths 0] slack]
    }
  }
  return $slacks
}

proc report_slacks {report title slacks} {
  puts $title
  puts $report $title
  dict for {corner checks} $slacks {
    puts $report [format "  %-5s setup %8.1f ps   hold %8.1f ps" $corner \
      [dict get $checks setup] [dict get $checks hold]]
  }
}

# Timing as routed
extract_routed
set before [worst_slacks]
report_slacks $report "Routed, extracted" $before
set failing 0
dict for {corner checks} $before {
  if {[dict get $checks setup] < 0 || [dict get $checks hold] < $hold_margin} {
    set failing 1
  }
}

if {!$failing} {
  puts $report "Nothing to repair"
} elseif {!$repair} {
  puts $report "Misses left for the sign-off run: repair is off (ECO_REPAIR = 0)"
} else {
  # Pin connections and cells before the repair
  set pins_before [dict create]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set pins_before [$iterm getName] [[$iterm getNet] getName]
      }
    }
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -verbose
  repair_timing -hold -hold_margin [expr {$hold_margin * 1e-12}] -verbose

  # Only new and resized cells move in legalization.
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed, moved or were resized lose their wires.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $cells_before $name] ||
                     [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set old_name [expr {[dict exists $pins_before [$iterm getName]] ? [dict get $pins_before [$iterm getName]] : ""}]
      if {$moved || $net_name ne $old_name} {
        foreach changed [list $net_name $old_name] {
          if {$changed ne ""} {
            dict set touched $changed 1
          }
        }
      }
    }
  }
  set rerouted 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts $report "Nets routed again: $rerouted"

  global_route -end_incremental -allow_congestion -verbose
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

  extract_routed
  report_slacks $report "After the ECO, extracted" [worst_slacks]
}

close $report
puts [exec cat $::env(REPORTS_DIR)/5_4_eco.rpt]
