name,figure,value
rte_tile,bench_latency_cycles,32
rte_tile,bench_samples_per_clock,2
rte_tile,cell_area_um2,531975
rte_tile,core_area_um2,830529
rte_tile,die_area_um2,844743
rte_tile,excepted_endpoints,4
rte_tile,exceptions,12
rte_tile,hold_slack_ns,0.055708
rte_tile,period_ns,7.518
rte_tile,power_mw,40.8227
rte_tile,setup_slack_ns,0.63486
rte_tile,synth_cells,29819
rte_tile,timed_endpoints,25040
rte_tile,wire_length_um,1.38899e+06
