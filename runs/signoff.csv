name,figure,value
privet_ec,bench_closed_loop_excess_db,0.1
privet_ec,bench_cycles_per_sample,8
privet_ec,bench_ds_latency_cycles,3
privet_ec,bench_echo_return_loss_enhancement_db,46.3
privet_ec,bench_rx_latency_cycles,14
privet_ec,bench_workload_end_ns,1.12936e+06
privet_ec,bench_workload_start_ns,3061
privet_ec,cell_area_um2,1.10196e+06
privet_ec,core_area_um2,2.58661e+06
privet_ec,die_area_um2,2.65798e+06
privet_ec,excepted_endpoints,172
privet_ec,exceptions,8
privet_ec,hold_slack_ns,0.094032
privet_ec,max_delays_ns,7.27
privet_ec,period_ns,7.27
privet_ec,power_mw,146.337
privet_ec,setup_slack_ns,0.125106
privet_ec,synth_cells,51459
privet_ec,throughput_msps,17.1939
privet_ec,timed_endpoints,46510
privet_ec,wire_length_um,3.72876e+06
