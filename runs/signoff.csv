name,figure,value
pvm,bench_cycles_per_sample,128
pvm,cell_area_um2,10032.1
pvm,core_area_um2,21255
pvm,die_area_um2,22052.2
pvm,excepted_endpoints,780
pvm,exceptions,7
pvm,hold_slack_ns,0.002155
pvm,max_delays_ns,27.278
pvm,period_ns,0.889
pvm,power_mw,96.9535
pvm,setup_slack_ns,0.003683
pvm,synth_cells,58761
pvm,timed_endpoints,40066
pvm,wire_length_um,346437
