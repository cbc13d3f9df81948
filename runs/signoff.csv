name,figure,value
sched_tile,bench_matched_pct,100
sched_tile,bench_slot_cycles,10
sched_tile,cell_area_um2,4999.12
sched_tile,core_area_um2,6870.75
sched_tile,die_area_um2,7242.69
sched_tile,excepted_endpoints,0
sched_tile,exceptions,2
sched_tile,hold_slack_ns,0.007155
sched_tile,period_ns,0.952
sched_tile,power_mw,2.55983
sched_tile,setup_slack_ns,0.012603
sched_tile,synth_cells,32566
sched_tile,timed_endpoints,20776
sched_tile,wire_length_um,263360
sched_top,bench_matched_pct,100
sched_top,bench_slot_cycles,10
sched_top,cell_area_um2,4716.29
sched_top,core_area_um2,111881
sched_top,die_area_um2,114970
sched_top,excepted_endpoints,28
sched_top,exceptions,11
sched_top,hold_slack_ns,0.006593
sched_top,max_delays_ns,12.856
sched_top,period_ns,0.952
sched_top,power_mw,31.4261
sched_top,setup_slack_ns,0.014222
sched_top,synth_cells,21990
sched_top,timed_endpoints,32186
sched_top,wire_length_um,1.14425e+06
