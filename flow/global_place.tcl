# Global placement
source [file join [file dirname [info script]] common.tcl]

load_stage $build/3_pdn.odb

# Place globally, driven by timing and routability
# Routability stops at a congestion estimate of 1.05. A first run held 1.02
# to 1.03 through 12 rounds of inflation that added under 0.1% of area, so
# the crowded tiles hold almost no movable cells and more rounds gain nothing.
global_placement -timing_driven -routability_driven -routability_target_rc_metric 1.05 \
  -density 0.60 -pad_left 1 -pad_right 1

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Stop on an unconstrained endpoint or a broken constraint
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
  puts $problems
  error "global_place: constraints are incomplete"
}

write_db $build/4_1_gpl.odb
sta::redirect_file_begin $reports/4_1_gpl_area.txt
report_design_area
sta::redirect_file_end
puts "global_place: [string trim [read [open $reports/4_1_gpl_area.txt]]]"
