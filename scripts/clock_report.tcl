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
if {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner $corners {
    set spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
    if {![file exists $spef]} {
      puts "clock_report: FAIL, $spef is missing"
      exit 1
    }
  }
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

# Lane figures and their targets: clock_latency, data_delay, spread, lane_figures
source scripts/lane_figures.tcl

# Apply a deliberate fault for the bad-input run
if {[info exists ::env(CLOCK_HOOK)]} {
  note "sourcing $::env(CLOCK_HOOK)"
  source $::env(CLOCK_HOOK)
}

# Measure core_clk insertion at every register and SRAM
# The timer's own latency report covers every sink of the tree, with clock
# gates counted as part of the tree.
set failures 0
set verdicts {}
set insertion_target 350.0
foreach corner $corners {
  set text [sta::redirect_string_begin; report_clock_latency -clocks core_clk -scenes $corner -digits 1; sta::redirect_string_end]
  puts $handle $text
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n\s+(-?[0-9.]+)\s+skew} $text -> low high skew]} {
    note "core_clk $corner: latency report not understood"
    incr failures
    continue
  }
  note [format "core_clk %s: insertion %.1f ps (target %.0f), earliest sink %.1f ps" $corner $high $insertion_target $low]
  if {$high > $insertion_target} {
    lappend verdicts [format "core_clk insertion %.1f ps at %s" $high $corner]
  }
}

# Rising-edge clock arrivals of a pin, in ps, with the pins of its clock path
# The timer keeps one path per corner, delay kind and clock at a clock pin,
# and its tag names the corner. Every path must run through the same pins,
# or the common-path credit below would be wrong.
proc clock_path {pin} {
  set arrivals {}
  set chain {}
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  foreach kind {max min} {
    set iterator [$vertex path_iterator rise $kind]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\d+ (\S+) \^(max|min) core_clk \^ \(clock prop\)} [$path tag] -> corner]} continue
      dict lappend arrivals "$corner $kind" [expr {[$path arrival] * 1e12}]
      set pins {}
      foreach point [lreverse [$path pins]] {
        set point_name [get_full_name $point]
        if {[$point is_driver] || $point_name eq $name} {
          lappend pins $point_name
          set ::tree_pins($point_name) $point
        }
      }
      if {$chain eq {}} {
        set chain $pins
      } elseif {$pins ne $chain} {
        error "$name is reached by more than one clock path"
      }
    }
    $iterator finish
  }
  return [list $arrivals $chain]
}

# Store the late and early arrival of a clock pin at each corner
proc store_arrivals {name arrivals} {
  foreach corner $::corners {
    if {![dict exists $arrivals "$corner max"] || ![dict exists $arrivals "$corner min"]} {
      error "no core_clk arrival at $name at $corner"
    }
    set ::late($corner,$name) [tcl::mathfunc::max {*}[dict get $arrivals "$corner max"]]
    set ::early($corner,$name) [tcl::mathfunc::min {*}[dict get $arrivals "$corner min"]]
  }
}

