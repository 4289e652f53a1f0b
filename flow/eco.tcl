# ECO on the routed database
set corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage $build/6_final.odb
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/6_final_$corner.spef
}
set block [ord::get_db_block]

# Take the fill out and remember where every cell stood
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
report_corners eco_before $reports/6_1_eco_before.txt

# Repair slew, then setup and hold, at both corners
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap
repair_timing -hold -hold_margin 5 -max_utilization 70
detailed_placement
check_placement -verbose

# Unroute every net of a new, moved or resized cell
# The router then reconnects those nets alone.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: [dict size $touched] nets to reroute"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_1_eco_drc.rpt -verbose 1

# Fill again and save the ECO database
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $build/6_1_eco.odb
write_def $build/6_1_eco.def
write_verilog $build/6_1_eco.v

# Extract and report timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/6_1_eco_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/6_1_eco_$corner.spef
}
report_corners eco $reports/6_1_eco_timing.txt
puts "eco: [vt_share]"
