name,figure,value
prach_combiner,bench_cycles_per_repetition,475.3
prach_combiner,bench_cycles_per_repetition_single,477.2
prach_combiner,cell_area_um2,11905.6
prach_combiner,core_area_um2,32989.4
prach_combiner,die_area_um2,33785.5
prach_combiner,excepted_endpoints,920
prach_combiner,exceptions,34
prach_combiner,hold_slack_ns,0.001918
prach_combiner,max_delays_ns,13.9042
prach_combiner,period_ns,0.9042
prach_combiner,power_mw,100.196
prach_combiner,setup_slack_ns,0.018596
prach_combiner,synth_cells,82877
prach_combiner,timed_endpoints,47770
prach_combiner,wire_length_um,590805
prach_combiner_rounding,bench_cycles_per_repetition,475.3
prach_combiner_rounding,bench_cycles_per_repetition_single,477.2
prach_combiner_rounding,cell_area_um2,12082.5
prach_combiner_rounding,core_area_um2,32989.4
prach_combiner_rounding,die_area_um2,33785.5
prach_combiner_rounding,excepted_endpoints,920
prach_combiner_rounding,exceptions,34
prach_combiner_rounding,hold_slack_ns,0.000374
prach_combiner_rounding,max_delays_ns,13.9042
prach_combiner_rounding,period_ns,0.9042
prach_combiner_rounding,power_mw,101.072
prach_combiner_rounding,setup_slack_ns,0.009549
prach_combiner_rounding,synth_cells,85846
prach_combiner_rounding,timed_endpoints,47770
prach_combiner_rounding,wire_length_um,628725
