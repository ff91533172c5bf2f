# ==============================================================================
# ashcroft_mdu_eco2.toml
# Sign-off configuration of Ashcroft-MDU after ECO 2
# ==============================================================================

# The patched sources are in build/eco2 after 'make eco2-sources'.
# The frozen layout against release 1.2 is generated from the ECO's removed
# cells ('make update-eco2-frozen').
include  = ["signoff/ashcroft_mdu.limits.toml", "signoff/power_sources.toml",
            "signoff/ashcroft_mdu_eco2_frozen.toml"]
design   = "eco/design_eco2.json"
patience = 4

# clk and aclk come from one source, with aclk on every other clk edge
related_clocks = [["clk", "aclk"]]

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# Results of the flow's eco2 variant, which starts from the routed database
# of release 1.2 in the eco1 variant
[vars]
stage = "6_final"

[files]
synth = "build/ashcroft_mdu/results/asap7/ashcroft_mdu/eco2/1_2_yosys.v"
odb   = "build/ashcroft_mdu/results/asap7/ashcroft_mdu/eco2/$stage.odb"
gds   = "build/ashcroft_mdu/results/asap7/ashcroft_mdu/eco2/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ashcroft_mdu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ashcroft_mdu_shift.sdc"]

# ------------------------------------------------------------------------------
# Port limits
# ------------------------------------------------------------------------------

# Each scan port has 40% of its chain's clock period outside the block
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In shift the data ports keep their functional budgets, though nothing is
# captured from them
[[timing.port]]
name      = ["ref_*", "cur_*", "col_*", "res_*", "s_axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# The kit ships an empty model for this SRAM
[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["tb/fakeram7_128x64_model.sv"]

[[macro]]
name  = "thermal_sensor"
lef   = "views/thermal_sensor.lef"
lib   = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["tb/thermal_sensor_pkg.sv", "tb/thermal_sensor_model.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "Asynchronous resets, each released through its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "Test mode bypasses the reset synchronizers, so the tester drives the resets straight into the logic"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor_interface*done_toggle", "u_sensor_interface*sensor_up"]
reason = "Readout done toggle and sensor-side reset release, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor_interface*request_toggle"]
reason = "Readout request toggle into a two-flop synchronizer on sensor_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor_interface*result_sensor"]
reason = "Result held in sensor_clk until the next conversion, taken by clk on the synchronized done toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor_interface*mode_held"]
reason = "Mode held in clk from the readout start, taken by sensor_clk on the synchronized request toggle"

# ------------------------------------------------------------------------------
# Inserted test logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in and stitched by the flow after synthesis"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["col_data[32]", "col_data[33]", "col_data[34]", "col_data[35]", "col_data[36]",
          "col_data[37]", "col_data[38]", "col_data[39]", "col_data[40]", "col_data[41]",
          "col_data[42]", "col_data[43]", "col_data[44]", "col_data[45]", "col_data[46]",
          "col_data[47]", "col_data[56]", "col_data[57]", "col_data[58]", "col_data[59]",
          "col_data[60]", "col_data[61]", "col_data[62]"]
reason = "Bits of the collocated beat outside mvx, mvy, td and the available bit are zero and not checked (interface, collocated stream)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "Registers are 32-bit words at word offsets, protection is ignored, and every write is of the whole register (interface, registers)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]"]
reason = "No writable register field occupies bits 15 to 12 (interface, register fields)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "Responses are OKAY or SLVERR only, so the low response bit is always 0"

# ------------------------------------------------------------------------------
# Size of the ECO
# ------------------------------------------------------------------------------

# The edit adds 42 cells of the new cones and 6 hold buffers at global
# route (48); the rest is room for hold and setup repair
[[goal]]
figure = "cells_added"
max    = 60

# The old cones of the 11 changed registers and the sensor start, with
# their buffers
[[goal]]
figure = "cells_removed"
max    = 30

# No cell of release 1.2 is resized or moved
[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The first ECO 2 route gave 129 nets whose routing differs from release
# 1.2's routed database (runs/eco2-route): the ECO's 95 nets without wires,
# 4 kept nets beside them whose shapes the router changed, and nets whose
# pins the edit moved. The bound leaves about 5% above the measured count
# for a route that lands differently.
[[goal]]
figure = "nets_rerouted"
max    = 136

# ------------------------------------------------------------------------------
# Generated files
# ------------------------------------------------------------------------------

# The bump feed points in signoff/power_sources.toml come from the floorplan
# ('make power-sources')
[[rebuilt]]
committed = "signoff/power_sources.toml"
built     = "build/ashcroft_mdu/checks/base/power_sources.toml"

[[rebuilt]]
committed = "signoff/ashcroft_mdu_eco2_frozen.toml"
built     = "build/ashcroft_mdu/checks/eco2/ashcroft_mdu_eco2_frozen.toml"

# Hand-off views of the ECO 2 build, which chip integration takes from
# release 1.3 on ('make eco2-views')
[[rebuilt]]
committed = "views_eco2/ashcroft_mdu.lef"
built     = "build/views_eco2/ashcroft_mdu.lef"

[[rebuilt]]
committed = "views_eco2/ashcroft_mdu_*.lib"
built     = "build/views_eco2/ashcroft_mdu_*.lib"

[[rebuilt]]
committed = "views_eco2/ashcroft_mdu_*_*.sdc"
built     = "build/views_eco2/ashcroft_mdu_*_*.sdc"

[[rebuilt]]
committed = "views_eco2/ashcroft_mdu_macro_power.txt"
built     = "build/views_eco2/ashcroft_mdu_macro_power.txt"
