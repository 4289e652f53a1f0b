# Scan chain check

# Read the database unless check_floorplan.tcl has read it already
if {![info exists ::scan_embedded]} {
  set odb build/prach_combiner/4_place.odb
  if {[info exists ::env(SCAN_ODB)]} {
    set odb $::env(SCAN_ODB)
  }
  if {![file exists $odb]} {
    puts "check_scan: FAIL, $odb is missing"
    exit 1
  }
  puts "check_scan: reading $odb"
  read_db $odb
}
set summary_file build/prach_combiner/reports/scan_chains.txt
if {[info exists ::env(SCAN_SUMMARY)]} {
  set summary_file $::env(SCAN_SUMMARY)
}

set scan_block [ord::get_db_block]
set scan_dbu [expr {double([$scan_block getDbUnitsPerMicron])}]
set scan_failures 0

proc scan_result {name ok detail} {
  puts [format "check_scan: %-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::scan_failures
  }
}

# Signal pins of an instance in one direction
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A buffer or inverter passes the scan data on
proc repeater {master} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [$master getName]]
}

# Trace a clock pin back to its port through repeaters and clock gates
proc scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[repeater $master]} {
      set net [[lindex [signal_pins $source INPUT] 0] getNet]
    } else {
      return "none"
    }
  }
  return "none"
}

# Scan inputs and scan outputs reached from a net through repeaters
# Each item is {SI iterm parity} or {PORT bterm parity}.
proc scan_targets {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list PORT $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list SI $iterm $parity]
      } elseif {[repeater $master] && [llength [signal_pins $inst INPUT]] == 1} {
        set inverts [string match *INV* [$master getName]]
        foreach output [signal_pins $inst OUTPUT] {
          if {[$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$parity ^ $inverts}]]
          }
        }
      }
    }
  }
  return $found
}

# Expected clock and strip of each chain
set plan {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 fab_clk 5 fab_clk 6 rxa_clk 7 rxb_clk}
set die [$scan_block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]

# Trace every chain from scan_in to scan_out
set on_chain {}
set summary {}
set flop_count 0
foreach inst [$scan_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
foreach {chain clock} $plan {
  set port [$scan_block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    scan_result chain_$chain 0 "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set flops {}
  set inversions 0
  set ending ""
  while {1} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      set ending "[llength $targets] scan inputs or ports after [llength $flops] flops"
      break
    }
    lassign [lindex $targets 0] kind target parity
    set inversions [expr {$inversions + $parity}]
    if {$kind eq "PORT"} {
      if {[$target getName] ne "scan_out\[$chain\]"} {
        set ending "ends on [$target getName]"
      }
      break
    }
    set inst [$target getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      set ending "[$inst getName] is reached twice"
      break
    }
    dict set on_chain [$inst getName] $chain
    lappend flops $inst
    incr inversions
    if {[llength $flops] > $flop_count} {
      set ending "runs past the flop count"
      break
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set ending "[$inst getName] drives nothing"
      break
    }
  }
  scan_result chain_$chain [expr {$ending eq ""}] \
    [expr {$ending eq "" ? "scan_in\[$chain\] to scan_out\[$chain\]" : $ending}]
  if {[llength $flops] == 0} continue

  # Clock, edges and strip along the chain
  set clocks {}
  set edges {}
  set falling 0
  set west 0
  foreach inst $flops {
    dict set clocks [scan_clock $inst] 1
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "falling" : "rising"}]
    if {$edge eq "falling"} {
      incr falling
    }
    if {[lindex $edges end] ne $edge} {
      lappend edges $edge
    }
    if {[[$inst getBBox] xMax] < $middle} {
      incr west
    }
  }
  set clocks [dict keys $clocks]
  scan_result chain_${chain}_clock [expr {$clocks eq [list $clock]}] "clock [join $clocks {, }], planned $clock"
  # A falling-edge segment may only lead, since the hop into the rising-edge
  # flops gets half a shift period. Any other change of edge needs a lockup.
  scan_result chain_${chain}_edge [expr {$edges in {rising falling {falling rising}}}] "edges in order: [join $edges {, }]"
  if {$chain == 4 || $chain == 5} {
    set strip [expr {$chain == 4 ? $west : [llength $flops] - $west}]
    scan_result chain_${chain}_strip [expr {$strip == [llength $flops]}] \
      "$strip of [llength $flops] flops in the [expr {$chain == 4 ? "west" : "east"}] half"
  }
  set last [[lindex $flops end] getName]
  scan_result chain_${chain}_end [expr {![string match {*_sync.first_stage*} $last]}] "last flop $last"
  set start [expr {[string match SDFL* [[[lindex $flops 0] getMaster] getName]] ? "falling" : "rising"}]
  puts [format "check_scan: chain %d: %d flops, clock %s, %d falling-edge, %d inversions" \
    $chain [llength $flops] [join $clocks ,] $falling $inversions]
  lappend summary [list $chain [llength $flops] [join $clocks ,] $start $falling $inversions]
}

# Every flop except the reset synchronizers is on a chain
set missing {}
set reset_synchronizers 0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match DFFASRHQN* [$master getName]]} {
    incr reset_synchronizers
    continue
  }
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
scan_result coverage [expr {[llength $missing] == 0}] \
  "[dict size $on_chain] flops on chains, [llength $missing] off them [lrange $missing 0 2]"
scan_result reset_synchronizers [expr {$reset_synchronizers == 8}] \
  "$reset_synchronizers reset synchronizer flops left out, two a domain planned"

# Write the chains for the shift simulation
set handle [open $summary_file w]
puts $handle "# chain length clock first_edge falling inversions"
foreach line $summary {
  puts $handle [join $line " "]
}
close $handle
puts "check_scan: wrote $summary_file"

if {![info exists ::scan_embedded]} {
  if {$scan_failures} {
    puts "check_scan: FAIL, $scan_failures checks failed"
    exit 1
  }
  puts "check_scan: PASS"
}
