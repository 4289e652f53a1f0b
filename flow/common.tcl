# Libraries and corners

set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(NUM_CORES)

# Read the cells of each corner with the SRAM's typical view
# A stage sets ::corners to {ss ff} before this file to time hold at the fast
# corner as well. Synthesis maps to LVT and RVT only, and SLVT is read here
# so that timing repair can swap to it on critical paths.
if {![info exists ::corners]} {
  set ::corners {ss}
}
if {[llength $::corners] > 1} {
  define_corners {*}$::corners
}
foreach corner $::corners {
  set corner_args [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib] {
      read_liberty {*}$corner_args $file
    }
  }
  read_liberty {*}$corner_args $platform/lib/NLDM/fakeram_256x64.lib
}

# Set up a linked design for repair and timing
proc setup_design {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
  source $::platform/setRC.tcl
}

# Read a checkpoint of an earlier stage with its constraints
# The flow leaves scan_en free, so its net gets buffers and the scan paths get
# repaired, while each sign-off mode holds it by case analysis.
proc load_stage {odb} {
  read_db $odb
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  # Drop setup from scan_en, which is constant in both sign-off modes and
  # changes only between shift and capture with the clocks stopped. Its
  # fanout to every scan flop would otherwise be timed at the core period.
  set_false_path -setup -from [get_ports scan_en]
  setup_design
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
}

# Count the cells of each threshold voltage
proc vt_share {} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  return [format "LVT %d, RVT %d, SLVT %d (%.1f%% of %d cells)" [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($total, 1)}] $total]
}

# Report setup and hold at each corner, with the worst paths in a file
proc report_corners {stage file} {
  close [open $file w]
  set results {}
  foreach corner $::corners {
    set corner_args [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    foreach delay {max min} {
      set ends [find_timing_paths {*}$corner_args -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0.0]
      set wns 0.0
      set tns 0.0
      foreach end $ends {
        set slack [get_property $end slack]
        set wns [expr {min($wns, $slack)}]
        set tns [expr {$tns + $slack}]
      }
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set line [format "%s: %s %s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
        $stage $corner $check $wns $tns [llength $ends]]
      puts $line
      dict set results "$corner $check" $wns
      sta::redirect_file_append_begin $file
      puts $line
      report_checks {*}$corner_args -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1
      sta::redirect_file_end
    }
  }
  return $results
}

# Flops that capture a lane's words straight from its pins
proc capture_flops {lane} {
  set block [ord::get_db_block]
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${lane}_(data\\\[\\d+\\\]|frame)\$" [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          if {[$iterm getMTerm] eq [$master findMTerm D]} {
            dict set flops [$inst getName] $inst
          }
        } elseif {[regexp {^(BUF|HB\d)} [$master getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return [dict values $flops]
}

# Lane pin that drives a capture flop through buffers
proc source_port {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB\d)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
