# ==============================================================================
# ashcroft_mdu_func.sdc
# Sign-off constraints of the functional mode
# ==============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clk_period        941
set aclk_period       1882
set sensor_clk_period 20000

source [file join $constraints_dir ashcroft_mdu_clocks.tcl]

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# Scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

source [file join $constraints_dir ashcroft_mdu_common.tcl]
source [file join $constraints_dir ashcroft_mdu_scan.tcl]
