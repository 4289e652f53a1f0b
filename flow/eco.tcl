# ECO on the routed database
set corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage $build/5_route.odb
set block [ord::get_db_block]

# Extract parasitics and read them at each corner
# Extraction rewrites the wire of every routed net in its own order, and the
# detailed router breaks on such wires (checkConnectivity errors, then a crash).
# A copy of each wire is therefore kept and put back once the SPEF is written,
# without the extracted values, which finish extracts again.
# ASAP7 has one set of extraction rules, so one file serves both corners.
# The SPEF is read over an estimate from placement. Repair then estimates
# again only the nets that it changes. Without the estimate, a net that repair
# splits keeps the parasitics of its whole old wire, and hold repair misses
# the paths that the split made faster.
define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
  set block [ord::get_db_block]
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend wires $net $copy
    }
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach {net copy} $wires {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
extract_corners $build/5_2_eco_route.spef

# Count the pins over their slew limit at each corner
# repair_design reports nets, one for each driver, so the nets are counted too.
proc report_slew {stage} {
  set total 0
  foreach corner $::corners {
    set file $::reports/5_2_${stage}_slew_$corner.rpt
    sta::redirect_file_begin $file
    report_check_types -scenes $corner -max_slew -violators -max_count 1000000 -no_line_splits -digits 1
    sta::redirect_file_end
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set pins 0
    set nets {}
    foreach line $lines {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} continue
      set object [get_pins -quiet $pin]
      if {$object eq ""} {
        set object [get_ports $pin]
      }
      incr pins
      dict set nets [get_full_name [get_nets -of_objects $object]] 1
    }
    puts [format "%s: %s slew %d pins over the limit on %d nets" $stage $corner $pins [dict size $nets]]
    incr total $pins
  }
  return $total
}

# Report timing and slew before the repair
report_corners eco_before $reports/5_2_eco_before.txt
report_slew eco_before

