# Parasitics for the ECO

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design 6_1_fill.odb 6_1_fill.sdc

# Extract the routed wires
# This runs in a session of its own, because the ECO's detailed route met hundreds of
# thousands of violations in a session that had extracted first (run t8).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_1_eco_before.spef
puts "ECO: wrote the routed parasitics"
