name,figure,value
hmu_ingress,bench_random_records_per_kcycle,3172
hmu_ingress,bench_records_per_kcycle,3750
hmu_ingress,cell_area_um2,4166.75
hmu_ingress,core_area_um2,8844.58
hmu_ingress,die_area_um2,9467.9
hmu_ingress,excepted_endpoints,188
hmu_ingress,exceptions,10
hmu_ingress,hold_slack_ns,0.004524
hmu_ingress,max_delays_ns,1
hmu_ingress,period_ns,1
hmu_ingress,power_mw,6.56864
hmu_ingress,setup_slack_ns,0.041465
hmu_ingress,synth_cells,21045
hmu_ingress,timed_endpoints,24226
hmu_ingress,wire_length_um,137221
hmu_slice,bench_random_records_per_kcycle,3172
hmu_slice,bench_records_per_kcycle,3750
hmu_slice,cell_area_um2,3160.52
hmu_slice,core_area_um2,7728.1
hmu_slice,die_area_um2,8305.7
hmu_slice,excepted_endpoints,188
hmu_slice,exceptions,10
hmu_slice,hold_slack_ns,0.004531
hmu_slice,max_delays_ns,1
hmu_slice,period_ns,1
hmu_slice,power_mw,39.4481
hmu_slice,setup_slack_ns,0.028208
hmu_slice,synth_cells,20577
hmu_slice,timed_endpoints,13736
hmu_slice,wire_length_um,151400
murrelet_hmu,bench_random_records_per_kcycle,3172
murrelet_hmu,bench_records_per_kcycle,3750
murrelet_hmu,cell_area_um2,1601.13
murrelet_hmu,core_area_um2,55533.7
murrelet_hmu,die_area_um2,57622
murrelet_hmu,excepted_endpoints,1846
murrelet_hmu,exceptions,18
murrelet_hmu,hold_slack_ns,0.002508
murrelet_hmu,max_delays_ns,1
murrelet_hmu,period_ns,1
murrelet_hmu,power_mw,180.162
murrelet_hmu,setup_slack_ns,0.043757
murrelet_hmu,synth_cells,8690
murrelet_hmu,timed_endpoints,9354
murrelet_hmu,wire_length_um,152941