# Collect every register and SRAM clock pin of core_clk
sta::find_timing
set sinks {}
set sram_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  dict set sinks $name $pin
  set owner([get_full_name [get_cells -of_objects $pin]]) $name
  if {[regexp {^(SDFL|DFFL|DHL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    note "core_clk: $name is a falling-edge or latch sink, which this report does not measure"
    incr failures
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [get_full_name [get_cells [$inst getName]]]/clk
  if {![dict exists $sinks $name]} {
    note "core_clk: SRAM clock pin $name is not a core_clk sink"
    incr failures
  }
  lappend sram_pins $name
}
if {[dict size $sinks] == 0 || [llength $sram_pins] == 0} {
  note "core_clk: found [dict size $sinks] sinks and [llength $sram_pins] SRAM clock pins"
  close $handle
  puts "clock_report: FAIL, no core_clk sinks to measure"
  exit 1
}

# Trace the clock path of every sink and read the arrivals along it
set chains {}
set nodes {}
dict for {name pin} $sinks {
  if {[catch {clock_path $pin} result]} {
    note $result
    incr failures
    continue
  }
  lassign $result arrivals chain
  if {[catch {store_arrivals $name $arrivals} message]} {
    note $message
    incr failures
    continue
  }
  dict set chains $name $chain
  foreach node [lrange $chain 0 end-1] {
    dict set nodes $node 1
  }
}
foreach node [dict keys $nodes] {
  if {[catch {store_arrivals $node [lindex [clock_path $tree_pins($node)] 0]} message]} {
    note $message
    incr failures
  }
}
note "core_clk: [dict size $chains] of [dict size $sinks] sinks traced, [llength $sram_pins] of them SRAM clock pins, [dict size $nodes] tree pins"

# Last pin that the clock paths of two sinks share
# Sinks on one leaf net share everything up to the leaf driver, so the
# search runs once for each pair of leaves.
proc common_pin {first second} {
  set first_chain [dict get $::chains $first]
  set second_chain [dict get $::chains $second]
  if {$first eq $second} {
    return $first
  }
  set first_leaf [lindex $first_chain end-1]
  set second_leaf [lindex $second_chain end-1]
  if {$first_leaf eq $second_leaf} {
    return $first_leaf
  }
  if {[info exists ::common($first_leaf,$second_leaf)]} {
    return $::common($first_leaf,$second_leaf)
  }
  set common [lindex $first_chain 0]
  foreach a $first_chain b $second_chain {
    if {$a ne $b} break
    set common $a
  }
  set ::common($first_leaf,$second_leaf) $common
  set ::common($second_leaf,$first_leaf) $common
  return $common
}

# Find the launch sinks of every capture sink
# The timer's fan-in trace from each data, scan and macro input stops at the
# first clock pins, through enabled arcs only. Inputs driven from ports are
# not pairs. Path exceptions are not applied to the trace, which is right
# only while the functional constraints hold none between two core_clk
# registers.
set launches {}
set pair_count 0
dict for {capture pin} $chains {
  set inputs {}
  foreach input [get_pins -of_objects [get_cells -of_objects [dict get $sinks $capture]] -filter "direction == input"] {
    if {[get_full_name $input] ne $capture} {
      lappend inputs $input
    }
  }
  foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
    set launch [get_full_name $start]
    if {[dict exists $chains $launch]} {
      dict set launches $capture $launch 1
      incr pair_count
    }
  }
}
if {$pair_count == 0} {
  close $handle
  puts "clock_report: FAIL, no timing path joins two core_clk sinks"
  exit 1
}

# Skew of every joined pair with common path pessimism removed
# The late arrival at one sink less the early arrival at the other, taken
# both ways, less the late minus early arrival at their last common pin.
# This is the timer's own CRPR in same_pin mode.
set skew_target 80.0
set sram_set {}
foreach name $sram_pins {
  dict set sram_set $name 1
}
foreach corner $corners {
  set worst($corner) {-1e9}
  set worst_sram($corner) {-1e9}
}
set sram_pairs {}
set sram_pair_count 0
dict for {capture starts} $launches {
  foreach launch [dict keys $starts] {
    set node [common_pin $launch $capture]
    set sram 0
    foreach name [list $launch $capture] {
      if {[dict exists $sram_set $name]} {
        dict incr sram_pairs $name
        set sram 1
      }
    }
    incr sram_pair_count $sram
    foreach corner $corners {
      set crpr [expr {$late($corner,$node) - $early($corner,$node)}]
      foreach {later earlier} [list $launch $capture $capture $launch] {
        set skew [expr {$late($corner,$later) - $early($corner,$earlier) - $crpr}]
        set entry [list $skew $later $earlier $node $crpr]
        if {$skew > [lindex $worst($corner) 0]} {
          set worst($corner) $entry
        }
        if {$sram && $skew > [lindex $worst_sram($corner) 0]} {
          set worst_sram($corner) $entry
        }
      }
    }
  }
}
note "core_clk: $pair_count launch and capture pairs over [dict size $launches] capture sinks"
foreach name $sram_pins {
  if {![dict exists $sram_pairs $name]} {
    note "core_clk: no timing path joins SRAM clock pin $name to a register"
    incr failures
  }
}
note "core_clk: $sram_pair_count of the pairs hold an SRAM clock pin"
foreach corner $corners {
  lassign $worst($corner) skew later earlier node crpr
  note [format "core_clk %s: skew %.1f ps with CRPR (target %.0f), %s late at %.1f ps against %s early at %.1f ps, common pin %s, CRPR %.1f ps" \
    $corner $skew $skew_target $later $late($corner,$later) $earlier $early($corner,$earlier) $node $crpr]
  lassign $worst_sram($corner) skew later earlier node crpr
  note [format "core_clk %s: worst pair with an SRAM clock pin %.1f ps, %s late against %s early, CRPR %.1f ps" \
    $corner $skew $later $earlier $crpr]
  if {[lindex $worst($corner) 0] > $skew_target} {
    lappend verdicts [format "core_clk skew %.1f ps at %s" [lindex $worst($corner) 0] $corner]
  }
}

# Check the pair model against the timer's own paths
# The worst setup and hold path of every core_clk endpoint is read from the
# timer's report. Its launch and capture clock delays and its CRPR must match
# the figures above, and its two sinks must be a traced pair. A hold path
# shows its CRPR as a negative delay.
proc read_checks {corner delay} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -path_group core_clk]
  sta::set_report_path_format full
  sta::set_report_path_digits 3
  set text [sta::redirect_string_begin; sta::report_path_ends $ends; sta::redirect_string_end]
  set blocks {}
  set block {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      if {$block ne {}} {
        lappend blocks $block
      }
      set block [dict create start $name delays {} kinds {}]
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set block end $name
    } elseif {[regexp {^Corner: (\S+)} $line -> name]} {
      dict set block corner $name
    } elseif {[string match "*clock network delay*" $line]} {
      if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay \((\w+)\)$} $line -> value kind]} {
        error "report line not understood: $line"
      }
      dict lappend block delays $value
      dict lappend block kinds $kind
    } elseif {[string match "*reconvergence*" $line]} {
      if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $line -> value]} {
        error "report line not understood: $line"
      }
      dict set block crpr $value
    }
  }
  if {$block ne {}} {
    lappend blocks $block
  }
  if {[llength $blocks] != [llength $ends] || [llength $ends] == 0} {
    error "[llength $blocks] of [llength $ends] $delay paths at $corner read"
  }
  return $blocks
}

