name,figure,value
pvm,bench_cycles_per_sample,128
pvm,cell_area_um2,9450.32
pvm,core_area_um2,21255
pvm,die_area_um2,22052.2
pvm,excepted_endpoints,1310
pvm,exceptions,7
pvm,hold_slack_ns,0.005519
pvm,max_delays_ns,27.278
pvm,period_ns,0.889
pvm,power_mw,94.3717
pvm,setup_slack_ns,0.004721
pvm,synth_cells,58687
pvm,timed_endpoints,49980
pvm,wire_length_um,336985
pvm_l8,bench_cycles_per_sample,128
pvm_l8,cell_area_um2,10459
pvm_l8,core_area_um2,23516.7
pvm_l8,die_area_um2,24354.7
pvm_l8,excepted_endpoints,1310
pvm_l8,exceptions,7
pvm_l8,hold_slack_ns,0.008065
pvm_l8,max_delays_ns,27.278
pvm_l8,period_ns,0.889
pvm_l8,power_mw,106.451
pvm_l8,setup_slack_ns,0.00473
pvm_l8,synth_cells,65689
pvm_l8,timed_endpoints,53606
pvm_l8,wire_length_um,373281
