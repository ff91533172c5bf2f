# ==============================================================================
# views_interfaces.tcl
# Worst slack of each interface from the views
# ==============================================================================

suppress_msg 1212
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_verilog $::env(NETLIST)
link_design ashcroft_mdu

# Checks as in the sign-off timing
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

if {[catch {
  read_sdc  $::env(SDC)
  read_spef $::env(SPEF)
} message]} {
  puts "FAIL $::env(SDC) or $::env(SPEF) does not read: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

# Name, port patterns and checks. The constraints cut the hold check to
# thermal_alert, so it is timed for setup only.
set interfaces {
  ref           {ref_*}                {max min}
  cur           {cur_*}                {max min}
  col           {col_*}                {max min}
  res           {res_*}                {max min}
  s_axi         {s_axi_*}              {max min}
  scan          {scan_in* scan_out*}   {max min}
  thermal_alert {thermal_alert}        {max}
}
if {[info exists ::env(INTERFACES)] && $::env(INTERFACES) ne ""} {
  set interfaces $::env(INTERFACES)
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

# Every path group keeps its worst paths, so the first path of the sorted
# list is the worst of the interface in that direction.
proc worst_path {direction ports delay} {
  set paths [find_timing_paths -$direction $ports -path_delay $delay \
               -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [expr {[$path slack] * 1e12}] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [llength $paths]]
}

set check_name {max setup min hold}
set direction_of {input from output to}
set failed 0
set lines {}

foreach {interface patterns checks} $interfaces {
  if {[llength [get_ports -quiet $patterns]] == 0} {
    puts "FAIL $interface: no port matches $patterns"
    incr failed
    continue
  }

  foreach direction {input output} {
    set group [get_ports -quiet $patterns -filter "direction == $direction"]
    if {[llength $group] == 0} {
      continue
    }
    foreach delay $checks {
      set worst [worst_path [dict get $direction_of $direction] $group $delay]
      if {$worst eq ""} {
        puts "FAIL $interface: no [dict get $check_name $delay] path [dict get $direction_of $direction] its [llength $group] ${direction}s"
        incr failed
        continue
      }
      lassign $worst slack start end count
      lappend lines [format "%-6s %-8s %-14s %-7s %-6s %5d %6d %10.3f  %s -> %s" \
        $::env(MODE) $::env(CORNER) $interface $direction \
        [dict get $check_name $delay] [llength $group] $count $slack $start $end]
    }
  }
}

if {$failed} {
  puts "FAIL $failed interface checks without a port or a path"
  exit 1
}

set output [open $::env(RESULT) a]
foreach line $lines {
  puts $output $line
  puts $line
}
close $output
