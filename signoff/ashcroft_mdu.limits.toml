# ==============================================================================
# ashcroft_mdu.limits.toml
# Sign-off limits from the specification's targets
# ==============================================================================

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power estimates
# The sensor draws 1.5 mA, taken at the typical corner's 0.7 V.
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.thermal_sensor  = 1.05

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "sensor_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "ref_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "cur_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = "col_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.940]
output_ns = [0.0, 0.940]

# ------------------------------------------------------------------------------
# Throughput and merge loop
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_ctu_cycles"
max    = 30000

[[goal]]
figure = "bench_merge_loop_cycles"
max    = 6

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 53% starting utilization of 33,092.9 um2 (synthesized cells, macros and
# sensor at RTL freeze) gives 62,439 um2; the bounds allow 1% either way for
# rounding to rows and tracks and a boundary ring
[[goal]]
figure = "die_area_um2"
min    = 61800
max    = 63100
