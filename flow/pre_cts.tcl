# ==============================================================================
# pre_cts.tcl
# Settings of the clock tree stage
# ==============================================================================

# The tree is routed on M5 and above, where the wire resistance is a fraction
# of the platform's estimate, so its insertion delay is estimated on M5.
set_wire_rc -clock -layer M5
