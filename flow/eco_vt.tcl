# ==============================================================================
# eco_vt.tcl
# Threshold-voltage swaps for the ECO, no new wires
# ==============================================================================

# A cell and its other flavors share one layout, so a swap keeps every wire
# and every placement, and the routed database needs no new route. The slow
# session speeds up the drivers of pins over the slew limit. It also writes
# each cell's setup slack, which the fast session reads to slow down cells
# on hold paths only where setup can pay for it.

# Flavors, fastest first
set vt_flavors {SL L R}

# Setup that one step of flavor costs a cell at SS, taken high. A step on a
# hold path is charged to every cell of that path, so that several steps on
# one path stay within its setup slack.
set vt_step_cost 20.0

# Hold that one step of a clock buffer's flavor can cost a register's inputs
# at FF, taken high
set vt_clock_step_hold 10.0

# Setup slack assumed for cells that the slow session did not list
set vt_setup_listed 200.0

# Ports with a budget, and the room kept inside the port window, whose limit
# is 5% of the clock period either side of the mean clock arrival
set vt_budget_ports {ref_* cur_* col_* res_* s_axi_*}
set vt_window_margin 6.0

proc vt_other_flavor {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor]} {
    return ""
  }
  set index [expr {[lsearch -exact $::vt_flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $::vt_flavors]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$base[lindex $::vt_flavors $index]] 0]
}

proc vt_swap {inst step} {
  set master [get_property $inst ref_name]
  set cell [vt_other_flavor $master $step]
  if {$cell eq ""} {
    return 0
  }
  replace_cell $inst $cell
  log_line [format "  %-60s %-24s -> %s" [get_full_name $inst] $master [get_name $cell]]
  return 1
}

# ------------------------------------------------------------------------------
# Slew at the slow corner
# ------------------------------------------------------------------------------

# Pins over the slew limit, read from the timer's own report. The number read
# must equal the timer's count, so a line that is not understood stops the
# session.
proc vt_slew_pins {text count} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != $count} {
    utl::error FLW 964 "read [llength $pins] slew violators from the report, the timer counts $count"
  }
  return $pins
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  return [vt_slew_pins $text [sta::max_slew_violation_count]]
}

proc vt_repair_slew {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [slew_violators]
    if {[llength $pins] == 0} {
      return
    }
    log_line "Slew round $round: [llength $pins] pins over the limit, drivers one flavor faster"
    foreach name $pins {
      log_line [format "  %-60s %.1f ps" $name [get_property [get_pins $name] slew_max]]
    }
    set drivers [dict create]
    foreach name $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
      if {[vt_swap [get_cells $name] -1]} {
        dict set ::vt_kept $name 1
        incr swapped
      }
    }
    if {$swapped == 0} {
      log_line "Slew round $round: no driver has a faster flavor"
      return
    }
    report_figures "After slew round $round" [corner_figures]
  }
}

# ------------------------------------------------------------------------------
# Port window at the slow corner
# ------------------------------------------------------------------------------

# Clock pins of the registers on paths from and to the ports with a budget,
# with their clocks. Each search is read out before the next, since a new
# search leaves the timer's earlier path objects invalid.
proc port_register_pins {} {
  set ports [get_ports -quiet $::vt_budget_ports]
  set pins [dict create]
  foreach direction {input output} {
    set selected [get_ports -quiet -filter "direction == $direction" $ports]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $selected -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
      set paths [find_timing_paths -to $selected -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 200 -unique_paths_to_endpoint]
    }
    foreach path $paths {
      foreach end {startpoint endpoint} {
        set clock_pin [register_clock_pin [get_property $path $end]]
        if {$clock_pin ne ""} {
          dict set pins [get_full_name $clock_pin] [get_name [get_property $path ${end}_clock]]
        }
      }
    }
  }
  return $pins
}

# Clock arrival midway between the early and the late edge
proc nominal_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Port registers further from their clock's mean than the window less its
# margin, as {pin offset} pairs. The mean is the one that the constraints'
# port budgets count from.
proc window_misses {pins} {
  set misses {}
  foreach clock [lsort -unique [dict values $pins]] {
    set mean   [mean_clock_arrival $clock]
    set target [expr {0.05 * [get_property [get_clocks $clock] period] - $::vt_window_margin}]
    dict for {name pin_clock} $pins {
      if {$pin_clock ne $clock} {
        continue
      }
      set offset [expr {[nominal_arrival [get_pins $name]] - $mean}]
      if {abs($offset) > $target} {
        lappend misses [list $name $offset]
      }
    }
  }
  return $misses
}

