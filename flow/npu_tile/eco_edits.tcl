# Tile ECO edits

# Buffer the scan inputs
# Stitching joined scan_in 0 to 3 straight to the partitions' pins, with no buffer at the port.
foreach bit {0 1 2 3} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets "scan_in\[$bit\]"] \
    -buffer_name scan_in_buffer$bit -net_name scan_in_buffered$bit
}

# Drive the register port's clock leaf harder
# Its 15 sinks along the west edge saw 73 ps of clock slew at TT, against 60.
replace_cell [get_cells clkbuf_1_1__f_cfg_clk] BUFx12f_ASAP7_75t_L

# Repair slew on the extracted wires
# The crossbar's outputs reached 439 ps at SS after routing, against 320.
repair_design -slew_margin 15 -cap_margin 10

# Repair setup, then hold with margin
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15
