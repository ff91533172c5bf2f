# ==============================================================================
# ashcroft_mdu_scan.tcl
# Scan chain port budgets
# ==============================================================================

# Chains 0 to 13 shift on clk, chain 14 on aclk and chain 15 on sensor_clk.
# Each scan port takes 40% of its chain's clock period outside the block.
set scan_budget_pct 40

foreach {clock first last} {
    clk         0  13
    aclk        14 14
    sensor_clk  15 15
} {
    if {![info exists outside($clock)]} {
        set outside($clock) [at_mean_arrival $clock]
    }
    set scan_budget($clock) [expr {[get_property [get_clocks $clock] period] * $scan_budget_pct / 100.0}]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_port_budget $outside($clock) [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] $scan_budget($clock)
    }
}
