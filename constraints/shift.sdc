# Shift mode

# Leave scan enable free
# The tester switches scan_en between shift and capture at the shift rate, so its tree is
# timed here from its port budget at the 100 MHz shift clock, for setup at SS and hold at FF.
# Functional mode holds it at 0.

# Leave test mode free
# In silicon test_mode is high during shift and forces every clock gate open. Held at 1 by
# case analysis, it would stop OpenSTA from passing any edge through the gates, and every
# gated register would lose its clock. Left free, each gate passes its clock, so every scan
# flop keeps a clocked and timed scan input, and the gates' enable checks are timed as well.
