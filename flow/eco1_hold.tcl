# ==============================================================================
# eco1_hold.tcl
# Hold repair of a functional ECO edit by delay buffers
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT) [file rootname $::env(ECO1_INPUT)].sdc

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 982 "the ECO times one corner a session, not '$::env(CORNERS)'"
}
set block        [ord::get_db_block]
set report       [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt w]
set hold_margin  $::env(ECO_HOLD_SLACK_MARGIN)
set setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
set hold_rounds  $::env(ECO_HOLD_ROUNDS)
set setup_list   $::env(RESULTS_DIR)/[file rootname $::env(ECO1_INPUT)]_setup.txt
set prefix       [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1"}]

proc log_line {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc key {name} {
  string map {\\ ""} $name
}

proc microns {dbu} {
  expr {$dbu / double([$::block getDbUnitsPerMicron])}
}

set eco1_sdc $::env(FLOW_SDC_FILE)
source [file join [file dirname [file normalize [info script]]] eco1_parasitics.tcl]

# Load pins of the nets that the edit touched
proc touched_loads {} {
  set pins {}
  foreach name $::touched_names {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Setup at SS
# ------------------------------------------------------------------------------

# The slow session lists the setup slack through every load pin of the
# touched nets, and the fast session spends it on hold.
if {$corner eq "slow"} {
  file delete -force $setup_list
  set file [open $setup_list.partial w]
  set count 0
  foreach pin [touched_loads] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      puts $file [format "%s %.3f" [get_full_name $pin] $slack]
      incr count
    }
  }
  close $file
  file rename -force $setup_list.partial $setup_list
  log_line "Setup slack listed for $count load pins of the touched nets"
  close $report
  exit
}

if {![file exists $setup_list]} {
  utl::error FLW 983 "no setup slack list $setup_list from the slow session"
}
set setup_bound [dict create]
set file [open $setup_list]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set setup_bound [key [lindex $line 0]] [lindex $line 1]
  }
}
close $file
log_line "Setup slack at SS read for [dict size $setup_bound] load pins"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc failing_paths {} {
  find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 1000 \
    -endpoint_path_count 20 -unique_paths_to_endpoint -sort_by_slack
}

# A search frees the paths of the one before it, so each is read at once.
proc log_hold {title} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
               [get_full_name [get_property $path endpoint]]]
  set ends [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]]
  lassign $worst slack from to
  log_line [format "%-30s %-5s hold %9.3f ps (%d failing)  %s -> %s" $title $::corner $slack $ends $from $to]
}

# ------------------------------------------------------------------------------
# Delay buffers
# ------------------------------------------------------------------------------

# The buffer is BUFx2 in RVT, as release 1.1's hold buffers are, because the
# HB delay cells are among the flow's don't-use cells (*xp*). The kit gives
# it 12.8 ps at FF and 24.4 ps at SS at its lightest load and slew, so a
# chain is sized at 12 ps a buffer, and its setup cost is reckoned at 30 ps
# a buffer against the SS slack of the pin that it drives.
set buffer_cell   BUFx2_ASAP7_75t_R
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set hold_per_cell 12.0
set setup_per_cell 30.0

# Input pins downstream of a pin, up to the registers
proc downstream_pins {pin} {
  set found {}
  set visit [list $pin]
  set seen [dict create]
  while {[llength $visit]} {
    set current [lindex $visit end]
    set visit [lrange $visit 0 end-1]
    set cell [get_cells -of_objects $current]
    if {[regexp {^(SDFH|DFF|ICG|fakeram|thermal_sensor)} [[[sta::sta_to_db_inst $cell] getMaster] getName]]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      foreach net [get_nets -quiet -of_objects $output] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set name [key [get_full_name $load]]
          if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend found $name
            lappend visit $load
          }
        }
      }
    }
  }
  return $found
}

# Nets that may take a buffer: the edit's touched nets and the new ones
set open_nets [dict create]
foreach name $touched_names {
  dict set open_nets [key $name] 1
}

set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

set added      {}
set hold_nets  {}
set changed    [dict create]
set count      0
log_hold "Global route"

