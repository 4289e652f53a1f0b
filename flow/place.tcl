# Placement
source [file join [file dirname [info script]] common.tcl]

load_stage $build/4_1_gpl.odb

# Split the tie nets
# Synthesis maps each constant to one tie cell for the whole block. Run 13's
# TIEHI net reached the twelve reset synchronizers across the die and broke
# the slew limit at SS and FF. Each load gets a tie cell of its own beside it,
# which the detailed placement below legalizes. This runs after global
# placement, since the loads must have places first.
foreach tie_port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 $tie_port
}
foreach master {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L} {
  set fanouts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend fanouts [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
  puts "place: $master [llength $fanouts] cells, largest fanout [tcl::mathfunc::max 0 {*}$fanouts]"
}

# Buffer the ports
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
report_worst_slack -max -digits 1

# Repair setup at the slow corner
# Drivers are upsized first, flops included, then paths are rebuffered and
# swapped to SLVT where sizing is not enough.
repair_timing -setup -repair_tns 30 -max_utilization 70
report_worst_slack -max -digits 1

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/4_place.odb

# Report timing at the slow corner
estimate_parasitics -placement
set timing $reports/4_place_timing.txt
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay max -path_group core_clk -group_path_count 100000 -endpoint_path_count 1 \
  -format end > $reports/4_place_core_endpoints.txt
close [open $reports/4_place_other_clocks.txt w]
foreach clock {rxa_clk rxb_clk fab_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 3 -endpoint_path_count 1 \
    -digits 1 >> $reports/4_place_other_clocks.txt
}

# Sum the negative slack of core_clk endpoints
set core_tns 0.0
set core_wns ""
set handle [open $reports/4_place_core_endpoints.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> slack]} {
    if {$core_wns eq "" || $slack < $core_wns} {
      set core_wns $slack
    }
    if {$slack < 0} {
      set core_tns [expr {$core_tns + $slack}]
    }
  }
}
close $handle
puts [format "place: core_clk setup WNS %s ps, TNS %.1f ps" $core_wns $core_tns]
puts "place: [vt_share]"

# Report area and utilization
sta::redirect_file_begin $reports/4_place_area.txt
report_design_area
sta::redirect_file_end
puts "place: [string trim [read [open $reports/4_place_area.txt]]]"
