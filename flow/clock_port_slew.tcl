# ==============================================================================
# clock_port_slew.tcl
# Worst slacks of the block against the transition at its clock ports
# ==============================================================================

# One corner a session, as in the views. SDC is a copy of a delivered
# constraint file without the driving cell of the three clock ports, so
# that set_input_transition sets their transition alone.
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

set clock_ports [get_ports {clk aclk sensor_clk}]
if {[llength $clock_ports] != 3} {
  puts "FAIL clock ports not found"
  exit 1
}

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.3f" [expr {[[lindex $paths 0] slack] * 1e12}]]
}

proc port_slew {name} {
  set port [get_ports $name]
  expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}
}

# TRANSITIONS holds pairs clk:aclk in ps; sensor_clk takes the clk value.
# With no driving cell, each port's clock arrives at time 0, so a slack
# of the clock pairs is what is left beyond the arrival difference that
# the constraints' uncertainty already allows.
set output [open $::env(RESULT) w]
puts $output [format "%-6s %-8s %5s %5s %9s %9s %9s %9s %9s %9s" \
  mode corner clk aclk setup hold setup_a>c setup_c>a hold_c>a hold_a>c]
foreach pair $::env(TRANSITIONS) {
  lassign [split $pair :] clk_tran aclk_tran
  set_input_transition $clk_tran  [get_ports {clk sensor_clk}]
  set_input_transition $aclk_tran [get_ports aclk]
  foreach {name wanted} [list clk $clk_tran aclk $aclk_tran] {
    set measured [port_slew $name]
    if {abs($measured - $wanted) > 0.5} {
      puts "FAIL $name port slew $measured ps, not the $wanted ps set: a driving cell is still in force"
      exit 1
    }
  }
  puts $output [format "%-6s %-8s %5s %5s %9.3f %9.3f %9s %9s %9s %9s" \
    $::env(MODE) $::env(CORNER) $clk_tran $aclk_tran \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [worst max -from [get_clocks aclk] -to [get_clocks clk]] \
    [worst max -from [get_clocks clk] -to [get_clocks aclk]] \
    [worst min -from [get_clocks clk] -to [get_clocks aclk]] \
    [worst min -from [get_clocks aclk] -to [get_clocks clk]]]
  flush $output
}
close $output