# Worst setup slack at the data inputs (capture) or outputs (launch) of the
# cells that a clock buffer drives
proc clock_load_setup {buffer side} {
  set worst 1e9
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set filter [expr {$side eq "capture" ? "direction == input && is_register_clock == 0" : "direction == output"}]
    foreach pin [get_pins -of_objects [get_cells -of_objects $load] -filter $filter] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# A port register late against the mean gets its clock buffer one flavor
# faster, an early one slower. The step moves every register on that
# buffer, so it is undone where one of them ends up outside the window on
# the other side, or where the paths that now capture earlier or launch
# later lose the setup margin. Hold at FF is left to the fast session.
proc vt_port_window {setup_margin} {
  set pins [port_register_pins]
  log_line "Port window: [dict size $pins] port register clock pins"
  set buffers [dict create]
  foreach miss [window_misses $pins] {
    lassign $miss name offset
    set buffer [clock_driver [get_pins $name]]
    log_line [format "  %-60s %+8.3f ps from the mean, clock buffer '%s'" $name $offset $buffer]
    if {$buffer ne ""} {
      dict set buffers $buffer [expr {$offset > 0 ? -1 : 1}]
    }
  }
  dict for {buffer step} $buffers {
    if {![vt_swap [get_cells $buffer] $step]} {
      log_line "  no other flavor for $buffer"
      continue
    }
    set setup [clock_load_setup $buffer [expr {$step < 0 ? "capture" : "launch"}]]
    set overshoot 0
    foreach miss [window_misses $pins] {
      lassign $miss name offset
      if {[clock_driver [get_pins $name]] eq $buffer && $offset * $step > 0} {
        incr overshoot
      }
    }
    if {$setup < $setup_margin || $overshoot > 0} {
      log_line [format "  step at %s undone: setup %.1f ps, %d registers past the other side" \
        $buffer $setup $overshoot]
      vt_swap [get_cells $buffer] [expr {-$step}]
    } else {
      log_line [format "  step at %s kept: setup %.1f ps at its registers" $buffer $setup]
      dict set ::vt_kept $buffer 1
    }
  }
  foreach miss [window_misses $pins] {
    log_line [format "  inside the margin still: %-42s %+8.3f ps" {*}$miss]
  }
}

# Cells that the slow session took faster for slew or moved for the port
# window, which the fast session leaves alone
set vt_kept [dict create]

proc vt_write_kept {file_name} {
  set file [open $file_name w]
  foreach name [lsort [dict keys $::vt_kept]] {
    puts $file $name
  }
  close $file
}

proc vt_read_kept {file_name} {
  if {![file exists $file_name]} {
    utl::error FLW 967 "no list of kept cells $file_name from the slow session"
  }
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      dict set ::vt_kept [string trim $line] 1
    }
  }
  close $file
}

# Setup slack of each cell's output pins at this corner, for the fast session
proc vt_write_setup {file_name} {
  set file [open $file_name w]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $::vt_setup_listed} {
      puts $file [format "%s %.3f" [get_full_name [get_cells -of_objects $pin]] $slack]
    }
  }
  close $file
}

# ------------------------------------------------------------------------------
# Hold at the fast corner
# ------------------------------------------------------------------------------

proc vt_read_setup {file_name} {
  if {![file exists $file_name]} {
    utl::error FLW 965 "no setup slack list $file_name from the slow session"
  }
  set budget [dict create]
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line inst slack
    if {![dict exists $budget $inst] || $slack < [dict get $budget $inst]} {
      dict set budget $inst $slack
    }
  }
  close $file
  return $budget
}

# Clock pin of the register that a path starts or ends at
proc register_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
}

# Buffer that drives a register's clock pin, or "" for any other driver
proc clock_driver {pin} {
  if {$pin eq "" || [get_property $pin is_port]} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set inst [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $inst ref_name]]} {
    return ""
  }
  return [get_full_name $inst]
}

