# Shift mode

# Hold scan shift on
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Hold test mode on
# test_mode forces every clock gate open, so every chain flop is clocked on each shift edge.
set_case_analysis 1 [get_ports test_mode]
