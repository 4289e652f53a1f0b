# Lane report
# One corner a session, so that each corner's clock and data delays stay its own.
set corners [list $::env(LANE_CORNER)]
set clock_tree_built 1
source flow/common.tcl
source scripts/lane_figures.tcl

set odb $::env(LANE_ODB)
if {![file exists $odb]} {
  puts "lane_report: FAIL, $odb is missing"
  exit 1
}
puts "lane_report: reading $odb at [lindex $corners 0]"
load_stage $odb
set_propagated_clock [all_clocks]

# Read extracted parasitics where they exist, else estimate from the placement
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
  set source "extracted parasitics"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# Apply a deliberate fault for a bad-input run
if {[info exists ::env(LANE_HOOK)]} {
  puts "lane_report: sourcing $::env(LANE_HOOK)"
  source $::env(LANE_HOOK)
}

set corner [lindex $corners 0]
set report $reports/lane_report_$corner.txt
if {[info exists ::env(LANE_REPORT)]} {
  set report $::env(LANE_REPORT)
}
set handle [open $report w]
puts $handle "Lane report, [file tail $odb], $corner, $source"
puts $handle "Slack in ps against the 300 ps window (input delay 150 ps min, 850 ps max at the lane clock pin)"
puts $handle [format "%-14s %-8s %-22s %8s %8s" port edge "capture flop" setup hold]

# Worst slack of one check from a lane pin to one capture flop
proc pin_slack {port pin delay} {
  set paths [find_timing_paths -from [get_ports $port] -to [get_pins $pin] -path_delay $delay]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set failures 0
set misses {}
set rows 0
foreach lane {rxa rxb} {
  set flops [capture_flops $lane]
  if {[llength $flops] != 38} {
    puts "lane_report: $lane has [llength $flops] capture flops, expected 38"
    incr failures
  }
  set worst_setup 1e9
  set worst_hold 1e9
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set name [$flop getName]
    set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? "falling" : "rising"}]
    set port [source_port $flop]
    set setup [pin_slack $port $name/D max]
    set hold [pin_slack $port $name/D min]
    if {$port eq "" || $setup eq "" || $hold eq ""} {
      puts "lane_report: no timed path to $name"
      incr failures
      continue
    }
    puts $handle [format "%-14s %-8s %-22s %8.1f %8.1f" $port $edge $name $setup $hold]
    incr rows
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  set line [format "%s %s: worst setup %.1f ps, worst hold %.1f ps over %d bits" $lane $corner $worst_setup $worst_hold [llength $flops]]
  puts "lane_report: $line"
  puts $handle $line
  if {$worst_setup < 0 || $worst_hold < 0} {
    lappend misses [format "%s slack %.1f ps setup and %.1f ps hold at %s" $lane $worst_setup $worst_hold $corner]
  }
  if {[catch {lane_figures $lane $corner} figures]} {
    puts "lane_report: $figures"
    incr failures
    continue
  }
  set line [lane_line $lane $corner $figures]
  puts "lane_report: $line"
  puts $handle $line
  lappend misses {*}[lane_misses $lane $corner $figures]
}
close $handle
if {$rows == 0 || $failures} {
  puts "lane_report: FAIL, $failures lanes or bits could not be timed or measured; see $report"
  exit 1
}
if {[llength $misses]} {
  puts "lane_report: FAIL, over target: [join $misses {, }]; see $report"
  exit 1
}
puts "lane_report: PASS, slack, insertion and spreads of both lanes within their targets, wrote $report"
