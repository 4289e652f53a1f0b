# Functional ECO: the patched RTL's changed cones on release 1.1's routed layout
set corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

set start $::env(ECO_START)
set netlist $::env(ECO_NETLIST)
set registers $::env(ECO_REGISTERS)
set renamed $::env(ECO_RENAMED)
set prefix eco_

# Write the cones of the changed registers from the patched netlist
set cone_file $build/eco_cone.tcl
set renamed_args {}
foreach pair $renamed {
  lappend renamed_args --renamed $pair
}
if {[catch {exec python3 [file join [file dirname [info script]] eco_cone.py] --start [file rootname $start].v \
      {*}$renamed_args $netlist $lib_dir $cone_file {*}$registers} message]} {
  error "eco_rounding: eco_cone.py failed: $message"
}
puts $message
source $cone_file

load_stage $start
set block [ord::get_db_block]
remove_fillers

# Read release 1.1's extracted parasitics over a placement estimate
# New nets keep the estimate until the first extraction of this stage.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner [file rootname $start]_$corner.spef
}
report_corners eco_start $reports/eco_rounding_start.txt

# Route globally with the adjustment of release 1.1's global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Location, master and nets of a cell
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list {*}[$inst getLocation] [[$inst getMaster] getName] $nets]
}

# Note every cell of the start
set start_cells {}
set before {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  dict set before [$inst getName] [cell_state $inst]
}

# Note the cells whose outputs drive nothing before the edit
# The sweep below leaves them alone, so that it removes only what the edit
# made dead.
proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "OUTPUT"} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other getIoType] ne "OUTPUT"} {
          incr loads
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  return $dead
}
set dead_before {}
foreach inst [dead_cells] {
  dict set dead_before [$inst getName] 1
}
puts "eco_rounding: [dict size $dead_before] cells drive nothing before the edit"

# Find the start's register of each register name of the patched netlist
# Synthesis names a flop after its register and appends its cell type, which
# the patch can change (a saturation becomes a synchronous set), so registers
# are matched without that suffix. A register that synthesis named after a
# new port is matched through ECO_RENAMED, pairs of new=old name prefixes
# written without escapes.
proc base_name {name} {
  regsub {\$_[A-Za-z0-9_]+_$} $name {} base
  return $base
}
set start_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set start_registers [base_name [$inst getName]] $inst
  }
}
proc start_register {name} {
  global start_registers renamed start
  set base [string map {\\[ [ \\] ]} [base_name $name]]
  foreach pair $renamed {
    lassign [split $pair =] new old
    if {[string first $new $base] == 0} {
      set base $old[string range $base [string length $new] end]
      break
    }
  }
  set base [string map {[ \\[ ] \\]} $base]
  if {![dict exists $start_registers $base]} {
    error "eco_rounding: register $name of the patched netlist is not in $start"
  }
  return [dict get $start_registers $base]
}

# Find the net of each leaf in the start database
# A register's output is taken at its own pin. A port is taken behind its
# input buffer, so that the port keeps a single load.
set leaf_nets {}
foreach leaf $eco_leaves {
  lassign $leaf net kind name pin
  if {$kind eq "net"} {
    set start_net [$block findNet $name]
    if {$start_net eq "NULL"} {
      error "eco_rounding: net $name of the start's cones is not in $start"
    }
    dict set leaf_nets $net $start_net
  } elseif {$kind eq "register"} {
    set inst [start_register $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_rounding: $name/$pin has no net in $start"
    }
    dict set leaf_nets $net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco_rounding: port $name is not in $start"
    }
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL" \
        && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set port_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    dict set leaf_nets $net $port_net
  }
}

# Create the cone's cells and nets
# Each cell keeps its synthesised name behind the prefix.
set db [ord::get_db]
set new_cells {}
set new_nets {}
proc cone_net {name} {
  global block prefix leaf_nets new_nets
  if {[dict exists $leaf_nets $name]} {
    return [dict get $leaf_nets $name]
  }
  if {![dict exists $new_nets $name]} {
    set net_name $prefix[string trimleft $name _]
    if {[$block findNet $net_name] ne "NULL"} {
      error "eco_rounding: net $net_name is already in the database"
    }
    dict set new_nets $name [odb::dbNet_create $block $net_name]
  }
  return [dict get $new_nets $name]
}
foreach cell $eco_cells {
  lassign $cell name master_name connections outputs
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_rounding: no master $master_name for $name"
  }
  set inst_name $prefix[string trimleft $name _]
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco_rounding: cell $inst_name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_rounding: $master_name has no pin $pin"
    }
    $iterm connect [cone_net $net]
  }
  lappend new_cells $inst
}

