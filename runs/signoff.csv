name,figure,value
prach_combiner,bench_cycles_per_repetition,477.3
prach_combiner,bench_cycles_per_repetition_single,847.8
prach_combiner,cell_area_um2,10978.3
prach_combiner,core_area_um2,30305.7
prach_combiner,die_area_um2,31068.9
prach_combiner,excepted_endpoints,920
prach_combiner,exceptions,34
prach_combiner,hold_slack_ns,0.004542
prach_combiner,max_delays_ns,13.9042
prach_combiner,period_ns,0.9042
prach_combiner,power_mw,96.435
prach_combiner,setup_slack_ns,0.006067
prach_combiner,synth_cells,77254
prach_combiner,timed_endpoints,43182
prach_combiner,wire_length_um,552898
