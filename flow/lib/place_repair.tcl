# Placement repair

# Connect the new cells' supplies
global_connect

# Repair setup before legalization
# The scan enable fans out to every scan flop, and repair_design only fixes its slew,
# so buffer it by slack here before the tree takes the core clock's share of the period.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
global_connect
report_worst_slack -max -digits 3
