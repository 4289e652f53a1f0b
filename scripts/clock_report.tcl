# Clock tree report
set corners {ss ff}
set clock_tree_built 1
source flow/common.tcl

set odb $build/5_cts.odb
if {[info exists ::env(CLOCK_ODB)]} {
  set odb $::env(CLOCK_ODB)
}
if {![file exists $odb]} {
  puts "clock_report: FAIL, $odb is missing"
  exit 1
}
puts "clock_report: reading $odb"
load_stage $odb

# Read extracted parasitics where they exist, else estimate from placement
if {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
  }
  set source "extracted parasitics"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate"
}
set report $reports/clock_report.txt
set handle [open $report w]
proc note {line} {
  puts "clock_report: $line"
  puts $::handle $line
}
note "[file tail $odb], $source"

# Latency of a register clock pin at its active edge
# With both corners loaded the timer keeps the latest arrival (SS, late
# derate) and the earliest (FF, early derate), so SS reads the late and FF
# the early latency.
proc clock_latency {pin corner edge_time} {
  set edge [expr {$edge_time > 0 ? "fall" : "rise"}]
  set kind [expr {$corner eq "ss" ? "max" : "min"}]
  set arrival [get_property $pin arrival_${kind}_$edge]
  if {$arrival eq ""} {
    return ""
  }
  return [expr {$arrival - $edge_time}]
}

# Delay from a lane pin to the D pin of its capture flop
proc data_delay {port pin corner} {
  set paths [find_timing_paths -from $port -to $pin -path_delay max -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  set points [get_property [lindex $paths 0] points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# Spread of a list of values
proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Measure core_clk skew and insertion at every register and SRAM
# The timer's own latency report covers every sink of the tree, with clock
# gates counted as part of the tree.
set failures 0
foreach corner $corners {
  set text [sta::redirect_string_begin; report_clock_latency -clocks core_clk -scenes $corner -digits 1; sta::redirect_string_end]
  puts $handle $text
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n\s+(-?[0-9.]+)\s+skew} $text -> low high skew]} {
    note "core_clk $corner: latency report not understood"
    incr failures
    continue
  }
  note [format "core_clk %s: skew %.1f ps (target 80), insertion %.1f ps (target 350), earliest sink %.1f ps" \
    $corner $skew $high $low]
}

# Measure each lane at its capture flops
foreach lane {rxa rxb} {
  set flops [capture_flops $lane]
  foreach corner $corners {
    set latencies {}
    set delays {}
    foreach flop $flops {
      set name [$flop getName]
      set edge_time [expr {[string match SDFL* [[$flop getMaster] getName]] ? 1000.0 : 0.0}]
      lappend latencies [clock_latency [get_pins $name/CLK] $corner $edge_time]
      set port [source_port $flop]
      if {$port eq ""} {
        note "$lane $corner: no lane pin found for $name"
        incr failures
        continue
      }
      set delay [data_delay [get_ports $port] [get_pins $name/D] $corner]
      if {$delay ne ""} {
        lappend delays $delay
      }
    }
    if {[llength $delays] != [llength $flops]} {
      note "$lane $corner: [llength $delays] of [llength $flops] pin-to-flop paths found"
      incr failures
      continue
    }
    note [format "%s %s: %d capture flops, insertion %.1f ps (target 120), arrival spread %.1f ps (target 20), data delay spread %.1f ps (target 30), data delay %.1f to %.1f ps" \
      $lane $corner [llength $flops] [tcl::mathfunc::max {*}$latencies] [spread $latencies] [spread $delays] \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  }
}
close $handle
if {$failures} {
  puts "clock_report: FAIL, $failures measurements could not be made"
  exit 1
}
puts "clock_report: wrote $report"
