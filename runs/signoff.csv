name,figure,value
pvm,bench_cycles_per_sample,128
pvm,cell_area_um2,9811.68
pvm,core_area_um2,21255
pvm,die_area_um2,22052.2
pvm,excepted_endpoints,780
pvm,exceptions,7
pvm,hold_slack_ns,0.005017
pvm,max_delays_ns,27.278
pvm,period_ns,0.889
pvm,power_mw,95.7061
pvm,setup_slack_ns,-0.008076
pvm,synth_cells,58609
pvm,timed_endpoints,40086
pvm,wire_length_um,344716
