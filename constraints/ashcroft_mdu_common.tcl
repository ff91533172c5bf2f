# ==============================================================================
# ashcroft_mdu_common.tcl
# Derates, port budgets and crossings of every mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their delays take 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# The sensor's sheet gives one delay for every corner, so its three views carry
# no spread and take the same 10%
set sensor_cells [get_lib_cells */thermal_sensor]
set_timing_derate -early -cell_delay 0.90 $sensor_cells
set_timing_derate -late  -cell_delay 1.10 $sensor_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# External delay in and out, from the mean clock arrival at the port registers
proc set_port_budget {outside ports delay} {
    set inputs  [get_ports -quiet -filter "direction == input"  $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $delay $inputs
        set_input_delay  {*}$outside -min 0      $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0      $outputs
    }
}

# ------------------------------------------------------------------------------
# clk interfaces
# ------------------------------------------------------------------------------

set outside(clk) [at_mean_arrival clk]

#               clock          ports  budget
set_port_budget $outside(clk)  ref_*  420
set_port_budget $outside(clk)  cur_*  375
set_port_budget $outside(clk)  col_*  470
set_port_budget $outside(clk)  res_*  420

# The power manager takes thermal_alert as a level within 1,882 ps of the
# clock, with no hold requirement
set_max_delay 1882 -to [get_ports thermal_alert]
set_false_path -hold -to [get_ports thermal_alert]

# ------------------------------------------------------------------------------
# aclk interfaces
# ------------------------------------------------------------------------------

set outside(aclk) [at_mean_arrival aclk]

#               clock          ports    budget
set_port_budget $outside(aclk) s_axi_*  940

# ------------------------------------------------------------------------------
# sensor_clk crossings
# ------------------------------------------------------------------------------

# sensor_clk is asynchronous to clk. Each crossing is bounded at one clk period
# between flops, whatever the tree, and has no hold check.
set crossing_delay 941

# A ? in the names below stands for the hierarchy separator, which is a dot or
# a slash depending on how synthesis flattened the design
set into_clk [get_pins {
    u_sensor_interface?u_done_sync?stages*/D
    u_sensor_interface?u_release_sync?stages*/D
}]
set into_sensor_clk [get_pins u_sensor_interface?u_request_sync?stages*/D]

# Done toggle and reset release enter clk through two-flop synchronizers
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks sensor_clk] -to $into_clk
set_false_path -hold -from [get_clocks sensor_clk] -to $into_clk

# Request toggle enters sensor_clk through a two-flop synchronizer
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to $into_sensor_clk
set_false_path -hold -from [get_clocks clk] -to $into_sensor_clk

# The result is held in sensor_clk from its done toggle until clk has taken it
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_sensor_interface?result_sensor*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_sensor_interface?result_sensor*] -to [get_clocks clk]

# The mode is held in clk from the readout start until sensor_clk has taken it
set_max_delay $crossing_delay -ignore_clock_latency -from [get_cells u_sensor_interface?mode_held*] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_cells u_sensor_interface?mode_held*] -to [get_clocks sensor_clk]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# rst_n asserts at the reset synchronizers of clk and sensor_clk, and in test
# mode reaches the logic through their bypass. It is bounded at one clk period
# and has no hold or removal check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# aresetn asserts at the aclk reset synchronizer, bounded at one aclk period
set_max_delay 1882 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
