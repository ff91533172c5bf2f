# ==============================================================================
# clock_port_drive.tcl
# Transition and arrival at the clock ports under a delivered constraint file
# ==============================================================================

# The delivered constraints drive every input, the clock ports too, by a
# cell. This prints what that gives at clk and aclk: the transition and
# the arrival at the port after the clock's edge (the driving cell's
# delay), read from the clock paths of the worst path between the two
# clocks.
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

# The two checks that a late aclk makes worse, each with the arrivals and
# transitions at both ports as the check takes them
set output [open $::env(RESULT) w]
foreach {delay from to} {min clk aclk max aclk clk} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
    -format full_clock_expanded -fields {slew} -digits 3
  set report [sta::redirect_string_end]
  if {![regexp -line {^Startpoint: (\S+)} $report -> start] || ![regexp -line {^Endpoint: (\S+)} $report -> end]} {
    puts "FAIL no start or end point in the $delay path from $from to $to"
    exit 1
  }
  puts $output [format "%-8s %-5s %s>%-5s path %s -> %s" $::env(CORNER) \
    [expr {$delay eq "min" ? "hold" : "setup"}] $from $to $start $end]
  foreach port [list $from $to] {
    if {![regexp -line "^\\s+(\[0-9.]+)\\s+(\[0-9.]+)\\s+(\[0-9.]+) \\^ $port \\(in\\)\$" $report -> slew delay_in arrival]} {
      puts "FAIL no rising $port port line in the $delay path from $from to $to"
      exit 1
    }
    puts $output [format "%-8s %-5s %s>%-5s %-5s transition %7.2f ps arrival after the edge %7.2f ps" $::env(CORNER) \
      [expr {$delay eq "min" ? "hold" : "setup"}] $from $to $port $slew $delay_in]
  }
}
close $output
