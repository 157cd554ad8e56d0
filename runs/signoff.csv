name,figure,value
fmu_top,bench_cycles_per_key,4
fmu_top,bench_latency_cycles,13
fmu_top,bench_workload_end_ns,27948.8
fmu_top,bench_workload_start_ns,25377.3
fmu_top,cell_area_um2,2304.56
fmu_top,core_area_um2,191856
fmu_top,die_area_um2,191856
fmu_top,excepted_endpoints,1908
fmu_top,exceptions,7
fmu_top,hold_slack_ns,0.008211
fmu_top,max_delays_ns,0.833
fmu_top,period_ns,0.833
fmu_top,power_mw,424.375
fmu_top,setup_slack_ns,0.030361
fmu_top,synth_cells,7303
fmu_top,timed_endpoints,14235
fmu_top,wire_length_um,385665
rule_slice,bench_cycles_per_key,4
rule_slice,bench_latency_cycles,13
rule_slice,bench_workload_end_ns,27948.8
rule_slice,bench_workload_start_ns,25377.3
rule_slice,cell_area_um2,2246.17
rule_slice,core_area_um2,39162.9
rule_slice,die_area_um2,40132.8
rule_slice,excepted_endpoints,5448
rule_slice,exceptions,2
rule_slice,hold_slack_ns,0.001343
rule_slice,multicycles,1
rule_slice,period_ns,0.833
rule_slice,power_mw,101.572
rule_slice,setup_slack_ns,0.016345
rule_slice,synth_cells,9148
rule_slice,timed_endpoints,14560
rule_slice,wire_length_um,353190
