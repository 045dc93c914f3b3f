# Before the global route

# Limit fanout for repair
source $::env(FLOW_DIR)/npu_tile/fanout.tcl

# Free the hold delay cells
source $::env(FLOW_LIB)/delay_cells.tcl
