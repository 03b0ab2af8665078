name,figure,value
sdm,bench_cycles,61485
sdm,bench_latency,10
sdm,bench_slot_end_ns,54619.5
sdm,bench_slot_start_ns,1259.93
sdm,bench_throughput,0.9161
sdm,cell_area_um2,3955.7
sdm,core_area_um2,20567.5
sdm,die_area_um2,21852.4
sdm,excepted_endpoints,354
sdm,exceptions,10
sdm,hold_slack_ns,0.007061
sdm,max_delays_ns,15.889
sdm,period_ns,0.889
sdm,power_mw,40.7652
sdm,setup_slack_ns,0.082431
sdm,synth_cells,22381
sdm,timed_endpoints,21004
sdm,wire_length_um,218708
sdm_1200,bench_cycles,61486
sdm_1200,bench_latency,10
sdm_1200,bench_slot_end_ns,51179.7
sdm_1200,bench_slot_start_ns,1181.4
sdm_1200,bench_throughput,0.9161
sdm_1200,cell_area_um2,3955.7
sdm_1200,core_area_um2,20567.5
sdm_1200,die_area_um2,21852.4
sdm_1200,excepted_endpoints,354
sdm_1200,exceptions,10
sdm_1200,hold_slack_ns,0.007061
sdm_1200,max_delays_ns,15.833
sdm_1200,period_ns,0.833
sdm_1200,power_mw,43.4164
sdm_1200,setup_slack_ns,0.026431
sdm_1200,synth_cells,22381
sdm_1200,timed_endpoints,21004
sdm_1200,wire_length_um,218708
