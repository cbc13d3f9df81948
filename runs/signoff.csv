name,figure,value
sched_tile,bench_matched_pct,100
sched_tile,bench_slot_cycles,10
sched_tile,cell_area_um2,5474.47
sched_tile,core_area_um2,7700.06
sched_tile,die_area_um2,8074.1
sched_tile,excepted_endpoints,0
sched_tile,exceptions,2
sched_tile,hold_slack_ns,0.006643
sched_tile,period_ns,0.952
sched_tile,power_mw,2.78829
sched_tile,setup_slack_ns,0.010829
sched_tile,synth_cells,36370
sched_tile,timed_endpoints,20698
sched_tile,wire_length_um,290245
sched_top,bench_matched_pct,100
sched_top,bench_slot_cycles,10
sched_top,cell_area_um2,4916.8
sched_top,core_area_um2,121800
sched_top,die_area_um2,125019
sched_top,excepted_endpoints,28
sched_top,exceptions,11
sched_top,hold_slack_ns,0.014385
sched_top,max_delays_ns,12.856
sched_top,period_ns,0.952
sched_top,power_mw,33.3604
sched_top,setup_slack_ns,0.019778
sched_top,synth_cells,19050
sched_top,timed_endpoints,32178
sched_top,wire_length_um,1.05397e+06