# A slower clock buffer delays every register that it drives: their paths
# start later, which costs setup at SS, and their own inputs are captured
# later, which costs hold here. Its step is taken only where each of its
# registers has the setup for a step and its inputs the hold for one, and
# never on a buffer that clocks a port register, whose arrival the port
# window bounds. The
# reason for a refusal is returned, or "" where the step may be taken.
proc clock_step_refusal {name budget margin setup_margin} {
  if {[vt_other_flavor [get_property [get_cells $name] ref_name] 1] eq ""} {
    return "no slower flavor"
  }
  if {[dict exists $::vt_kept $name]} {
    return "the slow session took it faster"
  }
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[dict exists $::port_clock_pins [get_full_name $load]]} {
      return "[get_full_name $load] clocks a port register"
    }
    set sink [get_full_name [get_cells -of_objects $load]]
    set setup [expr {[dict exists $budget $sink] ? [dict get $budget $sink] : $::vt_setup_listed}]
    if {$setup - $::vt_step_cost < $setup_margin} {
      return [format "%s has %.1f ps of setup" $sink $setup]
    }
    foreach input [get_pins -of_objects [get_cells $sink] -filter "direction == input && is_register_clock == 0"] {
      set hold [get_property $input slack_min]
      if {$hold ne "" && $hold ne "INF" && $hold - $::vt_clock_step_hold < $margin} {
        return [format "%s has %.1f ps of hold" [get_full_name $input] $hold]
      }
    }
  }
  return ""
}

# Hold paths under the margin, read out before any swap, since a swap updates
# the timing and leaves the timer's path objects invalid
proc vt_hold_paths {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    set endpoint [get_property $path endpoint]
    set launch [clock_driver [register_clock_pin [get_property $path startpoint]]]
    set capture [clock_driver [register_clock_pin $endpoint]]
    lappend found [list [get_full_name $endpoint] [get_property $path slack] $cells $launch $capture]
  }
  return $found
}

# Each round takes the hold paths under the margin and slows one cell of each
# by a flavor: the data path cell with the most setup left after the step.
# Where no data cell can take a step, the buffer that clocks the launching
# register takes it, once, unless it clocks the capturing register too.
proc vt_repair_hold {budget margin setup_margin rounds} {
  set ::port_clock_pins [port_register_pins]
  set clock_swapped [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [vt_hold_paths $margin]
    if {[llength $paths] == 0} {
      return
    }
    set swapped 0
    foreach path $paths {
      set cells [lindex $path 2]
      set best ""
      set best_left -1e9
      foreach name $cells {
        set left [expr {([dict exists $budget $name] ? [dict get $budget $name] : $::vt_setup_listed)
                        - $::vt_step_cost}]
        if {$left >= $setup_margin && $left > $best_left && ![dict exists $::vt_kept $name] &&
            [vt_other_flavor [get_property [get_cells $name] ref_name] 1] ne ""} {
          set best $name
          set best_left $left
        }
      }
      if {$best eq ""} {
        lassign [lrange $path 3 4] launch capture
        if {$launch eq "" || $launch eq $capture || [dict exists $clock_swapped $launch]} {
          log_line "  no clock step for [lindex $path 0]: launch clock buffer '$launch', capture '$capture'"
          continue
        }
        set refusal [clock_step_refusal $launch $budget $margin $setup_margin]
        if {$refusal ne ""} {
          log_line "  no clock step at $launch: $refusal"
        } else {
          dict set clock_swapped $launch 1
          incr swapped [vt_swap [get_cells $launch] 1]
          set net [get_nets -of_objects [get_pins -of_objects [get_cells $launch] -filter "direction == output"]]
          foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set sink [get_full_name [get_cells -of_objects $load]]
            set slack [expr {[dict exists $budget $sink] ? [dict get $budget $sink] : $::vt_setup_listed}]
            dict set budget $sink [expr {$slack - $::vt_step_cost}]
          }
        }
        continue
      }
      incr swapped [vt_swap [get_cells $best] 1]
      foreach name $cells {
        set slack [expr {[dict exists $budget $name] ? [dict get $budget $name] : $::vt_setup_listed}]
        dict set budget $name [expr {$slack - $::vt_step_cost}]
      }
    }
    log_line [format "Hold round %d: %d paths under %.1f ps, %d cells one flavor slower" \
      $round [llength $paths] $margin $swapped]
    report_figures "After hold round $round" [corner_figures]
    if {$swapped == 0} {
      log_line "Hold round $round: no cell on these paths has a slower flavor with setup left for it"
      foreach path [vt_hold_paths $margin] {
        log_line [format "  %9.3f ps  %s" [lindex $path 1] [lindex $path 0]]
        foreach name [lindex $path 2] {
          log_line [format "      %-60s %s" $name [get_property [get_cells $name] ref_name]]
        }
      }
      return
    }
  }
}
