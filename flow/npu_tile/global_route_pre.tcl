# Before the global route

# Limit fanout for repair
# The limit and its reason are those of the placement's repair (fanout.tcl).
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
puts "Repair: fanout limit $::env(REPAIR_MAX_FANOUT)"

# Free the hold delay cells
source $::env(FLOW_LIB)/delay_cells.tcl
