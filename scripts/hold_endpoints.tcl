# Hold slack of the start's endpoints
# One database and one corner a session. Every endpoint under the slack bound
# is written with its slack, and with the rerouted nets on its worst path
# where a list of them is given.
set corners [list $::env(HOLD_CORNER)]
set clock_tree_built 1
source flow/common.tcl

proc fail {message} {
  puts "hold_endpoints: FAIL, $message"
  exit 1
}

foreach name {HOLD_ODB HOLD_SPEF} {
  if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
    fail "$::env($name) is missing or empty"
  }
}
set rerouted {}
if {[info exists ::env(HOLD_REROUTED)] && $::env(HOLD_REROUTED) ne ""} {
  if {![file exists $::env(HOLD_REROUTED)]} {
    fail "$::env(HOLD_REROUTED) is missing"
  }
  set handle [open $::env(HOLD_REROUTED)]
  foreach line [split [read $handle] \n] {
    if {$line ne ""} {
      dict set rerouted $line 1
    }
  }
  close $handle
  if {![dict size $rerouted]} {
    fail "$::env(HOLD_REROUTED) lists no net"
  }
}

# Load the database with its parasitics
puts "hold_endpoints: reading $::env(HOLD_ODB) at [lindex $corners 0]"
load_stage $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)

# Write each endpoint under the bound
set bound $::env(HOLD_BOUND)
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
if {![llength $ends]} {
  fail "no endpoint has less than $bound ps of hold slack"
}
set handle [open $::env(HOLD_OUT).tmp w]
puts $handle "# [file tail $::env(HOLD_ODB)] [lindex $corners 0] hold slack under $bound ps"
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  set nets {}
  if {[dict size $rerouted]} {
    foreach point [get_property $end points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne "" && [dict exists $rerouted [get_full_name $net]]} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  puts $handle [format "%s %.2f %d" [string map {" " _} $pin] [get_property $end slack] [dict size $nets]]
}
close $handle
file rename -force $::env(HOLD_OUT).tmp $::env(HOLD_OUT)
puts "hold_endpoints: wrote [llength $ends] endpoints to $::env(HOLD_OUT)"
