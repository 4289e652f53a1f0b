# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend inputs $pin
      }
    }
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops as a U from the south
# The west half runs north in serpentine rows and the east half comes back
# south, so both ends of a chain lie near the scan pins on the south edge.
proc serpentine {flops direction} {
  set band 5.0
  set keyed {}
  foreach item $flops {
    lassign $item inst x y
    set row [expr {int(floor($y / $band))}]
    if {$direction eq "south"} {
      set row [expr {-$row}]
    }
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc u_order {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] north] \
    [serpentine [lrange $by_x $half end] south]]
}

# Collect the scan flops by clock and edge
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  set edge [expr {[string match SDFL* $master] ? "falling" : "rising"}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend groups "$clock $edge" [list $inst $x $y]
}
foreach key [dict keys $groups] {
  if {[lindex $key 0] ni {core_clk fab_clk rxa_clk rxb_clk}} {
    error "scan_stitch: [llength [dict get $groups $key]] flops on unknown clock $key"
  }
  if {[lindex $key 1] eq "falling" && [lindex $key 0] ni {rxa_clk rxb_clk}} {
    error "scan_stitch: falling-edge flops on [lindex $key 0], which has no chain for them"
  }
}
proc group_of {key} {
  if {[dict exists $::groups $key]} {
    return [dict get $::groups $key]
  }
  return {}
}

# Deal the core flops into four chains by column
set chains {}
set core [lsort -real -index 1 [group_of "core_clk rising"]]
set count [llength $core]
for {set chain 0} {$chain < 4} {incr chain} {
  set first [expr {$chain * $count / 4}]
  set last [expr {($chain + 1) * $count / 4 - 1}]
  dict set chains $chain [u_order [lrange $core $first $last]]
}

# Split the fabric flops into the west and east strips
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set west {}
set east {}
foreach item [group_of "fab_clk rising"] {
  if {[lindex $item 1] < $middle} {
    lappend west $item
  } else {
    lappend east $item
  }
}
dict set chains 4 [u_order $west]
dict set chains 5 [u_order $east]

# Put each lane's falling-edge capture flops at the head of its chain
# A hop from a falling-edge flop into a rising-edge flop gets half a shift
# period, so no lockup latch is needed.
dict set chains 6 [concat [u_order [group_of "rxa_clk falling"]] [u_order [group_of "rxa_clk rising"]]]
dict set chains 7 [concat [u_order [group_of "rxb_clk falling"]] [u_order [group_of "rxb_clk rising"]]]

# Keep a synchronizer's first stage off the end of every chain
# Its output is metastable in function, so scan_out must not read it directly.
proc first_stage {item} {
  return [string match {*_sync.first_stage*} [[lindex $item 0] getName]]
}
foreach chain [dict keys $chains] {
  set flops [dict get $chains $chain]
  if {[llength $flops] == 0} {
    error "scan_stitch: chain $chain is empty"
  }
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0 && [first_stage [lindex $flops $index]]} {incr index -1} {}
  if {$index < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  if {$index != [llength $flops] - 1} {
    set item [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $item]]
    dict set chains $chain $flops
  }
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Connect scan_in, the SI pins in order and scan_out
# The scan_out ports were tied low through a buffer each. That buffer is
# moved from the tie net to the last flop of its chain.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set index 0
  foreach item $flops {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN "scan_chain_${chain}_$index"]
    incr index
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$output getNet]
  set driver [net_driver $port_net]
  set buffer NULL
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set driver [net_driver [[$buffer findITerm A] getNet]]
  }
  if {$buffer eq "NULL"} {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
  }
  set tie_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  set last [[lindex $flops end 0] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED

  # Remove the tie cell once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set falling 0
  foreach item $flops {
    if {[string match SDFL* [[[lindex $item 0] getMaster] getName]]} {
      incr falling
    }
  }
  puts [format "scan_stitch: chain %d, %d flops (%d falling-edge), last %s" \
    $chain [llength $flops] $falling [[lindex $flops end 0] getName]]
}
