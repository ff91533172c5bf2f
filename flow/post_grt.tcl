# ==============================================================================
# post_grt.tcl
# Slew and load repaired again on the final global routes
# ==============================================================================

# The stage repairs slew and load before setup, whose sizing, cloning and
# rerouting leave long nets over the limit: seven SRAM write data nets that
# feed both tiers kept up to 459 ps at SS. A second round on the final
# global routes clears them. Its buffers on a write data net cost that
# SRAM input 54 ps of setup, so setup and hold are repaired after it with
# the stage's margins. This round, and the stage's last figures, time the
# clock nets with the wire capacitance of the routed clock nets
# (clock_rc.tcl).
source [file join [file dirname [file normalize [info script]]] clock_rc.tcl]
global_route -start_incremental
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
estimate_calibrated_parasitics
repair_timing_helper
log_cmd detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_slew.rpt
estimate_calibrated_parasitics

report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
