# ==============================================================================
# eco1_repair.tcl
# Timing of a routed functional ECO at one corner in one mode, and setup
# repair by flavor swaps of the ECO's own cells
# ==============================================================================

# The global route estimate of the ECO's nets came out short: the path from
# u_registers.threshold into u_sensor_interface.thermal_alert had +42.5 ps at
# SS there and -83.9 ps at sign-off after the detailed route, its nets
# carrying 30 to 70% more load once routed. A cell and its other flavors
# share one layout, so a swap keeps every wire, and the routed database
# needs no new route. Only the ECO's new logic cells are swapped (names
# with the ECO's prefix, eco1_* or eco2_*, not its hold buffers); no cell of
# the start database changes.
#
# Sessions, each of one corner and one mode (ECO1_MODE func or shift):
#   ECO1_REPAIR=0   time only; with ECO1_HOLD_LIST, also list the FF hold
#                   slack through each new cell's output
#   ECO1_REPAIR=1   at SS: swap new cells on the worst path one flavor
#                   faster until every setup endpoint has ECO_SETUP_SLACK_MARGIN,
#                   sparing cells whose listed FF hold slack is short, and
#                   write ECO1_OUTPUT with the list of swaps beside it
# Each session reads the SPEF that eco_extract.tcl wrote for its input. The
# mode's constraints are read once the wires are in (see eco1_timing.tcl),
# and the wires once more after them, as in the timing ECO.
source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(ECO1_MODE)
set mode_sdc [file join [file dirname $::env(FLOW_SDC_FILE)] ashcroft_mdu_$mode.sdc]
if {![file exists $mode_sdc]} {
  utl::error FLW 993 "no constraints of mode $mode"
}
set empty_sdc $::env(RUN_LOG_NAME_STEM)_empty.sdc
close [open $::env(RESULTS_DIR)/$empty_sdc w]
load_design $::env(ECO1_INPUT) $empty_sdc
file delete $::env(RESULTS_DIR)/$empty_sdc

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 994 "the ECO times one corner a session, not '$::env(CORNERS)'"
}
set block        [ord::get_db_block]
set report       [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt w]
set repair       $::env(ECO1_REPAIR)
set setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
set output       [expr {$::env(ECO1_OUTPUT) eq "" ? "" : "$::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)"}]
set hold_list    [expr {[info exists ::env(ECO1_HOLD_LIST)] ? $::env(ECO1_HOLD_LIST) : ""}]

proc log_line {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc key {name} {
  string map {\\ ""} $name
}

if {$output ne ""} {
  file delete -force $output [file rootname $output].sdc [file rootname $output]_swaps.txt
}

set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO1_INPUT)].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$::env(ECO1_INPUT)]} {
  utl::error FLW 995 "no SPEF of $::env(ECO1_INPUT) newer than it: run eco_extract.tcl first"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $spef
log_line "Constraints: $mode ([file tail $mode_sdc]), corner $corner, SPEF [file tail $spef]"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc failing_endpoints {delay limit} {
  llength [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 1000000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# A search frees the paths of the one before it, so each is read at once.
proc log_worst {title delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 996 "no $delay path in mode $::mode"
  }
  set slack [get_property $path slack]
  set from  [get_full_name [get_property $path startpoint]]
  set to    [get_full_name [get_property $path endpoint]]
  set ends  [failing_endpoints $delay 0]
  log_line [format "%-24s %-5s %-5s %-5s %9.3f ps (%d failing)  %s -> %s" \
    $title $::mode $::corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack $ends $from $to]
  return $slack
}

# New logic cells of the ECO, which may take another flavor
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]
proc new_logic_cell {inst} {
  set name [get_full_name $inst]
  if {![string match ${::prefix}_* $name] || [string match ${::prefix}_hold_* $name]} {
    return 0
  }
  set master [get_property $inst ref_name]
  expr {![regexp {^(SDFH|DFF|ICG|TAPCELL|FILLER|DECAP)} $master]}
}

# Flavors, fastest first
set flavors {SL L R}
proc faster_flavor {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor]} {
    return ""
  }
  set index [expr {[lsearch -exact $::flavors $flavor] - 1}]
  if {$index < 0} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$base[lindex $::flavors $index]] 0]
}

log_line [format "Input: %s" $::env(ECO1_INPUT)]
set title [expr {$repair ? "Before the swaps" : "Timed"}]
set before_setup [log_worst $title max]
set before_hold  [log_worst $title min]

# ------------------------------------------------------------------------------
# FF hold slack through the new cells, for the slow session
# ------------------------------------------------------------------------------

