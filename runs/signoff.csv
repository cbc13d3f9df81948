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
