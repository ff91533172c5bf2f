# ==============================================================================
# ashcroft_mdu_flow.sdc
# Implementation constraints covering function and scan shift
# ==============================================================================

# The flow reads a copy of this file from its results folder, and names the
# original in FLOW_SDC_FILE
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir ashcroft_mdu_clocks.tcl]]} {
    set constraints_dir [file dirname [file normalize $::env(FLOW_SDC_FILE)]]
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clk_period        941
set aclk_period       1882
set sensor_clk_period 20000

source [file join $constraints_dir ashcroft_mdu_clocks.tcl]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

source [file join $constraints_dir ashcroft_mdu_common.tcl]
source [file join $constraints_dir ashcroft_mdu_scan.tcl]

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# scan_en and test_mode stay free here, because a clock gate whose test enable
# is held at 1 passes no edge in the timer and the shift paths behind it would
# get no hold repair
set_port_budget $outside(clk) [get_ports {scan_en test_mode}] $scan_budget(clk)

# Both change only between shift and capture, so the budget is relaxed to the
# internal share of a shift cycle, and there is no hold check. This also
# covers their loads in sensor_clk, which shares no edge with clk.
set shift_period 10000
set test_input_delay [expr {$shift_period * (100 - $scan_budget_pct) / 100}]

set_max_delay $test_input_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
