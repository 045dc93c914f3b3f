# Tile shift timing

# Slow both clocks to the shift rate
# OpenSTA keeps a redefined clock's uncertainty and the port delays that name it.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Budget the core_clk ports for the tester
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {rd_valid rd_data* rd_last wr_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rd_ready wr_valid wr_data* wr_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Budget the cfg_clk ports for the tester
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports -filter "direction == input" {s_axil_* scan_in[7]}]
set cfg_outputs [get_ports -filter "direction == output" {s_axil_* irq scan_out[7]}]
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
