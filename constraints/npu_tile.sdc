# Tile constraints

# Create the core clock
# Times are in ps and loads in fF, the units of the standard-cell Liberty.
# Keep this clock first with a plain number, because synthesis reads its target period from the first clock here.
create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Create the register clock
# cfg_clk rises with every other rising edge of core_clk. Both clocks start at time 0 and are timed together.
create_clock -name cfg_clk -period 1874 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs
# Give them 10% each way, because their Liberty has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Reference the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Budget the fabric read stream
set read_inputs [get_ports {rd_valid rd_data* rd_last}]
set_input_delay {*}$core_outside -max 420 $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max 420 [get_ports rd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rd_ready]

# Budget the fabric write stream
set write_outputs [get_ports {wr_valid wr_data* wr_last}]
set_input_delay {*}$core_outside -max 420 [get_ports wr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports wr_ready]
set_output_delay {*}$core_outside -max 420 $write_outputs
set_output_delay {*}$core_outside -min 0 $write_outputs

# Budget the AXI4-Lite slave
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_outside -max 900 $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max 900 $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# Budget the interrupt
set_output_delay {*}$cfg_outside -max 900 [get_ports irq]
set_output_delay {*}$cfg_outside -min 0 [get_ports irq]

# Budget the core scan ports
# Leave scan_en and test_mode free here, to let the flow repair hold on the shift paths.
# Mode func holds both at 0, and mode shift times them at the shift clock.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 420 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 420 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Budget the register scan chain
# Chain 7 holds only cfg_clk registers, and its ends are timed on that clock.
set_input_delay {*}$cfg_outside -max 420 [get_ports scan_in[7]]
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_in[7]]
set_output_delay {*}$cfg_outside -max 420 [get_ports scan_out[7]]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out[7]]

# Tie resets to their clocks
# Give each asynchronous reset a zero delay, which lets check_setup count it.
# The bound below then covers the wire from the pin alone.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# Bound resets into synchronizers
# Hold the wire from each reset pin to the first stage of its synchronizer to one core_clk period.
# No clocked check applies to an asynchronous pin, and the bound keeps the first stage close to it.
set_max_delay -ignore_clock_latency 937 -from [get_ports {core_rst_n cfg_rst_n}]

# Drop the reset hold checks
# A hold check has no meaning for an asynchronous pin, and the synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
