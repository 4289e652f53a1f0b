# Detailed route and finishing
set corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage $build/5_1_grt.odb

# Route in detail only from a global route that is near timing
# Global routing stops on overflow by itself. Setup at SS must be better than
# -60 ps, unless ROUTE_ANYWAY is set for a run that is judged by its routing.
set gate [read [open $reports/5_1_grt_gate.txt]]
regexp {ss_setup_wns_ps\s+(-?[0-9.]+)} $gate -> gate_wns
puts "route: global route left SS setup WNS $gate_wns ps"
if {$gate_wns < -60.0 && ![info exists ::env(ROUTE_ANYWAY)]} {
  error "route: SS setup WNS $gate_wns ps at global route is worse than -60 ps"
}

# Route in detail on the layers that load_stage set, M2 to M7
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
write_db $build/5_route.odb

# Fill every row
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract parasitics for each corner
# ASAP7 has one set of extraction rules, so both files hold the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/6_final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/6_final_$corner.spef
}

# Report timing at both corners on the extracted parasitics
set timing $reports/6_final_timing.txt
report_corners route $timing
puts "route: [vt_share]"
sta::redirect_file_begin $reports/6_final_area.txt
report_design_area
sta::redirect_file_end
puts "route: [string trim [read [open $reports/6_final_area.txt]]]"
