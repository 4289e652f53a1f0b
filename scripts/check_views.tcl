# Hand-off view readback
set kind $::env(VIEW_CHECK)
set file $::env(VIEW_FILE)
set design $::env(DESIGN)

proc fail {message} {
  puts "check_views: FAIL, $message"
  exit 1
}

if {![file exists $file]} {
  fail "$file is missing"
}
if {[file size $file] == 0} {
  fail "$file is empty"
}
puts "check_views: reading [file tail $file] as $kind"

# Run a command that must report no warning or error
proc expect_clean {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$what stopped: $message"
  }
  set problems [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
  if {[llength $problems]} {
    fail "$what gave [llength $problems] warnings or errors, first: [lindex $problems 0]"
  }
}

# Compare ports, as "name direction" items, with the routed netlist's
proc compare_ports {found what} {
  set handle [open $::env(VIEW_PORTS)]
  set expected [split [string trim [read $handle]] \n]
  close $handle
  if {[llength $expected] < 2} {
    fail "$::env(VIEW_PORTS) lists no netlist ports"
  }
  set wanted [dict create]
  foreach port $expected {
    dict set wanted $port 1
  }
  set seen [dict create]
  set extra {}
  foreach port $found {
    dict set seen $port 1
    if {![dict exists $wanted $port]} {
      lappend extra $port
    }
  }
  set missing {}
  foreach port $expected {
    if {![dict exists $seen $port]} {
      lappend missing $port
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail "$what differ from the netlist: [llength $missing] missing ([lrange $missing 0 3]), [llength $extra] not in it ([lrange $extra 0 3])"
  }
  puts "check_views: $what match the netlist's [llength $expected] ports in name and direction"
}

# Read the kit's SS cells and link a netlist
proc link_netlist {netlist} {
  suppress_msg 1212
  foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib] {
    read_liberty $lib
  }
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
  unsuppress_msg 1212
  if {[catch {read_verilog $netlist} message]} {
    fail "$netlist does not read: $message"
  }
  suppress_msg 198
  if {[catch {link_design $::env(DESIGN)} message]} {
    fail "$netlist does not link: $message"
  }
  unsuppress_msg 198
}

# Netlists
# The routed netlist holds fill and tap cells, which have no timing view, and
# writes the port list that the other checks compare with. The logic
# netlist must link with a timing view for every cell.
if {$kind in {netlist logic}} {
  link_netlist $file
  set cells 0
  set black_boxes 0
  foreach cell [get_cells *] {
    incr cells
    if {[get_property $cell liberty_cell] eq "NULL"} {
      incr black_boxes
    }
  }
  set ports {}
  foreach port [get_ports *] {
    lappend ports "[get_full_name $port] [get_property $port direction]"
  }
  set ports [lsort $ports]
  if {$kind eq "netlist"} {
    set handle [open $::env(VIEW_PORTS) w]
    puts $handle [join $ports \n]
    close $handle
    puts "check_views: wrote [llength $ports] ports to $::env(VIEW_PORTS)"
  } else {
    if {$black_boxes} {
      fail "$black_boxes of $cells cells have no timing view"
    }
    compare_ports $ports "logic netlist ports"
  }
  puts "check_views: PASS, [file tail $file] links with $cells cells, $black_boxes of them without a timing view, and [llength $ports] ports"
  exit 0
}

# Abstract against the routed database
# This check runs in openroad, which reads the database. The others run in sta.
if {$kind eq "lef"} {
  read_db $::env(VIEW_ODB)
  if {[catch {read_lef -library $file} message]} {
    fail "$file does not read: $message"
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$file has no macro $design"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {[$master getType] ne "BLOCK" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "macro $design is [$master getType] [$master getWidth] by [$master getHeight], the die is [$die dx] by [$die dy]"
  }
  puts "check_views: macro $design is a block of [$die dx] by [$die dy] database units"

  # Compare every pin's use, direction and shapes with the database
  set x0 [$die xMin]
  set y0 [$die yMin]
  set names [dict create]
  set ports {}
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set names $name 1
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
      lappend wrong "$name is [$mterm getSigType] [$mterm getIoType]"
      continue
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend expected [list [[$box getTechLayer] getName] [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
          [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
      }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $expected] ne [lsort $found]} {
      lappend wrong "$name shapes differ"
      continue
    }
    if {[$bterm getSigType] eq "SIGNAL"} {
      set direction [string map {INPUT input OUTPUT output INOUT bidirect} [$mterm getIoType]]
      lappend ports "$name $direction"
    }
  }
  foreach mterm [$master getMTerms] {
    if {![dict exists $names [$mterm getName]]} {
      lappend wrong "[$mterm getName] not in the database"
    }
  }
  if {[llength $wrong]} {
    fail "[llength $wrong] pins differ from the database: [lrange $wrong 0 3]"
  }
  puts "check_views: [llength [$master getMTerms]] pins match the database in use, direction, layer and position"
  compare_ports $ports "signal pins"

  # Supply pins on the top straps
  foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
      fail "no $use pin $name"
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M7"} {
      fail "$name has shapes on [lsort -unique $layers], not on M7 alone"
    }
    puts "check_views: $name has [llength $layers] straps on M7"
  }

  # Obstructions on every routing layer up to the top one
  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      lappend layers [$layer getName]
      if {[$layer getName] ni $blocked} {
        fail "no obstruction on [$layer getName]"
      }
    }
  }
  puts "check_views: PASS, obstructions on [join $layers {, }]"
  exit 0
}

