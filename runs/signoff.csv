name,figure,value
fmu_top,bench_cycles_per_key,4
fmu_top,bench_latency_cycles,13
fmu_top,bench_workload_end_ns,27948.8
fmu_top,bench_workload_start_ns,25377.3
fmu_top,cell_area_um2,2318.82
fmu_top,core_area_um2,191856
fmu_top,die_area_um2,191856
fmu_top,excepted_endpoints,1908
fmu_top,exceptions,7
fmu_top,hold_slack_ns,0.008978
fmu_top,max_delays_ns,0.833
fmu_top,period_ns,0.833
fmu_top,power_mw,424.081
fmu_top,setup_slack_ns,0.011667
fmu_top,synth_cells,7282
fmu_top,timed_endpoints,14235
fmu_top,wire_length_um,388225
rule_slice,bench_cycles_per_key,4
rule_slice,bench_latency_cycles,13
rule_slice,bench_workload_end_ns,27948.8
rule_slice,bench_workload_start_ns,25377.3
rule_slice,cell_area_um2,2206.33
rule_slice,core_area_um2,39162.9
rule_slice,die_area_um2,40132.8
rule_slice,excepted_endpoints,5448
rule_slice,exceptions,2
rule_slice,hold_slack_ns,0.001633
rule_slice,multicycles,1
rule_slice,period_ns,0.833
rule_slice,power_mw,101.481
rule_slice,setup_slack_ns,0.014982
rule_slice,synth_cells,9197
rule_slice,timed_endpoints,14560
rule_slice,wire_length_um,353368
