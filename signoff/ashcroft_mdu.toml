# ==============================================================================
# ashcroft_mdu.toml
# Sign-off configuration of the block
# ==============================================================================

include = "signoff/ashcroft_mdu.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

# The kit ships only an empty stub of this macro.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/fakeram7_128x64_model.sv"]

[[macro]]
name  = "thermal_sensor"
model = ["tb/thermal_sensor_pkg.sv", "tb/thermal_sensor_model.sv"]
