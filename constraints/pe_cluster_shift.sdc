# Partition shift timing

# Slow the core clock to the shift rate
# OpenSTA keeps a redefined clock's uncertainty and the port delays that name it.
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Budget every port at the shift rate
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
