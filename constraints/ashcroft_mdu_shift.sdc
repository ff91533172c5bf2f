# ==============================================================================
# ashcroft_mdu_shift.sdc
# Sign-off constraints of the scan shift mode
# ==============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clk_period        10000
set aclk_period       10000
set sensor_clk_period 10000

source [file join $constraints_dir ashcroft_mdu_clocks.tcl]

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# Scan shift with test mode on, which bypasses the reset synchronizers and
# stops the sensor clock
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

source [file join $constraints_dir ashcroft_mdu_common.tcl]
source [file join $constraints_dir ashcroft_mdu_scan.tcl]
