# Clock tree
set corners {ss ff}
source [file join [file dirname [info script]] common.tcl]

load_stage $build/4_place.odb
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# Free the kit's delay cells for hold repair
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Take the SRAM clock pins off the tree builder
# The builder puts macros on a tree of their own, which clocks them well ahead
# of their bank units. Each SRAM is hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Take each lane's capture flops off its tree
# They get a short branch of their own from the pin after the tree is built,
# so the clock at the capture flops tracks the data from the pins.
foreach lane {rxa rxb} {
  set captures($lane) [capture_flops $lane]
  if {[llength $captures($lane)] != 38} {
    error "cts: found [llength $captures($lane)] capture flops on lane $lane, expected 38"
  }
  foreach flop $captures($lane) {
    [$flop findITerm CLK] disconnect
  }
}

# Drive each clock gate from an SLVT cell of twice the strength
# The gates stand between two tree levels, and the weak RVT gate of the RTL
# wrapper added about 45 ps at SS to every gated branch.
foreach inst [$block getInsts] {
  if {[string match ICGx1_ASAP7_75t_R [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  }
}

# Build the trees from SLVT buffers
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets

# Drive a clock gate from the net above the buffer that drives it
proc drive_gate_higher {name} {
  set gate NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      set gate $inst
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: no clock gate $name"
  }
  set gate_clock [$gate findITerm CLK]
  set net [$gate_clock getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "cts: $name is not driven by a tree buffer on [$net getName]"
  }
  set upper [[$driver findITerm A] getNet]
  puts "cts: $name moved from [$net getName] (below [$driver getName]) to [$upper getName]"
  $gate_clock disconnect
  $gate_clock connect $upper
  if {[llength [$net getITerms]] == 1} {
    puts "cts: [$driver getName] has no load left and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Take one buffer out of three gated branches
# The builder hangs the output stage's gate below a leaf buffer of the main
# tree with five levels under it, and the gates of banks 4 and 5 at the end of
# a chain of four delay buffers. On extracted layouts their flops arrived
# about 60 ps (run 16) and 24 ps (run 18) after the mean of the ungated flops
# that they exchange data with, which gave 88.0 and 82.0 ps of pairwise skew.
# Moving all eleven gates up made the bank units' gated flops early against
# their SRAMs (92.6 ps at the clock tree on run 15's placement).
drive_gate_higher u_output.u_clock_gate.u_icg
drive_gate_higher {u_accumulator.g_bank[4].u_bank_unit.u_clock_gate.u_icg}
drive_gate_higher {u_accumulator.g_bank[5].u_bank_unit.u_clock_gate.u_icg}

# Nets of an ungated tree that drive registers
# Clock gates and SRAMs count as sequential cells, so they are left out here.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        dict set leaves [$net getName] $net
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $leaves]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Give each SRAM a clock buffer beside the leaf buffers
# The buffer is driven from the net above the nearest ungated leaf, so the
# SRAM stands at the level of the registers that talk to it.
set sram_buffers {}
foreach item $srams {
  lassign $item pin root
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 1e12
  foreach leaf [leaf_nets $root] {
    set location [driver_location $leaf]
    if {$location eq {}} continue
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no ungated leaf of [$root getName] for [[$pin getInst] getName]"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set name [string map {. _ \\ {} [ _ ] {}} [[$pin getInst] getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] ${name}_clock_buffer]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set branch [odb::dbNet_create $block ${name}_clock]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  lappend sram_buffers [list $buffer $pin $best]
  puts [format "cts: %s beside %s" [[$pin getInst] getName] [$leaf_buffer getName]]
}

# Give each lane's capture flops a branch of one buffer from the pin
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
foreach lane {rxa rxb} {
  set x 0
  set y 0
  foreach flop $captures($lane) {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set count [llength $captures($lane)]
  set buffer [odb::dbInst_create $block $buffer_master ${lane}_capture_clock_buffer]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$block findBTerm ${lane}_clk] getNet]
  set branch [odb::dbNet_create $block ${lane}_capture_clock]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach flop $captures($lane) {
    [$flop findITerm CLK] connect $branch
  }
  puts "cts: $count capture flops of lane $lane on ${lane}_capture_clock"
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Size each SRAM clock buffer to its leaf's mean arrival at SS
# Arrival of a pin at the slow corner, in ps
proc slow_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
set sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set targets {}
foreach item $sram_buffers {
  lassign $item buffer pin leaf
  set arrivals {}
  foreach iterm [$leaf getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend arrivals [slow_arrival $iterm]
    }
  }
  dict set targets [$buffer getName] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set choices {}
foreach size $sizes {
  foreach item $sram_buffers {
    [lindex $item 0] swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  foreach item $sram_buffers {
    lassign $item buffer pin leaf
    set error [expr {abs([slow_arrival $pin] - [dict get $targets [$buffer getName]])}]
    if {![dict exists $choices [$buffer getName]] || $error < [lindex [dict get $choices [$buffer getName]] 1]} {
      dict set choices [$buffer getName] [list $size $error]
    }
  }
}
foreach item $sram_buffers {
  lassign $item buffer pin leaf
  lassign [dict get $choices [$buffer getName]] size error
  $buffer swapMaster [[ord::get_db] findMaster $size]
  puts [format "cts: %s is %s, %.1f ps from its leaf's mean arrival %.1f ps" [$buffer getName] $size $error \
    [dict get $targets [$buffer getName]]]
}
detailed_placement
estimate_parasitics -placement

# Time against the built tree
# The SDC is read again so that port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts "cts: before repair"
report_corners cts_before_repair $reports/5_cts_before_repair_timing.txt

# Repair setup, then hold at both corners
# The SRAM asks 55 ps of hold with its derate, more than a flop's clock to
# output at FF, so every SRAM input gets delay cells here.
repair_timing -setup -repair_tns 30 -max_utilization 70
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 30

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/5_cts.odb

# Report timing at both corners
estimate_parasitics -placement
set timing $reports/5_cts_timing.txt
report_corners cts $timing
puts "cts: [vt_share]"
sta::redirect_file_begin $reports/5_cts_area.txt
report_design_area
sta::redirect_file_end
puts "cts: [string trim [read [open $reports/5_cts_area.txt]]]"
