# Shift mode

# Hold scan shift on
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Leave test mode free
# In silicon test_mode is high during shift and forces every clock gate open. Held at 1 by
# case analysis, it would stop OpenSTA from passing any edge through the gates, and every
# gated register would lose its clock. Left free, each gate passes its clock, so every scan
# flop keeps a clocked and timed scan input, and the gates' enable checks are timed as well.