if {$hold_list ne ""} {
  set lines {}
  foreach inst [get_cells *] {
    if {![new_logic_cell $inst]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        lappend lines [format "%s %.3f" [key [get_full_name $inst]] $slack]
      }
    }
  }
  set file [open $hold_list.partial w]
  puts $file [join $lines \n]
  close $file
  file rename -force $hold_list.partial $hold_list
  log_line "Hold slack at $corner listed for [llength $lines] new cell outputs"
}

# ------------------------------------------------------------------------------
# Setup repair at SS
# ------------------------------------------------------------------------------

# A swap makes the cell faster on its hold paths too. A cell is swapped only
# where the fast session listed at least hold_reserve ps of FF hold through
# it; the timing sessions after the repair judge the result at every corner.
set hold_reserve 20.0
set swaps {}
if {$repair} {
  if {$corner ne "slow"} {
    utl::error FLW 997 "setup is repaired at the slow corner, not $corner"
  }
  set hold_file $::env(ECO1_HOLD_INPUT)
  if {![file exists $hold_file]} {
    utl::error FLW 998 "no FF hold list $hold_file from the fast session"
  }
  set hold_slack [dict create]
  set file [open $hold_file]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      utl::error FLW 999 "$hold_file: line not understood: $line"
    }
    dict set hold_slack [lindex $line 0] [lindex $line 1]
  }
  close $file
  log_line "FF hold slack read for [dict size $hold_slack] new cells"

  # Each round takes the worst path under the margin that runs through a
  # new cell with a faster flavor, and swaps the cell with the longest delay
  # on it. Paths of release 1.1 alone (its worst at SS had +7.7 ps) have no
  # such cell and are passed over.
  set rounds $::env(ECO1_SWAP_ROUNDS)
  for {set round 1} {$round <= $rounds} {incr round} {
    set best ""
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
      set best_delay -1
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" &&
            ![catch {get_cells -of_objects $pin} inst] && $inst ne ""} {
          set delay [expr {$arrival - $previous}]
          set name [key [get_full_name $inst]]
          if {[new_logic_cell $inst] && [faster_flavor [get_property $inst ref_name]] ne "" &&
              [dict exists $hold_slack $name] && [dict get $hold_slack $name] >= $hold_reserve &&
              $delay > $best_delay} {
            set best $inst
            set best_delay $delay
          }
        }
        set previous $arrival
      }
      if {$best ne ""} {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        break
      }
    }
    if {$best eq ""} {
      log_line "  round $round: no path under $setup_margin ps runs through a new cell that may take a faster flavor"
      break
    }
    set master [get_property $best ref_name]
    set cell [faster_flavor $master]
    replace_cell $best $cell
    lappend swaps [list [key [get_full_name $best]] $master [get_name $cell]]
    log_line [format "  round %2d: %9.3f ps at %s: %s %s -> %s (%.1f ps)" $round $slack $endpoint \
      [get_full_name $best] $master [get_name $cell] $best_delay]
  }
  log_line "Swaps: [llength $swaps]"
  set after_setup [log_worst "After the swaps" max]
  log_worst "After the swaps" min
  # Every path left under the margin must be free of new cells
  set left 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set new 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![catch {get_cells -of_objects $pin} inst] &&
          $inst ne "" && [new_logic_cell $inst]} {
        set new 1
      }
    }
    if {$new} {
      incr left
      log_line [format "  left: %9.3f ps  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$left > 0 || $after_setup < 0} {
    utl::error FLW 1000 [format "%d paths through new cells stay under %s ps; worst setup %.3f ps" \
      $left $setup_margin $after_setup]
  }
  log_line "Paths through new cells under $setup_margin ps: 0"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if {$output ne ""} {
  if {!$repair} {
    utl::error FLW 1001 "only the repair session writes a database"
  }
  # A swap changes no constraint, and this session holds one mode's, so the
  # database keeps the flow's constraints that came with its input.
  set partial [file rootname $output]_partial
  write_db $partial.odb
  file copy -force $::env(RESULTS_DIR)/[file rootname $::env(ECO1_INPUT)].sdc $partial.sdc
  set file [open $partial.txt w]
  puts $file "# instance old_master new_master"
  foreach swap $swaps {
    puts $file [join $swap " "]
  }
  close $file
  file rename -force $partial.txt [file rootname $output]_swaps.txt
  file rename -force $partial.sdc [file rootname $output].sdc
  file rename -force $partial.odb $output
  log_line "Written: $::env(ECO1_OUTPUT)"
} elseif {!$repair && ($before_setup < 0 || $before_hold < 0)} {
  close $report
  utl::error FLW 1002 [format "%s at %s: setup %.3f ps, hold %.3f ps" $mode $corner $before_setup $before_hold]
}
close $report
