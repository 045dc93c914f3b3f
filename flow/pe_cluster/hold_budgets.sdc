# Partition hold budgets of the flow

# Harden the crossbar inputs' hold budget
# Flat timing of release 1.1 (partition run b7 in tile run t19) reads the xb_* paths of
# u_cluster0 6.0 ps worse at FF than the partition alone does, since the tile's crossbar
# registers launch ahead of the reference arrival. Sign-off keeps the 0 ps of pe_cluster.sdc.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min -6 [get_ports xb_*]
