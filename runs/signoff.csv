name,figure,value
emt_bank,bench_latency_cycles,13
emt_bank,bench_lookup_rate_pct,99.77
emt_bank,bench_occupancy_first_refusal,3530
emt_bank,bench_occupancy_held,3799
emt_bank,cell_area_um2,2246.37
emt_bank,core_area_um2,10474.1
emt_bank,die_area_um2,10474.1
emt_bank,excepted_endpoints,0
emt_bank,exceptions,1
emt_bank,hold_slack_ns,0.00406
emt_bank,period_ns,0.943
emt_bank,power_mw,36.1742
emt_bank,setup_slack_ns,0.005165
emt_bank,synth_cells,9620
emt_bank,timed_endpoints,19274
emt_bank,wire_length_um,175175
emt_bank_eco,bench_latency_cycles,13
emt_bank_eco,bench_lookup_rate_pct,99.77
emt_bank_eco,bench_occupancy_first_refusal,3530
emt_bank_eco,bench_occupancy_held,3799
emt_bank_eco,cell_area_um2,2252.57
emt_bank_eco,core_area_um2,10474.1
emt_bank_eco,die_area_um2,10474.1
emt_bank_eco,excepted_endpoints,0
emt_bank_eco,exceptions,2
emt_bank_eco,hold_slack_ns,0.002103
emt_bank_eco,period_ns,0.943
emt_bank_eco,power_mw,36.251
emt_bank_eco,setup_slack_ns,0.00744
emt_bank_eco,synth_cells,9620
emt_bank_eco,timed_endpoints,15922
emt_bank_eco,wire_length_um,175988
emt_frontend,bench_latency_cycles,13
emt_frontend,bench_lookup_rate_pct,99.77
emt_frontend,bench_occupancy_first_refusal,3530
emt_frontend,bench_occupancy_held,3799
emt_frontend,cell_area_um2,9810.37
emt_frontend,core_area_um2,19162.6
emt_frontend,die_area_um2,19162.6
emt_frontend,excepted_endpoints,46975
emt_frontend,exceptions,6
emt_frontend,hold_slack_ns,0.002134
emt_frontend,max_delays_ns,10.943
emt_frontend,period_ns,0.943
emt_frontend,power_mw,23.1946
emt_frontend,setup_slack_ns,0.002978
emt_frontend,synth_cells,47153
emt_frontend,timed_endpoints,78619
emt_frontend,wire_length_um,445243
emt_top,bench_latency_cycles,13
emt_top,bench_lookup_rate_pct,99.77
emt_top,bench_occupancy_first_refusal,3530
emt_top,bench_occupancy_held,3799
emt_top,cell_area_um2,3151.15
emt_top,core_area_um2,95423.3
emt_top,die_area_um2,95423.3
emt_top,excepted_endpoints,12825
emt_top,exceptions,8
emt_top,hold_slack_ns,0.009817
emt_top,max_delays_ns,10.943
emt_top,period_ns,0.943
emt_top,power_mw,173.551
emt_top,setup_slack_ns,0.089602
emt_top,synth_cells,13502
emt_top,timed_endpoints,26923
emt_top,wire_length_um,359705
emt_top_eco,bench_latency_cycles,13
emt_top_eco,bench_lookup_rate_pct,99.77
emt_top_eco,bench_occupancy_first_refusal,3530
emt_top_eco,bench_occupancy_held,3799
emt_top_eco,cell_area_um2,3144.6
emt_top_eco,core_area_um2,95423.3
emt_top_eco,die_area_um2,95423.3
emt_top_eco,excepted_endpoints,654
emt_top_eco,exceptions,8
emt_top_eco,hold_slack_ns,0.008079
emt_top_eco,max_delays_ns,0.943
emt_top_eco,period_ns,0.943
emt_top_eco,power_mw,173.981
emt_top_eco,setup_slack_ns,0.109523
emt_top_eco,synth_cells,13546
emt_top_eco,timed_endpoints,22844
emt_top_eco,wire_length_um,361258
