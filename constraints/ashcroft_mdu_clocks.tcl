# ==============================================================================
# ashcroft_mdu_clocks.tcl
# Clocks and clock uncertainty of every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# aclk rises with every other clk rising edge and is timed as synchronous
create_clock -name clk        -period $clk_period        [get_ports clk]
create_clock -name aclk       -period $aclk_period       [get_ports aclk]
create_clock -name sensor_clk -period $sensor_clk_period [get_ports sensor_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------------------

set setup_uncertainty 28
set hold_uncertainty  8
set port_skew         10

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# The chip delivers clk and aclk up to 10 ps apart, added to every path between them
set_clock_uncertainty -setup [expr {$setup_uncertainty + $port_skew}] -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $port_skew}] -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold  [expr {$hold_uncertainty + $port_skew}]  -from [get_clocks clk]  -to [get_clocks aclk]
set_clock_uncertainty -hold  [expr {$hold_uncertainty + $port_skew}]  -from [get_clocks aclk] -to [get_clocks clk]