# Drive the new cones from each start net through a buffer of their own
# A start net keeps its driver and wire, which repair may not touch, so the
# new loads hang on a buffer beside the driver. The start net then gains one
# short branch, and repair sizes and buffers the new part alone.
# The start nets are taken in the order of their names. A net's handle
# holds its address, so an order of handles changes from run to run, and
# with it the buffer that each net gets and the order of the later routes.
set isolation {}
set start_nets {}
foreach net [dict values $leaf_nets] {
  dict set start_nets [$net getName] $net
}
foreach net_name [lsort [dict keys $start_nets]] {
  set net [dict get $start_nets $net_name]
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      lappend loads $iterm
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {![llength $loads]} continue
  if {$driver eq "NULL"} {
    error "eco_rounding: start net [$net getName] has no driving cell"
  }
  set index [llength $isolation]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] ${prefix}isolation_$index]
  set output [odb::dbNet_create $block ${prefix}isolation_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  lappend isolation $buffer
  lappend new_cells $buffer
  dict set new_nets isolation_$index $output
}
puts "eco_rounding: [llength $isolation] start nets drive the new cones through a buffer"

# Move each register's D input to its new cone
set root_nets {}
foreach root $eco_roots {
  lassign $root name net
  set inst [start_register $name]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend root_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [cone_net $net]
}
puts "eco_rounding: added [llength $new_cells] cells and [dict size $new_nets] nets for [llength $eco_roots] registers"

