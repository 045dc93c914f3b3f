# Tile ECO edits

# Repair slew on the extracted wires
repair_design -slew_margin 15 -cap_margin 10

# Repair setup, then hold with margin
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15