for {set round 1} {$round <= $hold_rounds} {incr round} {
  # The timer's paths do not outlive an edit, so their pins are read first.
  set failing {}
  foreach path [failing_paths] {
    set pins {}
    foreach point [lreverse [get_property $path points]] {
      lappend pins [get_property $point pin]
    }
    lappend failing [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $pins]
  }
  if {[llength $failing] == 0} {
    break
  }
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # Each failing path gets one chain on the load pin nearest its endpoint
  # whose SS setup slack pays for the chain. A path through a pin that took
  # a chain in this round waits for the next one.
  set taken [dict create]
  set round_cells {}
  foreach entry $failing {
    lassign $entry slack endpoint pins
    set need  [expr {$hold_margin - $slack}]
    set cells [expr {int(ceil($need / $hold_per_cell))}]
    set cost  [expr {$cells * $setup_per_cell}]
    set covered 0
    set choice ""
    foreach pin $pins {
      set name [key [get_full_name $pin]]
      if {[dict exists $taken $name]} {
        set covered 1
        break
      }
      if {$choice ne "" || [get_property $pin direction] ne "input" ||
          [get_property $pin is_register_clock] || ![dict exists $setup_bound $name]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || ![dict exists $open_nets [key [get_full_name $net]]]} {
        continue
      }
      if {[dict get $setup_bound $name] - $cost >= $setup_margin} {
        set choice $pin
      }
    }
    if {$covered} {
      continue
    }
    if {$choice eq ""} {
      log_line [format "  %9.3f ps  %s: no load pin with %.0f ps of SS setup to spare" $slack $endpoint $cost]
      continue
    }
    set name [key [get_full_name $choice]]
    dict set taken $name 1
    set bound [expr {[dict get $setup_bound $name] - $cost}]

    # The chain stands on the load, and legalization moves it to the
    # nearest free sites. The buffers are made in the database, because
    # insert_buffer legalizes each one before the placer is set up here
    # and stops on a floating-point exception.
    set load_pin [sta::sta_to_db_pin $choice]
    lassign [[$load_pin getInst] getLocation] x y
    dict set changed [[$load_pin getNet] getName] 1
    for {set index 0} {$index < $cells} {incr index} {
      incr count
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_hold_$count]
      set net [odb::dbNet_create $block ${prefix}_hold_net_$count]
      if {$buffer eq "NULL" || $net eq "NULL"} {
        utl::error FLW 984 "${prefix}_hold_$count exists already"
      }
      set driven [$load_pin getNet]
      $load_pin disconnect
      [$buffer findITerm A] connect $driven
      [$buffer findITerm Y] connect $net
      $load_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      lappend round_cells $buffer
      lappend hold_nets [$net getName]
      dict set open_nets [key [$net getName]] 1
      dict set setup_bound [key [$buffer getName]/A] $bound
    }

    # Paths through the pin lose the chain's setup cost, so every pin
    # downstream is bounded by what the pin has left.
    dict set setup_bound $name $bound
    foreach downstream [downstream_pins $choice] {
      if {[dict exists $setup_bound $downstream] && [dict get $setup_bound $downstream] > $bound} {
        dict set setup_bound $downstream $bound
      }
    }
    log_line [format "  %9.3f ps  %s: %d x %s on %s (SS setup %.1f ps left at most)" \
      $slack $endpoint $cells $buffer_cell [get_full_name $choice] $bound]
  }

  if {[llength $round_cells] == 0} {
    global_route -end_incremental -allow_congestion
    log_line "Hold round $round placed no buffer"
    break
  }
  global_connect
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }

  # Every net of the chains is new, and the load pins' nets lost their wires
  # in the edit; any wire left on them goes too.
  foreach inst $round_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion -verbose
  eco1_parasitics
  log_hold "Hold round $round, [llength $round_cells] buffers"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set left [failing_paths]
foreach path $left {
  log_line [format "  left: %9.3f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
log_line "Hold buffers added: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  set load ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getName]
    }
  }
  log_line [format "  %-14s %-20s at (%.3f, %.3f) um, drives %s" [$inst getName] \
    [[$inst getMaster] getName] [microns $x] [microns $y] $load]
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    incr unrouted
  }
}
log_line "Signal nets without wires or guides: $unrouted"
if {[llength $left] > 0} {
  utl::error FLW 985 "[llength $left] hold paths stay under $hold_margin ps after $hold_rounds rounds"
}

set output $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)
set partial [file rootname $output]_partial
write_db $partial.odb
write_sdc -no_timestamp $partial.sdc
set file [open $partial.txt w]
puts $file [join [lsort -unique [concat $touched_names [dict keys $changed] $hold_nets]] \n]
close $file
file rename -force $partial.txt [file rootname $output]_nets.txt
file rename -force $partial.sdc [file rootname $output].sdc
file rename -force $partial.odb $output
log_line "Written: $::env(ECO1_OUTPUT)"
close $report
