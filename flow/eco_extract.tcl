# ==============================================================================
# eco_extract.tcl
# Parasitics of one ECO input, written as SPEF
# ==============================================================================

# Extraction rewrites the wires of every routed net in the database, drops
# the router's patches, and leaves wires that the detailed router no longer
# reads as connected. It therefore runs in a session of its own, which
# writes the SPEF and never the database.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_INPUT)].spef
