name,figure,value
rte_tile,bench_latency_cycles,32
rte_tile,bench_samples_per_clock,2
rte_tile,cell_area_um2,532815
rte_tile,core_area_um2,830529
rte_tile,die_area_um2,844743
rte_tile,excepted_endpoints,4
rte_tile,exceptions,12
rte_tile,hold_slack_ns,0.109035
rte_tile,period_ns,7.518
rte_tile,power_mw,26.5139
rte_tile,setup_slack_ns,0.633026
rte_tile,synth_cells,29912
rte_tile,timed_endpoints,25070
rte_tile,wire_length_um,1.43055e+06
wrangel_rte,bench_latency_cycles,32
wrangel_rte,bench_samples_per_clock,2
wrangel_rte,cell_area_um2,518947
wrangel_rte,core_area_um2,5.98355e+06
wrangel_rte,die_area_um2,6.20402e+06
wrangel_rte,excepted_endpoints,559
wrangel_rte,exceptions,21
wrangel_rte,hold_slack_ns,0.110335
wrangel_rte,max_delays_ns,7.518
wrangel_rte,period_ns,7.518
wrangel_rte,power_mw,148.575
wrangel_rte,setup_slack_ns,0.51176
wrangel_rte,synth_cells,15929
wrangel_rte,timed_endpoints,37170
wrangel_rte,wire_length_um,4.58658e+06
