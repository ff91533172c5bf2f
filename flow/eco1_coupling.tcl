# ==============================================================================
# eco1_coupling.tcl
# Worst slacks by clock pair on a scaled SPEF
# ==============================================================================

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

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.3f" [expr {[[lindex $paths 0] slack] * 1e12}]]
}

set output [open $::env(RESULT) a]
set label "$::env(VARIANT) $::env(CORNER)"
puts $output [format "%-10s %-8s %-22s %9s %9s" {*}$label all \
  [format "%.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]] \
  [format "%.3f" [expr {[sta::worst_slack_cmd min] * 1e12}]]]
foreach pair {{clk aclk} {aclk clk} {aclk aclk} {clk clk} {sensor_clk sensor_clk}} {
  lassign $pair from to
  puts $output [format "%-10s %-8s %-22s %9s %9s" {*}$label "$from>$to" \
    [worst max -from [get_clocks $from] -to [get_clocks $to]] \
    [worst min -from [get_clocks $from] -to [get_clocks $to]]]
}
puts $output [format "%-10s %-8s %-22s %9s %9s" {*}$label "u_registers.commit" \
  [worst max -to [get_pins {u_registers.commit$_SDFFE_PP0P_/D}]] \
  [worst min -to [get_pins {u_registers.commit$_SDFFE_PP0P_/D}]]]
close $output
