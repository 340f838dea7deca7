name,figure,value
pvm,bench_cycles_per_sample,128
pvm,cell_area_um2,10032.1
pvm,core_area_um2,21255
pvm,die_area_um2,22052.2
pvm,excepted_endpoints,780
pvm,exceptions,7
pvm,hold_slack_ns,0.004145
pvm,max_delays_ns,27.278
pvm,period_ns,0.889
pvm,power_mw,96.4701
pvm,setup_slack_ns,0.003392
pvm,synth_cells,58761
pvm,timed_endpoints,40066
pvm,wire_length_um,346437
