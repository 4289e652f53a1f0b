# Detailed route
set corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage $build/5_1_grt.odb

# Route in detail only from a global route that is near timing
# Global routing stops on overflow by itself. Setup at SS must be better than
# -60 ps and no pin may be over its slew limit, unless ROUTE_ANYWAY is set for
# a run that is judged by its routing.
set gate [read [open $reports/5_1_grt_gate.txt]]
if {![regexp {ss_setup_wns_ps\s+(-?[0-9.]+)} $gate -> gate_wns] || ![regexp {ss_slew_pins\s+(\d+)} $gate -> gate_slew]} {
  error "route: $reports/5_1_grt_gate.txt is not understood"
}
puts "route: global route left SS setup WNS $gate_wns ps and $gate_slew slew pins"
if {($gate_wns < -60.0 || $gate_slew > 0) && ![info exists ::env(ROUTE_ANYWAY)]} {
  error "route: global route left SS setup WNS $gate_wns ps and $gate_slew pins over the slew limit"
}

# Route in detail on the layers that load_stage set, M2 to M7
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
write_db $build/5_route.odb
