name,figure,value
pe_cluster,bench_layer_cycles,9678
pe_cluster,bench_layer_end_ns,10419
pe_cluster,bench_layer_start_ns,1350.22
pe_cluster,bench_macs_per_cycle,60.92
pe_cluster,cell_area_um2,9019.2
pe_cluster,core_area_um2,17116.2
pe_cluster,die_area_um2,17688.5
pe_cluster,excepted_endpoints,0
pe_cluster,exceptions,3
pe_cluster,hold_slack_ns,0.003815
pe_cluster,period_ns,0.937
pe_cluster,power_mw,38.7023
pe_cluster,setup_slack_ns,0.016914
pe_cluster,synth_cells,57352
pe_cluster,timed_endpoints,44235
pe_cluster,wire_length_um,257928
