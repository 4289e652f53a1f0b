# Detailed route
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
