# Floorplan and scan targets on the placed design

set odb build/prach_combiner/4_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set odb $::env(FLOORPLAN_ODB)
}
if {![file exists $odb]} {
  puts "check_floorplan: FAIL, $odb is missing"
  exit 1
}
puts "check_floorplan: reading $odb"
read_db $odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
  puts [format "check_floorplan: %-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# Pin centre, edge and layer of a port
proc pin_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set die [$::block getDieArea]
  set distances [list \
    west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
    south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  return [list $x $y $edge [[$box getTechLayer] getName]]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Core geometry and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set used 0.0
set macros {}
set vt_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr vt_counts $vt
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    result placed 0 "[$inst getName] is not placed"
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]

# Hold a placement to the utilization that the sizing predicts
# The floorplan sizes the core for 52% of the routed design from the
# synthesized cell area, which it keeps in the database, and a growth factor
# for each stage, which are read from its script. A routed layout is held to
# the specification's 52%, and its prediction is printed as a note.
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "placed"}]
if {$stage ni {global placed routed}} {
  puts "check_floorplan: FAIL, FLOORPLAN_STAGE '$stage' is not global, placed or routed"
  exit 1
}
set floorplan_script [read [open flow/floorplan.tcl]]
foreach factor {global_growth placed_growth routed_growth utilization} {
  if {![regexp -line "^set $factor (\\S+)" $floorplan_script -> sizing($factor)]} {
    puts "check_floorplan: FAIL, $factor not found in flow/floorplan.tcl"
    exit 1
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
  puts "check_floorplan: FAIL, the database has no synthesized_cell_area from the floorplan"
  exit 1
}
set synthesized [$property getValue]
set target [expr {100.0 * ($sizing(${stage}_growth) * $synthesized + $macro_area) / $core_area}]
if {$stage eq "routed"} {
  puts [format "check_floorplan: note, the sizing predicts %.1f%% for the routed layout" $target]
  set target [expr {100.0 * $sizing(utilization)}]
}
result utilization [expr {abs($utilization - $target) <= 2.0}] \
  [format "%.1f%% of the core, %s (target %.1f +/- 2)" $utilization $stage $target]
set logic_cells [expr {[dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL]}]
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / max($logic_cells, 1)}]
result slvt_share [expr {$slvt_share <= 35.0}] [format "%.1f%% of %d cells are SLVT (at most 35)" $slvt_share $logic_cells]
set aspect [expr {$core_height / $core_width}]
result aspect [expr {abs($aspect - 1.3) <= 0.02}] [format "%.3f tall to 1 wide, core %.2f x %.2f um" $aspect $core_width $core_height]

# Macro orientation in facing pairs
result macro_count [expr {[llength $macros] == 8}] "[llength $macros] SRAM macros"
set rows {}
foreach inst $macros {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] $inst]
}
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -integer -index 0 [dict get $rows $y]]
  set orients {}
  foreach item $row {
    lappend orients [[lindex $item 1] getOrient]
  }
  result orientation [expr {$orients eq {MY R0 MY R0}}] [format "row at %.2f um: %s" [um $y] $orients]
  foreach {left right} $row {
    set channel [um [expr {[[[lindex $right 1] getBBox] xMin] - [[[lindex $left 1] getBBox] xMax]}]]
    result channel [expr {abs($channel - 16.0) <= 0.5}] [format "pair channel %.2f um" $channel]
  }
}

# Macro keep-outs
# No row and no standard cell may lie within 2 um of a macro.
set halo [expr {round(2.0 * $dbu)}]
set intruders 0
set row_intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x0 && [$area xMin] < $x1 && [$area yMax] > $y0 && [$area yMin] < $y1} {
      incr row_intruders
    }
  }
}
# Global placement is not legal yet, so only the rows are judged there.
if {$stage eq "global"} {
  result keep_out [expr {$row_intruders == 0}] \
    "$row_intruders rows inside the 2 um halos ($intruders cells there, not judged before legalization)"
} else {
  result keep_out [expr {$intruders == 0 && $row_intruders == 0}] "$intruders cells and $row_intruders rows inside the 2 um halos"
}

