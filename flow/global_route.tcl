# Global route
set corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage $build/5_cts.odb
set_wire_rc -clock -layer M5
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Route on M2 to M7
# Signals reach their M1 pins by vias from M2, and nothing routes above M7.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# Repair antennas
# The kit's technology LEF has no antenna rules, so this finds nothing to do.
repair_antennas
check_antennas

# Repair timing on the routed estimate at both corners
estimate_parasitics -global_routing
puts "global_route: before repair"
report_corners global_route_before_repair $reports/5_1_grt_before_repair_timing.txt
# The estimate puts every pin of a net at the centre of its routing cell, so
# on nets of many clustered loads it sees about a third less resistance to
# the far loads than extraction does. Slew is therefore repaired 30% and
# capacitance 20% below their limits, and setup with 20 ps of margin, the
# 1st percentile of the slack that run 9 lost after extraction.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 30 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repair.rpt

write_db $build/5_1_grt.odb

# Report timing at both corners
estimate_parasitics -global_routing
set timing $reports/5_1_grt_timing.txt
set results [report_corners global_route $timing]

# Count the pins over their slew limit at each corner
set slew_pins {}
foreach corner $corners {
  set text [sta::redirect_string_begin; report_check_types -scenes $corner -max_slew -violators \
    -max_count 1000000 -no_line_splits -digits 1; sta::redirect_string_end]
  dict set slew_pins $corner [regexp -all -line {\(VIOLATED\)} $text]
  puts "global_route: $corner slew [dict get $slew_pins $corner] pins over the limit"
}

# Record the slow-corner setup slack and slew that detailed routing is judged by
set handle [open $reports/5_1_grt_gate.txt w]
puts $handle "ss_setup_wns_ps [dict get $results {ss setup}]"
puts $handle "ss_slew_pins [dict get $slew_pins ss]"
close $handle
puts "global_route: [vt_share]"
sta::redirect_file_begin $reports/5_1_grt_area.txt
report_design_area
sta::redirect_file_end
puts "global_route: [string trim [read [open $reports/5_1_grt_area.txt]]]"
