# ==============================================================================
# eco2_shift_trace.tcl
# Worst setup path of one mode and corner, with the loads of each net on it
# ==============================================================================

# One corner a session, as in the views
suppress_msg 1212
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_verilog $::env(NETLIST)
link_design ashcroft_mdu

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1
read_sdc  $::env(SDC)
read_spef $::env(SPEF)

set paths [find_timing_paths -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "FAIL no setup path in $::env(SDC)"
  exit 1
}
# The worst of the groups' worst paths. Its objects live until the next
# search, so take what is needed now.
set path [lindex $paths 0]
foreach other $paths {
  if {[$other slack] < [$path slack]} {
    set path $other
  }
}
set slack [$path slack]
set pins  [[$path path] pins]
report_checks -path_delay max -from [lindex $pins end] -to [lindex $pins 0] -fields {cap slew fanout input_pin} -digits 4

# Each net that a cell on the path drives, from the endpoint back: its
# loads and the worst slew at each of its pins. A slew at a cell's output is
# the worst over all of its inputs, so a slower side input shows here
# though the path does not take it.
proc slew_of {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * 1.0}
}

puts "\nNets of the path"
set seen {}
foreach pin $pins {
  if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_full_name $net] in $seen} {
    continue
  }
  lappend seen [get_full_name $net]
  puts [format "net %s (driver %s)" [get_full_name $net] [get_full_name $pin]]
  foreach other [get_pins -quiet -of_objects $net] {
    puts [format "  %-48s %-6s slew %8.3f ps" [get_full_name $other] [get_property $other direction] \
      [slew_of $other]]
  }
  report_net -digits 4 [get_full_name $net]

  # The cell's other inputs whose slew is worse than the path's input
  set instance [get_cells -of_objects $pin]
  set through  [lsearch -inline -all -not [get_pins -of_objects $instance -filter "direction == input"] ""]
  set worst_on_path 0
  foreach input $through {
    if {[lsearch -exact $pins $input] >= 0} {
      set worst_on_path [slew_of $input]
    }
  }
  foreach input $through {
    if {[lsearch -exact $pins $input] < 0 && [slew_of $input] > $worst_on_path} {
      set side [get_nets -of_objects $input]
      puts [format "side input %s slew %.3f ps, above the path's %.3f ps" [get_full_name $input] \
        [slew_of $input] $worst_on_path]
      report_net -digits 4 [get_full_name $side]
    }
  }
}
puts [format "\nworst setup slack %.4f ps" [expr {$slack * 1e12}]]
