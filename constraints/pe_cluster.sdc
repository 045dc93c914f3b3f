# Partition constraints

# Create the core clock
# Times are in ps and loads in fF, the units of the standard-cell Liberty.
# Keep this clock first with a plain number, because synthesis reads its target period from the first clock here.
create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
set outside [at_mean_arrival core_clk]

# Budget the crossbar words
# Each 420 ps budget covers a top register, one gate and about 250 um of wire, with room for detours.
set_input_delay {*}$outside -max 420 [get_ports xb_*]
set_input_delay {*}$outside -min 0 [get_ports xb_*]

# Budget the step commands
set_input_delay {*}$outside -max 420 [get_ports seq_*]
set_input_delay {*}$outside -min 0 [get_ports seq_*]

# Budget the partition reset
set_input_delay {*}$outside -max 420 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Budget the column sums
set_output_delay {*}$outside -max 420 [get_ports col_*]
set_output_delay {*}$outside -min 0 [get_ports col_*]

# Budget the status
set_output_delay {*}$outside -max 420 [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]

# Budget the scan ports
# Leave scan_en and test_mode free here, to let the flow repair hold on the shift paths.
# Mode func holds both at 0, and mode shift times them at the shift clock.
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 420 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 420 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
