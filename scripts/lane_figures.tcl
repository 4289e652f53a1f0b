# Lane clock and data figures at the capture flops
#
# Sourced by scripts/clock_report.tcl and scripts/lane_report.tcl after the
# database, constraints and parasitics are loaded. The targets are the
# specification's, per lane: clock insertion from the lane clock pin 120 ps,
# arrival spread at the capture flops 20 ps, spread of pin-to-flop data
# delays 30 ps.
set lane_targets [dict create insertion 120.0 "arrival spread" 20.0 "data delay spread" 30.0]

# Latency of a register clock pin at its active edge, in ps
# SS reads the late arrival and FF the early one, so that one corner's
# figures all come from one delay kind.
proc clock_latency {pin corner edge_time} {
  set edge [expr {$edge_time > 0 ? "fall" : "rise"}]
  set kind [expr {$corner eq "ss" ? "max" : "min"}]
  set arrival [get_property $pin arrival_${kind}_$edge]
  if {$arrival eq ""} {
    return ""
  }
  return [expr {$arrival - $edge_time}]
}

# Corner arguments of a timing command: none when one corner is loaded
proc corner_args {option corner} {
  return [expr {[llength $::corners] > 1 ? [list $option $corner] : {}}]
}

# Give a wire from a driver pin to load pins a fixed delay in memory, at
# every corner loaded, for the bad-input faults in tests/clock
proc assign_net_delay {driver loads delay} {
  foreach corner $::corners {
    set_assigned_delay -net {*}[corner_args -scene $corner] -from $driver -to $loads $delay
  }
}

# Net of a top-level port, by the database's connection
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $name has no net"
  }
  return [get_nets [[$bterm getNet] getName]]
}

# Delay from a lane pin to the D pin of its capture flop, in ps
proc data_delay {port pin corner} {
  set paths [find_timing_paths -from $port -to $pin -path_delay max {*}[corner_args -corner $corner]]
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

# Figures of one lane at one corner
# Returns a dict with flops, insertion, arrival spread, data delay spread,
# data min and data max, or raises an error naming what could not be
# measured.
proc lane_figures {lane corner} {
  set flops [capture_flops $lane]
  if {[llength $flops] == 0} {
    error "$lane $corner: no capture flops found"
  }
  set latencies {}
  set delays {}
  set missing {}
  foreach flop $flops {
    set name [$flop getName]
    set edge_time [expr {[string match SDFL* [[$flop getMaster] getName]] ? 1000.0 : 0.0}]
    set latency [clock_latency [get_pins $name/CLK] $corner $edge_time]
    set port [source_port $flop]
    if {$latency eq "" || $port eq ""} {
      lappend missing $name
      continue
    }
    set delay [data_delay [get_ports $port] [get_pins $name/D] $corner]
    if {$delay eq ""} {
      lappend missing $name
      continue
    }
    lappend latencies $latency
    lappend delays $delay
  }
  if {[llength $missing]} {
    error "$lane $corner: no clock arrival, lane pin or pin-to-flop path at [llength $missing] of [llength $flops] capture flops ([lrange $missing 0 3])"
  }
  return [dict create flops [llength $flops] insertion [tcl::mathfunc::max {*}$latencies] \
    "arrival spread" [spread $latencies] "data delay spread" [spread $delays] \
    "data min" [tcl::mathfunc::min {*}$delays] "data max" [tcl::mathfunc::max {*}$delays]]
}

# One line of a lane's figures with their targets
proc lane_line {lane corner figures} {
  global lane_targets
  return [format "%s %s: %d capture flops, insertion %.1f ps (target %.0f), arrival spread %.1f ps (target %.0f), data delay spread %.1f ps (target %.0f), data delay %.1f to %.1f ps" \
    $lane $corner [dict get $figures flops] \
    [dict get $figures insertion] [dict get $lane_targets insertion] \
    [dict get $figures "arrival spread"] [dict get $lane_targets "arrival spread"] \
    [dict get $figures "data delay spread"] [dict get $lane_targets "data delay spread"] \
    [dict get $figures "data min"] [dict get $figures "data max"]]
}

# Figures of one lane over their targets, each as "rxa insertion 166.5 ps at ss"
proc lane_misses {lane corner figures} {
  global lane_targets
  set misses {}
  dict for {what target} $lane_targets {
    set value [dict get $figures $what]
    if {$value > $target} {
      lappend misses [format "%s %s %.1f ps at %s" $lane $what $value $corner]
    }
  }
  return $misses
}