# Sweep the cells that the old cones leave driving nothing
set removed {}
set swept_nets {}
while 1 {
  set dead {}
  foreach inst [dead_cells] {
    if {![dict exists $dead_before [$inst getName]]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    if {![dict exists $start_cells [$inst getName]]} {
      error "eco_rounding: new cell [$inst getName] drives nothing"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set swept_nets [$net getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
set empty_nets 0
foreach name [dict keys $swept_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset swept_nets $name
    odb::dbNet_destroy $net
    incr empty_nets
  }
}
puts "eco_rounding: swept [llength $removed] dead cells and $empty_nets empty nets"

# Place each new cell at the mean of the cells that it connects
# Cone cells start at the mean of their placed neighbours and move in a few
# sweeps, so that a chain of new cells spreads between its leaves and its register.
proc neighbours_mean {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
      lassign [dict get $placed [$other_inst getName]] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set pending {}
foreach inst $new_cells {
  if {$inst in $isolation} {
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    set point [neighbours_mean $inst $placed]
    if {$point eq ""} {
      lappend next $inst
    } else {
      dict set placed [$inst getName] $point
    }
  }
  if {[llength $next] == [llength $pending]} {
    error "eco_rounding: [llength $next] new cells connect to no placed cell"
  }
  set pending $next
}
for {set sweep 0} {$sweep < 10} {incr sweep} {
  foreach inst $new_cells {
    if {$inst ni $isolation} {
      dict set placed [$inst getName] [neighbours_mean $inst $placed]
    }
  }
}
foreach inst $new_cells {
  if {$inst in $isolation} continue
  lassign [dict get $placed [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Place the new cells globally with every start cell fixed
# The means put most of the cones into the channel at the centre of the macro
# field. Global placement at release 1.1's density and padding moves only the
# new cells, and spreads them along their nets. The placer diverges on a fence
# that holds no movable cell (GPL-0304), so the fences are taken off for it
# and put back as they were.
set fences {}
foreach region [$block getRegions] {
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set groups {}
  foreach group [$region getGroups] {
    set members {}
    foreach inst [$group getInsts] {
      lappend members [$inst getName]
    }
    lappend groups [list [$group getName] $members]
  }
  lappend fences [list [$region getName] [$region getRegionType] $boxes $groups]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
# The isolation buffers stay at their drivers, and legalisation moves them
# to the nearest free sites.
set firm {}
foreach inst [$block getInsts] {
  if {([dict exists $start_cells [$inst getName]] || $inst in $isolation) && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend firm $inst
  }
}
global_placement -skip_initial_place -routability_driven -routability_target_rc_metric 1.05 \
  -density 0.60 -pad_left 1 -pad_right 1
foreach inst $firm {
  $inst setPlacementStatus PLACED
}
foreach fence $fences {
  lassign $fence name type boxes groups
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach group_entry $groups {
    lassign $group_entry group_name members
    set group [odb::dbGroup_create $region $group_name]
    if {$group eq "NULL"} {
      error "eco_rounding: fence group $group_name could not be made again"
    }
    foreach member $members {
      $group addInst [$block findInst $member]
    }
  }
}
puts "eco_rounding: placed [llength $new_cells] new cells, with [llength $fences] fences put back"
global_connect

# Estimate the new nets and read the start's parasitics over the estimate
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner [file rootname $start]_$corner.spef
}
report_corners eco_placed $reports/eco_rounding_placed.txt

# Keep every start cell and net as it is
# Repair then sizes the new cells and buffers the nets that they drive, so
# that no start cell is moved, resized or removed but those of the old cones,
# and paths of the start alone are left as release 1.1 signed them off. A net
# of the start that now also feeds new cells is kept too, because the
# resizer fails (RSZ-3006) where it would buffer a net whose driver it may
# not touch.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set new_net_names {}
foreach net [dict values $new_nets] {
  dict set new_net_names [$net getName] 1
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $new_net_names [$net getName]]} continue
  $net setDoNotTouch 1
  lappend kept_nets $net
}
puts "eco_rounding: [llength $kept_nets] nets kept from repair"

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

# Extract parasitics and read them at each corner
# As in release 1.1's ECO, each wire is copied and put back after extraction,
# because the detailed router breaks on the wires that extraction rewrites.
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

# Count the pins over their slew limit at each corner
proc report_slew {stage} {
  set total 0
  foreach corner $::corners {
    set file $::reports/eco_rounding_${stage}_slew_$corner.rpt
    sta::redirect_file_begin $file
    report_check_types -scenes $corner -max_slew -violators -max_count 1000000 -no_line_splits -digits 1
    sta::redirect_file_end
    set channel [open $file]
    set pins 0
    foreach line [split [read $channel] \n] {
      if {[regexp {\(VIOLATED\)} $line]} {
        incr pins
      }
    }
    close $channel
    puts [format "%s: %s slew %d pins over the limit" $stage $corner $pins]
    incr total $pins
  }
  return $total
}

# Repair, legalise and reroute in rounds
# The first round places and repairs the new cones on a placement estimate of
# their nets. Each later round repairs against the extraction of the round
# before it, as release 1.1's ECO does.
set max_rounds 3
set rerouted_nets {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set round 1} {$round <= $max_rounds} {incr round} {
  puts "eco_rounding: round $round"
  if {$round > 1} {
    global_route -start_incremental
    # Repair reads the extraction, over a placement estimate for what it changes
    # The global routes that the incremental start builds miss pins of the new
    # nets (EST-0026, then RSZ-0074).
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $build/eco_rounding.spef
    }
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [cell_state $inst]
    }
  }

  # Mend hold at the start's own endpoints with a delay cell at the pin
  # Rerouted neighbours can make a start path faster, and repair fails where it
  # would buffer a net whose driver it may not touch (RSZ-3009), so each such
  # endpoint gets a delay cell on its own branch, as the closing notes advise.
  if {$round > 1} {
    set mended 0
    foreach corner $corners {
      foreach path [find_timing_paths -corner $corner -path_delay min -slack_max 0.0 -group_path_count 1000 \
          -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        # The timer's pin name carries no escapes, so the database's pin is
        # taken from the timer's own pin, not looked up by name.
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
          error "eco_rounding: hold endpoint [get_full_name $pin] at $corner is not a cell pin"
        }
        set inst [$iterm getInst]
        if {![dict exists $start_cells [$inst getName]]} continue
        # The load's cell and the net are kept from repair, and the database
        # refuses to move a pin of a kept cell (ODB-0370), so both are
        # released for the insertion alone.
        set net [$iterm getNet]
        $net setDoNotTouch 0
        $inst setDoNotTouch 0
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name ${prefix}hold_${round}_$mended -net_name ${prefix}hold_net_${round}_$mended
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        puts "eco_rounding: delay cell ${prefix}hold_${round}_$mended at [get_full_name $pin], [format %.1f $slack] ps at $corner"
        incr mended
      }
    }
    puts "eco_rounding: $mended start endpoints mended for hold with a delay cell"
  }

  # Repair slew and capacitance, then setup at SS and hold at FF
  # The first round repairs on a placement estimate of the new nets, which
  # read the cones 61 ps faster than their extraction (attempt E of run 21),
  # so it repairs setup with 60 ps of margin. Later rounds read the extraction.
  set setup_margin [expr {$round == 1 ? 60 : 5}]
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin 5 -max_utilization 70 -skip_buffer_removal

  # Legalise only the new cells
  # Every start cell is locked, and new cells keep one site free on each side so
  # that they take no access point from an untouched pin.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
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

  # Keep the first legal placement, and stop there when ECO_STOP is placed
  if {$round == 1} {
    write_db $build/eco_rounding_placed.odb
    if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
      puts "eco_rounding: stopped after the first placement (ECO_STOP=placed)"
      exit 0
    }
  }

  # Collect the changed nets of every cell
  # A new or moved cell brings all its nets, a start cell only the nets that
  # changed on its pins.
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
        foreach net [lindex $now 3] {
          dict set touched $net 1
        }
      } else {
        foreach old_net [lindex $old 3] new_net [lindex $now 3] {
          if {$old_net ne $new_net} {
            dict set touched $old_net 1
            dict set touched $new_net 1
          }
        }
      }
    } else {
      lappend moved $inst
      foreach net [lindex $now 3] {
        dict set touched $net 1
      }
    }
  }

  # Add the nets that a removed cell leaves behind
  foreach {name old} $before {
    foreach net [lindex $old 3] {
      dict set touched $net 1
    }
  }

  # Add the signal nets of the cells beside each new or moved cell
  # Clock nets stay routed, so that the tree's wires keep their delays.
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
      if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  puts "eco_rounding: [llength $changed] new cells, [llength $moved] placed anew, [dict size $neighbours] beside them"

  # Route the changed nets
  set rerouted [unroute [dict keys $touched]]
  foreach name [dict keys $touched] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      dict set rerouted_nets $name 1
    }
  }
  puts "eco_rounding: $rerouted nets to reroute"
  global_route -end_incremental -congestion_report_file $reports/eco_rounding_congestion_$round.rpt
  detailed_route -output_drc $reports/eco_rounding_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco_rounding: detailed route left $violations violations"
  if {$violations > 0} {
    error "eco_rounding: detailed route left $violations violations, in $reports/eco_rounding_drc.rpt"
  }
  if {![design_is_routed -verbose]} {
    error "eco_rounding: the design has unrouted nets"
  }

  # Extract again, keep the round's database and check the round
  extract_corners $build/eco_rounding.spef
  write_db $build/eco_rounding_round_$round.odb
  set results [report_corners eco_after_$round $reports/eco_rounding_timing_$round.txt]
  set slew_pins [report_slew after_$round]
  set worst [tcl::mathfunc::min {*}[dict values $results]]
  if {$worst >= 0.0 && $slew_pins == 0} {
    puts "eco_rounding: round $round met setup and hold at SS and FF with no slew pin"
    break
  }
  if {$round == $max_rounds} {
    puts "eco_rounding: round $round left a worst slack of $worst ps and $slew_pins slew pins, and no round is left"
    break
  }
  puts "eco_rounding: round $round left a worst slack of $worst ps and $slew_pins slew pins, repairing again"
}