foreach corner $corners {
  foreach delay {max min} {
    if {[catch {read_checks $corner $delay} blocks]} {
      note $blocks
      incr failures
      continue
    }
    set checked 0
    set mismatches 0
    foreach block $blocks {
      set start [dict get $block start]
      if {![dict exists $block end] || ![info exists owner($start)]} continue
      set end [dict get $block end]
      if {![info exists owner($end)]} continue
      set launch $owner($start)
      set capture $owner($end)
      incr checked
      if {![dict exists $block corner] || [dict get $block corner] ne $corner || [llength [dict get $block delays]] != 2 \
          || [dict get $block kinds] ne {propagated propagated} || ![dict exists $block crpr]} {
        note "core_clk $corner: $delay path from $start to $end not understood"
        incr mismatches
        continue
      }
      lassign [dict get $block delays] launch_delay capture_delay
      set node [common_pin $launch $capture]
      if {$delay eq "max"} {
        set expected [list $late($corner,$launch) $early($corner,$capture)]
      } else {
        set expected [list $early($corner,$launch) $late($corner,$capture)]
      }
      set crpr [expr {$late($corner,$node) - $early($corner,$node)}]
      lappend expected [expr {$delay eq "max" ? $crpr : -$crpr}]
      set found [list $launch_delay $capture_delay [dict get $block crpr]]
      set agree [dict exists $launches $capture $launch]
      foreach a $expected b $found {
        if {abs($a - $b) > 0.01} {
          set agree 0
        }
      }
      if {!$agree} {
        if {$mismatches < 5} {
          note [format "core_clk %s: %s path %s to %s reads launch, capture and CRPR %s, model %s" $corner $delay \
            $start $end $found [lmap value $expected {format %.3f $value}]]
        }
        incr mismatches
      }
    }
    if {$checked == 0 || $mismatches} {
      note "core_clk $corner: $mismatches of $checked worst $delay paths between sinks disagree with the pair model"
      incr failures
    } else {
      note "core_clk $corner: $checked worst $delay paths between sinks agree with the pair model"
    }
  }
}

# Measure each lane at its capture flops
foreach lane {rxa rxb} {
  foreach corner $corners {
    if {[catch {lane_figures $lane $corner} figures]} {
      note $figures
      incr failures
      continue
    }
    note [lane_line $lane $corner $figures]
    lappend verdicts {*}[lane_misses $lane $corner $figures]
  }
}

# Measure the global spread of core_clk sink arrivals without derates
# The derates are removed last, because every figure above is derated. The
# late and early arrivals still differ by a few percent without derates,
# because the kit's Liberty gives each input pin a range of capacitance, so
# the late arrival stands for each sink at both ends of the spread.
unset_timing_derate
sta::find_timing
foreach name [dict keys $chains] {
  if {[catch {store_arrivals $name [lindex [clock_path [dict get $sinks $name]] 0]} message]} {
    note $message
    incr failures
  }
}
foreach corner $corners {
  set latest {}
  set earliest {}
  foreach name [dict keys $chains] {
    if {$latest eq {} || $late($corner,$name) > $late($corner,$latest)} {
      set latest $name
    }
    if {$earliest eq {} || $late($corner,$name) < $late($corner,$earliest)} {
      set earliest $name
    }
  }
  set global [expr {$late($corner,$latest) - $late($corner,$earliest)}]
  note [format "core_clk %s: global spread %.1f ps of late arrivals without derates (target %.0f), latest %s at %.1f ps, earliest %s at %.1f ps" \
    $corner $global $skew_target $latest $late($corner,$latest) $earliest $late($corner,$earliest)]
  if {$global > $skew_target} {
    lappend verdicts [format "core_clk global spread %.1f ps at %s" $global $corner]
  }
}
close $handle

# Rename a failed report so that make never takes it as current
if {$failures || [llength $verdicts]} {
  file rename -force $report $reports/clock_report_failed.txt
}
if {$failures} {
  puts "clock_report: FAIL, $failures measurements could not be made, see $reports/clock_report_failed.txt"
  exit 1
}
if {[llength $verdicts]} {
  puts "clock_report: FAIL, over target: [join $verdicts {, }]"
  exit 1
}
puts [format "clock_report: PASS, core_clk skew and global spread within %.0f ps and insertion within %.0f ps, each lane's insertion, arrival spread and data delay spread within %.0f, %.0f and %.0f ps" \
  $skew_target $insertion_target [dict get $lane_targets insertion] [dict get $lane_targets "arrival spread"] \
  [dict get $lane_targets "data delay spread"]]
puts "clock_report: wrote $report"
