# After global placement

# Stitch the chains by location
source $::env(FLOW_LIB)/stitch.tcl

# Connect the new cells' supplies
source $::env(FLOW_LIB)/connect.tcl
