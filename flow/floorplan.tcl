# Floorplan
source [file join [file dirname [info script]] common.tcl]

# Read the technology, cells and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $build/1_synth.v
link_design $design
setup_design
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in the scan flops before the core is sized for them
source [file join [file dirname [info script]] scan_swap.tcl]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d)" $cell_area $macro_area [llength $macros]]
if {[llength $macros] != 8} {
  error "floorplan: expected 8 SRAM macros, found [llength $macros]"
}

# Size the core for 52% utilization of the routed design, 1.3 tall to 1 wide
# Scan stitching, the clock tree, hold and repair cells grow the cell area
# after this point. The growth factors are the specification's, measured from
# this sum to the placed and to the routed design.
set utilization 0.52
set aspect 1.3
set global_growth 1.030
set placed_growth 1.036
set routed_growth 1.10
set site_width 0.054
set row_height 0.270
set margin 1.08
set core_area [expr {($routed_growth * $cell_area + $macro_area) / $utilization}]

# Keep the die inside the outline goal of 34,000 um2
# A larger netlist is packed above 52% rather than given a larger die. The
# cap leaves 100 um2 for rounding to the site and row grid.
set die_limit 33900.0
set core_limit [expr {pow(sqrt($die_limit / $aspect) - 2 * $margin, 2) * $aspect}]
if {$core_area > $core_limit} {
  puts [format "floorplan: core of %.0f um2 at 52%% capped to %.0f um2 by the outline goal" $core_area $core_limit]
  set core_area $core_limit
}
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($aspect * $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width * $die_height}] $core_width $core_height]
puts [format "floorplan: predicted utilization %.1f%% at global placement, %.1f%% placed, %.1f%% routed" \
  [expr {100.0 * ($global_growth * $cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($placed_growth * $cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($routed_growth * $cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70

# Keep the summed cell area for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# Order the SRAMs by bank
# Bank b holds subcarriers k mod 8 = b, and the bank index is the only
# generate index in each SRAM's instance path.
set banks {}
foreach inst $macros {
  set path [string map {\\ {}} [$inst getName]]
  if {![regexp {\[(\d+)\]} $path -> bank]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "floorplan: SRAM banks are [dict keys $banks], expected 0 to 7"
}

# Lay out the macro field
# Two rows of two facing pairs. In each pair the mirrored macro stands on the
# left, so the pin edges of both face the channel between them.
set macro_width [microns [[[dict get $banks 0] getMaster] getWidth]]
set macro_height [microns [[[dict get $banks 0] getMaster] getHeight]]
set strip 8.0
set channel 16.0
set spine 20.0
set row_gap 10.0
set halo 2.0
set pair_width [expr {2 * $macro_width + $channel}]
set free_width [expr {$core_width - 2 * $strip - 2 * $pair_width}]
set side_gap [expr {($free_width - $spine) / 3.0}]
if {$side_gap < $halo} {
  error "floorplan: core is [format %.2f $core_width] um wide, too narrow for the macro field"
}
set spine [expr {$free_width - 2 * $side_gap}]
set field_height [expr {2 * $macro_height + $row_gap}]
set south_band [expr {($core_height - $field_height) * 63.0 / 78.0}]
set field_bottom [expr {$margin + $row_height * round($south_band / $row_height)}]
set field_top [expr {$field_bottom + $field_height}]
set left_pair [expr {$margin + $strip + $side_gap}]
set right_pair [expr {$left_pair + $pair_width + $spine}]
puts [format "floorplan: south band %.2f, macro field %.2f, north band %.2f, spine %.2f, side gaps %.2f um" \
  [expr {$field_bottom - $margin}] $field_height [expr {$margin + $core_height - $field_top}] $spine $side_gap]

set slots [list \
  0 $left_pair 0 MY  1 $left_pair 1 R0  2 $right_pair 0 MY  3 $right_pair 1 R0 \
  4 $left_pair 0 MY  5 $left_pair 1 R0  6 $right_pair 0 MY  7 $right_pair 1 R0]
foreach {bank pair_x side orient} $slots {
  set x [expr {$pair_x + $side * ($macro_width + $channel)}]
  set x [snap $x $margin $site_width]
  set y [expr {$bank < 4 ? $field_bottom : $field_top - $macro_height}]
  set y [snap $y $margin $row_height]
  set inst [dict get $banks $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts [format "floorplan: bank %d at (%.3f, %.3f) %s" $bank $x $y $orient]
}

# Cut rows under the macros with their halo and insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Fence the pass-through stages into the edge strips
# The first stage is what the input bus reaches and the second what drives
# the output bus, each with the gates between its flops and the pins.
proc stage_cells {ports direction} {
  set found {}
  foreach port $ports {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne $direction} continue
          set inst [$iterm getInst]
          dict set found [$inst getName] $inst
          if {[[$inst getMaster] isSequential]} continue
          foreach other [$inst getITerms] {
            if {[$other getIoType] ne $direction && ![$other isClocked] && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return [dict values $found]
}

proc fence {name cells expected x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region ${name}_cells]
  set flops 0
  foreach inst $cells {
    $group addInst $inst
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
  }
  puts "floorplan: fence $name holds [llength $cells] cells, $flops flops"
  if {$flops != $expected} {
    error "floorplan: fence $name holds $flops flops, expected $expected"
  }
}

set west_ports {}
set east_ports {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[string match pt_in_* $port]} {
    lappend west_ports $port
  } elseif {[string match pt_out_* $port]} {
    lappend east_ports $port
  }
}
fence passthrough_west [stage_cells $west_ports INPUT] 528 \
  $margin $field_bottom [expr {$margin + $strip}] $field_top
fence passthrough_east [stage_cells $east_ports OUTPUT] 528 \
  [expr {$margin + $core_width - $strip}] $field_bottom [expr {$margin + $core_width}] $field_top

# Pin geometry on each routing layer
set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
proc pin_on {port layer edge position} {
  lassign [dict get $::tracks $layer] offset pitch
  set position [snap $position $offset $pitch]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
  switch $edge {
    west  { set location [list 0 $position]; set size [list 0.4 $width] }
    east  { set location [list $::die_width $position]; set size [list 0.4 $width] }
    south { set location [list $position 0]; set size [list $width 0.4] }
    north { set location [list $position $::die_height]; set size [list $width 0.4] }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Place the pass-through bus across the macro field
# Bit 0 of {ctrl, data} is southmost, M4 and M6 alternate, and each east pin
# sits at the height of its west pin so both neighbours abut straight.
set bus_width 528
set bus_step [expr {$field_height / $bus_width}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set name [expr {$bit < 512 ? "data\[$bit\]" : "ctrl\[[expr {$bit - 512}]\]"}]
  set layer [expr {$bit % 2 ? "M6" : "M4"}]
  set y [expr {$field_bottom + ($bit + 0.5) * $bus_step}]
  pin_on pt_in_$name $layer west $y
  pin_on pt_out_$name $layer east $y
}
pin_on fab_clk M4 west [expr {$field_bottom - 1.0}]
pin_on fab_rst_n M4 west [expr {$field_bottom - 2.0}]

# Place a row of pins along the south or north edge around one port
proc pin_row {edge center anchor ports pitch} {
  set index [lsearch -exact $ports $anchor]
  for {set i 0} {$i < [llength $ports]} {incr i} {
    pin_on [lindex $ports $i] M5 $edge [expr {$center + ($i - $index) * $pitch}]
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place each lane with its clock among its data pins
foreach {lane fraction} {rxa 0.25 rxb 0.75} {
  set ports [concat [bus ${lane}_data 0 8] ${lane}_clk ${lane}_frame [bus ${lane}_data 9 17] \
    ${lane}_rst_n ${lane}_credit ${lane}_ready]
  pin_row south [expr {$margin + $fraction * $core_width}] ${lane}_clk $ports 0.384
}

# Fence each lane's capture flops at its pins
# The lane clock reaches them through one buffer of its own, so insertion and
# both spreads stay small only while the flops sit within a few microns of
# the pins. Twelve rows of 10 um hold the 38 flops at about half density.
foreach {lane fraction} {rxa 0.25 rxb 0.75} {
  set center [expr {$margin + $fraction * $core_width}]
  fence ${lane}_capture [capture_flops $lane] 38 \
    [expr {$center - 5.0}] $margin [expr {$center + 5.0}] [expr {$margin + 12 * $row_height}]
}

# Place the scan ports in the middle of the south edge
pin_row south [expr {$die_width / 2}] scan_en \
  [concat [bus scan_in 0 7] scan_en [bus scan_out 0 7]] 0.384

# Place the AXI4-Stream around the core clock on the north edge
set ports [concat [bus m_axis_tuser 0 7] [bus m_axis_tkeep 0 7] m_axis_tlast m_axis_tvalid \
  m_axis_tready [bus m_axis_tdata 0 31] core_clk core_rst_n [bus m_axis_tdata 32 63]]
pin_row north [expr {$die_width / 2}] core_clk $ports 0.48

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

write_db $build/2_floorplan.odb