# Timing model
if {$kind eq "liberty"} {
  expect_clean "read_liberty" {read_liberty $file}
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    fail "$file holds [llength $cells] cells named $design"
  }
  set cell [lindex $cells 0]
  set ports {}
  foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} {
      lappend ports "[get_name $port] [get_property $port direction]"
    }
  }
  compare_ports $ports "model ports"
  set arcs [llength [$cell timing_arc_sets]]
  if {$arcs == 0} {
    fail "model $design has no timing arcs"
  }
  puts "check_views: PASS, [file tail $file] holds $design with $arcs timing arc sets"
  exit 0
}

# Plain constraints on the routed netlist
if {$kind eq "sdc"} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*source\s.*$} $text line]} {
    fail "$file sources another file: $line"
  }
  link_netlist $::env(VIEW_NETLIST)
  expect_clean "read_sdc" {read_sdc $file}
  set clocks [llength [all_clocks]]
  if {$clocks == 0} {
    fail "$file defines no clock"
  }
  puts "check_views: PASS, [file tail $file] reads onto [file tail $::env(VIEW_NETLIST)] with every object found, $clocks clocks"
  exit 0
}

# Parasitics on the routed netlist
# A driver with no load has no wire to extract, so the SPEF leaves it out.
# Any other unannotated driver fails.
if {$kind eq "spef"} {
  link_netlist $::env(VIEW_NETLIST)
  expect_clean "read_spef" {read_spef $file}
  set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n?(.*)$} $text \
        -> unannotated listed partial partial_listed]} {
    fail "report_parasitic_annotation not understood"
  }
  set names [regexp -all -inline -line {^\s*\S+\s*$} $listed]
  if {[llength $names] != $unannotated} {
    fail "report_parasitic_annotation lists [llength $names] of $unannotated unannotated drivers"
  }
  set dangling 0
  set missed {}
  foreach name $names {
    set name [string trim $name]
    set pin [get_pins -quiet [list $name]]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet [list $name]] ne ""} {
      set net [get_nets -quiet [list $name]]
    } else {
      fail "unannotated driver $name is not in the netlist"
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      incr dangling
    } else {
      lappend missed [get_full_name $net]
    }
  }
  if {[llength $missed] || $partial} {
    fail "[llength $missed] nets unannotated ([lrange $missed 0 3]), $partial partially annotated"
  }
  puts "check_views: PASS, [file tail $file] annotates every net with a load, $dangling drivers without a load left out"
  exit 0
}

# Lane report
# Every lane bit must have one row on each edge at SS and at FF, and each lane
# a summary line and a line of clock insertion and spreads at both corners.
if {$kind eq "lanes"} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set corner ""
  set rows [dict create]
  set summaries [dict create]
  set spreads [dict create]
  foreach line $lines {
    if {[string trim $line] eq ""
        || [regexp {^Lane report of } $line]
        || [regexp {^Slack in ps against the 300 ps window} $line]
        || [regexp {^port\s+edge\s+capture flop\s+setup\s+hold$} $line]} {
      continue
    }
    if {[regexp {^Lane report, \S+, (ss|ff), extracted parasitics$} $line -> corner]} {
      continue
    }
    if {$corner ne "" && [regexp {^(rx[ab]_(?:data\[\d+\]|frame))\s+(rising|falling)\s+\S+\s+-?[0-9.]+\s+-?[0-9.]+$} $line -> port edge]} {
      dict incr rows "$corner $port $edge"
      continue
    }
    if {[regexp {^(rx[ab]) (ss|ff): worst setup -?[0-9.]+ ps, worst hold -?[0-9.]+ ps over 38 bits$} $line -> lane at]
        && $at eq $corner} {
      dict incr summaries "$lane $at"
      continue
    }
    if {[regexp {^(rx[ab]) (ss|ff): 38 capture flops, insertion [0-9.]+ ps \(target 120\), arrival spread [0-9.]+ ps \(target 20\), data delay spread [0-9.]+ ps \(target 30\), data delay -?[0-9.]+ to -?[0-9.]+ ps$} \
          $line -> lane at] && $at eq $corner} {
      dict incr spreads "$lane $at"
      continue
    }
    fail "line not understood: $line"
  }
  set expected 0
  foreach corner {ss ff} {
    foreach lane {rxa rxb} {
      set ports ${lane}_frame
      for {set bit 0} {$bit < 18} {incr bit} {
        lappend ports "${lane}_data\[$bit\]"
      }
      foreach port $ports {
        foreach edge {rising falling} {
          incr expected
          if {![dict exists $rows "$corner $port $edge"] || [dict get $rows "$corner $port $edge"] != 1} {
            fail "no single row for $port on the $edge edge at $corner"
          }
        }
      }
    }
  }
  foreach lane {rxa rxb} {
    foreach corner {ss ff} {
      foreach {what table} [list summary $summaries "spread line" $spreads] {
        if {![dict exists $table "$lane $corner"] || [dict get $table "$lane $corner"] != 1} {
          fail "no single $what for $lane at $corner"
        }
      }
    }
  }
  if {[dict size $rows] != $expected || [dict size $summaries] != 4 || [dict size $spreads] != 4} {
    fail "[dict size $rows] rows for $expected bits and edges, [dict size $summaries] summaries, [dict size $spreads] spread lines"
  }
  puts "check_views: PASS, [file tail $file] has $expected lane bit rows, 4 summaries and 4 spread lines"
  exit 0
}

fail "no check named $kind"