# Location, master and nets of a cell
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list {*}[$inst getLocation] [[$inst getMaster] getName] $nets]
}
# Unroute nets by name
proc unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# Repair and reroute in rounds
# Each round repairs against the extraction of the layout before it. Its own
# reroute moves the neighbours' parasitics by a few picoseconds (run 15 left
# one FF hold endpoint at -2.0 ps after 42 hold buffers), so a round that does
# not meet timing is followed by another from its own extraction.
set max_rounds 3
for {set round 1} {$round <= $max_rounds} {incr round} {
  puts "eco: round $round"
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # Repair slew and capacitance, then setup at SS and hold at FF
  # repair_design aims 10% below the limits, because the nets that it changes
  # are timed from placement until they are routed and extracted. Pin swaps are
  # skipped, since they change a cell's nets without moving it.
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -skip_pin_swap
  repair_timing -hold -hold_margin 5 -max_utilization 70

  # Legalise only new and resized cells
  # Every other cell is locked, and new and resized cells keep one site free on
  # each side so that they take no access point from an untouched pin.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Collect the nets of every new, moved, resized or reconnected cell
  set touched {}
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[dict exists $before $name]} {
      set old [dict get $before $name]
      dict unset before $name
      if {$old eq $now} continue
      if {[lrange $old 0 2] ne [lrange $now 0 2]} {
        lappend moved $inst
      }
    } else {
      lappend moved $inst
    }
    foreach net [lindex $now 3] {
      dict set touched $net 1
    }
  }

  # Add the nets that a removed buffer leaves behind
  foreach {name old} $before {
    foreach net [lindex $old 3] {
      dict set touched $net 1
    }
  }

  # Add the nets of the cells beside each new, moved or resized cell
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
      dict lappend rows $row $inst
    }
  }
  set neighbours {}
  foreach inst $moved {
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $row_height}]
    set x_max [expr {[$box xMax] + $row_height}]
    set first [expr {[$box yMin] / $row_height - 1}]
    set last [expr {([$box yMax] - 1) / $row_height + 1}]
    for {set row $first} {$row <= $last} {incr row} {
      if {![dict exists $rows $row]} continue
      foreach other [dict get $rows $row] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max || $other in $moved} continue
        dict set neighbours [$other getName] $other
      }
    }
  }
  foreach other [dict values $neighbours] {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }

  # Add the kept nets that reach a pin on a router window edge
  # The router's first pass cuts kept wires at the edges of windows of 7 routing
  # cells. A cut that lies on a pin whose access points are all across the edge
  # stops the router with DRT-1231 (net388 at the SE pin of
  # u_ru_table.step[20][2] in run 9), so such nets are rerouted as well.
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set window_x [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
  set window_y [expr {7 * ([lindex $grid_y 1] - [lindex $grid_y 0])}]
  set decoder [odb::dbWireDecoder]
  set edge_nets {}
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set cuts {}
      set edge [expr {[lindex $grid_x 0] + ([$box xMax] - 1 - [lindex $grid_x 0]) / $window_x * $window_x}]
      if {$edge > [$box xMin]} {
        lappend cuts x $edge
      }
      set edge [expr {[lindex $grid_y 0] + ([$box yMax] - 1 - [lindex $grid_y 0]) / $window_y * $window_y}]
      if {$edge > [$box yMin]} {
        lappend cuts y $edge
      }
      if {[llength $cuts]} {
        lappend pins $iterm $box $cuts
      }
    }
    if {![llength $pins]} continue
    set points {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lappend points [$decoder getPoint]
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lappend points [lrange [$decoder getPoint_ext] 0 1]
      }
    }
    foreach {iterm box cuts} $pins {
      set location [[$iterm getInst] getLocation]
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        lappend access [expr {[lindex $location 0] + [lindex [$point getPoint] 0]}] \
          [expr {[lindex $location 1] + [lindex [$point getPoint] 1]}]
      }
      foreach point $points {
        lassign $point x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        foreach {axis edge} $cuts {
          set on_edge [expr {$axis eq "x" ? $x == $edge : $y == $edge}]
          set reached 0
          foreach {access_x access_y} $access {
            if {($axis eq "x" && $access_x == $edge) || ($axis eq "y" && $access_y == $edge)} {
              set reached 1
            }
          }
          if {$on_edge && !$reached} {
            dict set edge_nets [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $axis = $edge"
          }
        }
      }
    }
  }
  foreach {name pin} $edge_nets {
    puts "eco: $name reaches $pin on a router window edge"
    dict set touched $name 1
  }

  # Report the changes
  puts "eco: [llength $changed] new or resized cells, [llength $moved] placed anew, [dict size $neighbours] beside them"
  puts "eco: [dict size $edge_nets] kept nets reach a pin on a router window edge"

  set all_nets {}
  foreach net [$block getNets] {
    lappend all_nets [$net getName]
  }
  set full_reroute [expr {[info exists ::env(ECO_FULL_REROUTE)] && $::env(ECO_FULL_REROUTE) eq "1"}]
  if {$full_reroute} {
    puts "eco: ECO_FULL_REROUTE=1, rerouting the whole block"
    set rerouted [unroute $all_nets]
  } else {
    set rerouted [unroute [dict keys $touched]]
  }
  puts "eco: $rerouted nets to reroute"

  # Route the unrouted nets
  # Should the router still stop on DRT-1231, every signal wire is removed and
  # the whole block is routed again from the kept guides, as a full reroute
  # takes an access point for every pin afresh.
  global_route -end_incremental
  if {[catch {detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1} message]} {
    if {$full_reroute || ![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: detailed route stopped on $message, rerouting the whole block"
    set rerouted [unroute $all_nets]
    puts "eco: $rerouted nets to reroute"
    detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
  }
  set violations [detailed_route_num_drvs]
  puts "eco: detailed route left $violations violations"
  if {$violations > 0} {
    error "eco: detailed route left $violations violations, in $reports/5_2_eco_drc.rpt"
  }
  if {![design_is_routed -verbose]} {
    error "eco: the design has unrouted nets"
  }

  # Extract again and check the round
  extract_corners $build/5_2_eco.spef
  set results [report_corners eco_after $reports/5_2_eco_timing.txt]
  set slew_pins [report_slew eco_after]
  set worst [tcl::mathfunc::min {*}[dict values $results]]
  if {$worst >= 0.0 && $slew_pins == 0} {
    puts "eco: round $round met setup and hold at SS and FF with no slew pin"
    break
  }
  if {$round == $max_rounds} {
    puts "eco: round $round left a worst slack of $worst ps and $slew_pins slew pins, and no round is left"
    break
  }
  puts "eco: round $round left a worst slack of $worst ps and $slew_pins slew pins, repairing again"
}
write_db $build/5_2_eco.odb
puts "eco: [vt_share]"
