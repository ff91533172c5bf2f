# ==============================================================================
# global_place.tcl
# Scan stitching and timing after global placement
# ==============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement

# Worst setup paths at the slow corner with placement parasitics
set report [open $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt w]
puts $report [format "worst setup slack (slow): %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "total negative slack (slow): %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report ""
puts $report [format "%-60s %-60s %10s" startpoint endpoint "slack ps"]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%-60s %-60s %10.1f" \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
close $report

# Worst setup path of each interface, through its ports
set report [open $::env(REPORTS_DIR)/3_3_place_gp_ports.rpt w]
puts $report [format "%-10s %-10s %10s" interface direction "slack ps"]
foreach interface {ref_* cur_* col_* res_* s_axi_*} {
  foreach {direction option} {input -from output -to} {
    set ports [get_ports -quiet -filter "direction == $direction" $interface]
    if {[llength $ports] == 0} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay max -corner slow $option $ports -sort_by_slack] 0]
    if {$path eq ""} {
      puts $report [format "%-10s %-10s %10s" $interface $direction "no path"]
      continue
    }
    puts $report [format "%-10s %-10s %10.1f" $interface $direction [get_property $path slack]]
  }
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_3_place_gp_paths.rpt
report_checks -path_delay max -corner slow -path_group clk -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/3_3_place_gp_clk_paths.rpt

# The SAD array's region guides global placement only. Legalization would
# hold it as a fence and could not move the other cells that global
# placement left inside it, so it is removed here; the floorplan check holds
# the array's centroid near the sensor.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Port registers
# They were held beside their pins for global placement and are released
# here, so that legalization and repair may move and size them.
foreach inst $::port_registers {
  $inst setPlacementStatus PLACED
}

# Buffers that timing-driven placement added join the supply nets by the
# grid's connection rules
global_connect

# Faults that later stages would hide stop the flow here
source [file join [file dirname [info script]] flow_checks.tcl]