# Name the repair's new cells and nets after the stage
# This waits until the last detailed route, because the router keeps the
# names that cells had when they were made, and stops on a renamed one in the
# next round (DRT-0297, DRT-0073).
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match $prefix* $name]} {
    $inst rename $prefix$name
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^(net|split|hold|rebuffer|place)\d} $name]} {
    foreach iterm [$net getITerms] {
      if {[string match $prefix* [[$iterm getInst] getName]] && [$iterm getIoType] eq "OUTPUT"} {
        $net rename $prefix$name
        break
      }
    }
  }
}

# Release the start cells and nets
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# List the cells that the stage added and removed
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    if {![string match $prefix* [$inst getName]]} {
      error "eco_rounding: new cell [$inst getName] does not carry the prefix $prefix"
    }
    incr added
  }
}
set channel [open $build/eco_rounding_cells.toml w]
puts $channel "# Cells that the release 1.2 ECO adds and removes"
puts $channel "# Generated by flow/eco_rounding.tcl, which stops when its own changes differ from this list."
puts $channel "\[frozen\]"
puts $channel "except = \["
foreach name [lsort $removed] {
  puts $channel "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $channel "\]"
close $channel
puts "eco_rounding: $added cells added, [llength $removed] removed, [dict size $rerouted_nets] nets rerouted"

# List the rerouted nets for the hold report
set channel [open $build/eco_rounding_rerouted.txt w]
foreach name [lsort [dict keys $rerouted_nets]] {
  puts $channel [string map {\\ {}} $name]
}
close $channel

# Fill every row and write the database
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract parasitics for each corner and report timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/6_final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/6_final_$corner.spef
}
report_corners eco_final $reports/6_final_timing.txt
puts "eco_rounding: [vt_share]"
sta::redirect_file_begin $reports/6_final_area.txt
report_design_area
sta::redirect_file_end
puts "eco_rounding: [string trim [read [open $reports/6_final_area.txt]]]"
