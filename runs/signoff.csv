name,figure,value
fcu_slice,bench_cycles,7226
fcu_slice,bench_l2w_accept_rate_bank_rotation,1
fcu_slice,bench_l2w_accept_rate_one_bank,0.338
fcu_slice,bench_l2w_accept_rate_random_banks,0.598
fcu_slice,bench_lookup_latency,5
fcu_slice,bench_sweep_tiles_per_cycle,64
fcu_slice,bench_virus_end_ns,1687.4
fcu_slice,bench_virus_start_ns,1211.62
fcu_slice,bench_virus_write_accept_rate,0.6741
fcu_slice,cell_area_um2,3626.15
fcu_slice,core_area_um2,11162.4
fcu_slice,die_area_um2,11630.2
fcu_slice,excepted_endpoints,0
fcu_slice,exceptions,2
fcu_slice,hold_slack_ns,0.01138
fcu_slice,period_ns,0.943
fcu_slice,power_mw,20.4662
fcu_slice,setup_slack_ns,0.010644
fcu_slice,synth_cells,26611
fcu_slice,timed_endpoints,12396
fcu_slice,wire_length_um,204761
fcu_top,bench_cycles,7226
fcu_top,bench_l2w_accept_rate_bank_rotation,1
fcu_top,bench_l2w_accept_rate_one_bank,0.338
fcu_top,bench_l2w_accept_rate_random_banks,0.598
fcu_top,bench_lookup_latency,5
fcu_top,bench_sweep_tiles_per_cycle,64
fcu_top,bench_virus_end_ns,1687.4
fcu_top,bench_virus_start_ns,1211.62
fcu_top,bench_virus_write_accept_rate,0.6741
fcu_top,cell_area_um2,1445.01
fcu_top,core_area_um2,107579
fcu_top,die_area_um2,109856
fcu_top,excepted_endpoints,18
fcu_top,exceptions,3
fcu_top,hold_slack_ns,0.00959
fcu_top,period_ns,0.943
fcu_top,power_mw,165.923
fcu_top,setup_slack_ns,0.016644
fcu_top,synth_cells,6711
fcu_top,timed_endpoints,8366
fcu_top,wire_length_um,121279
