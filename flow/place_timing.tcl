# ==============================================================================
# place_timing.tcl
# Setup and hold after detailed placement, each corner, placement parasitics
# ==============================================================================

# Run by 'make place-timing' through the flow's script runner, which gives the
# flow's variables. Clocks are ideal; scan flops, clock gates, derates and
# uncertainty are in, as the flow's SDC gives them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $report "Placed timing, placement parasitics, ideal clocks"
foreach corner {slow fast} {
  set figures {}
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $check path at the $corner corner"
    }
    lappend figures [format "worst %s slack %.1f ps" $check [get_property [lindex $paths 0] slack]]
  }
  puts $report "$corner: [join $figures {, }]"
}
puts $report [format "total negative setup slack, all corners: %.1f ps" \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  >> $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_place_paths.rpt
puts [exec cat $::env(REPORTS_DIR)/3_place_timing.rpt]