# Pass-through pins across the macro field
set field_bottom 1e9
set field_top -1e9
foreach inst $macros {
  set field_bottom [expr {min($field_bottom, [um [[$inst getBBox] yMin]])}]
  set field_top [expr {max($field_top, [um [[$inst getBBox] yMax]])}]
}
set bus [concat [bus data 512] [bus ctrl 16]]
set misplaced 0
set unordered 0
set previous -1e9
foreach bit $bus {
  set west [pin_of pt_in_$bit]
  set east [pin_of pt_out_$bit]
  if {$west eq {} || $east eq {}} {
    incr misplaced
    continue
  }
  lassign $west west_x west_y west_edge west_layer
  lassign $east east_x east_y east_edge east_layer
  if {$west_edge ne "west" || $east_edge ne "east" || abs($west_y - $east_y) > 0.001
      || $west_layer ne $east_layer || $west_layer ni {M4 M6}
      || $west_y < $field_bottom || $west_y > $field_top} {
    incr misplaced
  }
  if {$west_y <= $previous} {
    incr unordered
  }
  set previous $west_y
}
result passthrough_pins [expr {$misplaced == 0}] "$misplaced of 528 bits off the west/east M4/M6 pair at one height within the macro field"
result passthrough_order [expr {$unordered == 0}] "$unordered bits out of south-to-north order from bit 0"

# Edges of the other ports
proc on_edge {label ports edge} {
  set wrong {}
  foreach port $ports {
    set pin [pin_of $port]
    if {$pin eq {} || [lindex $pin 2] ne $edge} {
      lappend wrong $port
    }
  }
  result $label [expr {[llength $wrong] == 0}] "[llength $ports] ports on the $edge edge, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}
on_edge fabric_clock {fab_clk fab_rst_n} west
on_edge axi [concat [bus m_axis_tdata 64] [bus m_axis_tkeep 8] [bus m_axis_tuser 8] \
  m_axis_tlast m_axis_tvalid m_axis_tready core_clk core_rst_n] north
foreach lane {rxa rxb} {
  set ports [concat [bus ${lane}_data 18] ${lane}_frame ${lane}_clk ${lane}_rst_n ${lane}_credit ${lane}_ready]
  on_edge lane_$lane $ports south
  set xs {}
  foreach port [concat [bus ${lane}_data 18] ${lane}_frame ${lane}_clk] {
    lappend xs [lindex [pin_of $port] 0]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  result lane_${lane}_span [expr {$span <= 10.0}] [format "data, frame and clock pins within %.2f um" $span]
  set lane_x($lane) [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}
set die [$block getDieArea]
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
result lane_sides [expr {$lane_x(rxa) < $middle && $lane_x(rxb) > $middle}] \
  [format "lane A at %.1f um, lane B at %.1f um, middle %.1f um" $lane_x(rxa) $lane_x(rxb) $middle]
set scan_ports [concat scan_en [bus scan_in 8] [bus scan_out 8]]
on_edge scan $scan_ports south
set xs {}
foreach port $scan_ports {
  lappend xs [lindex [pin_of $port] 0]
}
set scan_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
result scan_middle [expr {abs($scan_x - $middle) <= 0.1 * [um [$die dx]]}] [format "scan pins centred at %.1f um" $scan_x]

# Routing layers
# Signals and supplies stay on M1 to M7, as the flow sets them.
set flow_settings [read [open flow/flow.mk]]
set top_layer ""
regexp -line {^MAX_ROUTING_LAYER\s*:?=\s*(\S+)} $flow_settings -> top_layer
result flow_top_layer [expr {$top_layer eq "M7"}] "MAX_ROUTING_LAYER is '$top_layer'"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > 7} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        lappend high [$net getName]
      }
    }
  }
}
set high [lsort -unique $high]
result layers [expr {[llength $high] == 0}] "[llength $high] ports or supply nets above M7 [lrange $high 0 3]"

# Scan chains
set scan_embedded 1
set scan_script [file join [file dirname [info script]] check_scan.tcl]
source $scan_script
result scan_chains [expr {$scan_failures == 0}] "$scan_failures chain checks failed"

if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
