# ==============================================================================
# views_model.tcl
# Liberty timing model of the block at one corner
# ==============================================================================

# One corner a session, so that the model takes that corner's delays only
suppress_msg 1212
foreach lib_file $::env(LIB_FILES) {
  read_liberty $lib_file
}
read_verilog $::env(NETLIST)
link_design ashcroft_mdu

# Wires are read after the constraints, in the order of the sign-off timing
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF)

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name ashcroft_mdu $::env(OUT)
