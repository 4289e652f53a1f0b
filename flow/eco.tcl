# ECO on the routed database
set corners {ss ff}
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

load_stage $build/5_route.odb
set block [ord::get_db_block]

# Extract parasitics for each corner
# Extraction rewrites the wire of every routed net in its own order, and the
# detailed router breaks on such wires (checkConnectivity errors, then a crash).
# A copy of each wire is therefore kept and put back once the SPEF is written,
# without the extracted values, which finish extracts again.
# ASAP7 has one set of extraction rules, so one file serves both corners.
set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend wires $net $copy
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco_route.spef
foreach {net copy} $wires {
  $net destroyParasitics
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}

# Read the SPEF over an estimate from placement
# Repair then estimates again only the nets that it changes. Without the
# estimate, a net that repair splits keeps the parasitics of its whole old
# wire, and hold repair misses the paths that the split made faster.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/5_2_eco_route.spef
}

# Count the pins over their slew limit at each corner
# repair_design reports nets, one for each driver, so the nets are counted too.
proc report_slew {stage} {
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
  }
}

# Report timing and slew before the repair
report_corners eco_before $reports/5_2_eco_before.txt
report_slew eco_before

# Keep the location, master and nets of every cell
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list {*}[$inst getLocation] [[$inst getMaster] getName] $nets]
}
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

# Count the cells placed anew
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange [cell_state $inst] 0 2]} {
    incr moved
  }
}

# Unroute every signal and clock net
# A partial reroute stopped twice on DRT-1231, at pins that no change had
# touched but whose access point a new or moved cell had taken. With every
# wire removed the router picks all access points afresh.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [llength $changed] new or resized cells, $moved placed anew"
puts "eco: $rerouted nets to reroute"

# Route every net again
global_route -end_incremental
detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: detailed route left $violations violations"
if {$violations > 0} {
  error "eco: detailed route left $violations violations, in $reports/5_2_eco_drc.rpt"
}
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}
write_db $build/5_2_eco.odb

# Extract again and report timing and slew after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_2_eco.spef
}
report_corners eco_after $reports/5_2_eco_timing.txt
report_slew eco_after
puts "eco: [vt_share]"
