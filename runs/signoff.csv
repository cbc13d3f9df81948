name,figure,value
sched_tile,bench_matched_pct,100
sched_tile,bench_slot_cycles,10
sched_tile,cell_area_um2,5109.88
sched_tile,core_area_um2,7141.94
sched_tile,die_area_um2,7539.8
sched_tile,excepted_endpoints,0
sched_tile,exceptions,2
sched_tile,hold_slack_ns,0.007074
sched_tile,period_ns,0.952
sched_tile,power_mw,2.56365
sched_tile,setup_slack_ns,0.016563
sched_tile,synth_cells,33270
sched_tile,timed_endpoints,20782
sched_tile,wire_length_um,278628
sched_top,bench_matched_pct,100
sched_top,bench_slot_cycles,10
sched_top,cell_area_um2,4710.71
sched_top,core_area_um2,116005
sched_top,die_area_um2,119150
sched_top,excepted_endpoints,32
sched_top,exceptions,11
sched_top,hold_slack_ns,0.003748
sched_top,max_delays_ns,12.856
sched_top,period_ns,0.952
sched_top,power_mw,31.2041
sched_top,setup_slack_ns,0.019361
sched_top,synth_cells,22034
sched_top,timed_endpoints,32190
sched_top,wire_length_um,1.1412e+06
