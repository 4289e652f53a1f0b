# Fill, netlist and parasitics
set corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage $build/5_2_eco.odb

# Fill every row
# Each threshold voltage's implant needs fill of its own (DPL-0050 otherwise)
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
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
report_corners finish $timing
puts "finish: [vt_share]"
sta::redirect_file_begin $reports/6_final_area.txt
report_design_area
sta::redirect_file_end
puts "finish: [string trim [read [open $reports/6_final_area.txt]]]"
