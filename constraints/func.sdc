# Functional mode

# Hold scan shift off
# Scan is idle in functional mode, so every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

# Hold test mode off
# With test_mode low, each clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]
