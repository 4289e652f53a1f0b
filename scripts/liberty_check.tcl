# Boundary figures of the block
set side $::env(LIBCHECK_SIDE)
set corner $::env(LIBCHECK_CORNER)
set figures $::env(LIBCHECK_FIGURES)
set design $::env(DESIGN)
set clock_tree_built 1

proc fail {message} {
  puts "liberty_check: FAIL, $message"
  exit 1
}

proc need {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Write the functional constraints without port drivers and input loads
# These are the constraints that flow/views.tcl writes the models from, so
# both sides see the same ideal input slews.
proc model_sdc {file} {
  need $::env(FUNC_SDC)
  set handle [open $::env(FUNC_SDC)]
  set text [read $handle]
  close $handle
  if {[regsub -all -line {^\s*set_driving_cell\s.*\[all_inputs\]\s*$} $text {} text] != 1
      || [regsub -all -line {^\s*set_load\s.*\[all_inputs\]\s*$} $text {} text] != 1} {
    fail "$::env(FUNC_SDC) has no single set_driving_cell and set_load line for all inputs"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

if {$side ni {flat model}} {
  fail "LIBCHECK_SIDE is $side, not flat or model"
}
file mkdir [file dirname $figures]
set sdc [file rootname $figures].sdc
model_sdc $sdc

# Load the routed block with one corner's parasitics in openroad
if {$side eq "flat"} {
  set corners [list $corner]
  source flow/common.tcl
  set odb $::env(LIBCHECK_ODB)
  set spef $::env(LIBCHECK_SPEF)
  need $odb
  need $spef
  puts "liberty_check: flat $corner, [file tail $odb] with [file tail $spef]"
  read_db $odb
  read_spef $spef
  read_sdc $sdc
}

# Load the view in sta as the only cell of a wrapper with the block's ports
# The top times the view without a derate of its own, so the session's
# derates are removed after the constraints are read.
if {$side eq "model"} {
  set lib $::env(LIBCHECK_LIB)
  need $lib
  puts "liberty_check: model $corner, [file tail $lib]"
  read_liberty $lib
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    fail "$lib holds no cell $design"
  }

  # Write the wrapper
  set directions {}
  set bits {}
  set declarations {}
  set connections {}
  foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict set directions $bus $direction
      dict lappend bits $bus $bit
    } elseif {![$port is_bus]} {
      lappend declarations "  $direction $name;"
      lappend connections "    .$name\($name\)"
    }
  }
  dict for {bus indices} $bits {
    set indices [lsort -integer $indices]
    lappend declarations "  [dict get $directions $bus] \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
    lappend connections "    .$bus\($bus\)"
  }
  set names {}
  foreach connection $connections {
    regexp {^\s*\.(\w+)} $connection -> name
    lappend names $name
  }
  set wrapper [file rootname $figures]_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module ${design}_wrapper ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $design u_block (\n[join $connections ,\n]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${design}_wrapper
  read_sdc $sdc
  unset_timing_derate
}

set to_ps 1e12

# Setup and hold that each input needs around a clock edge at the block's pin
# Setup is the data delay to the capture pin plus its setup less the capture
# clock's insertion, and hold is the insertion plus the hold less the data
# delay, both without uncertainty. The input delays drop out of both.
proc input_figures {ports} {
  set found {}
  foreach delay {max min} {
    set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 8]
    foreach end $ends {
      if {![$end is_check]} continue
      set start [get_full_name [get_property $end startpoint]]
      set at_pin ""
      foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $start} {
          set at_pin [get_property $point arrival]
          break
        }
      }
      if {$at_pin eq ""} {
        fail "path from $start has no point at its port"
      }
      set data [expr {[$end data_arrival_time] * $::to_ps - $at_pin}]
      set margin [expr {[$end margin] * $::to_ps}]
      set insertion [expr {[$end target_clk_delay] * $::to_ps}]
      set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
      if {$delay eq "max"} {
        set check setup_$edge
        set value [expr {$data + $margin - $insertion}]
      } else {
        set check hold_$edge
        set value [expr {$insertion + $margin - $data}]
      }
      if {![dict exists $found "$start $check"] || $value > [dict get $found "$start $check"]} {
        dict set found "$start $check" $value
      }
    }
  }
  return $found
}

# Latest arrival at each output after the launching clock edge at its pin
proc output_figures {ports} {
  set found {}
  set ends [find_timing_paths -to $ports -path_delay max -group_path_count 10000000 -endpoint_path_count 2]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
      fail "path to $pin has no launching clock edge"
    }
    set waveform [[sta::find_clock $clock] waveform]
    set launch [expr {[lindex $waveform [expr {$mark eq "^" ? 0 : 1}]] * $::to_ps}]
    set value [expr {[$end data_arrival_time] * $::to_ps - $launch}]
    if {![dict exists $found "$pin clock_to_output"] || $value > [dict get $found "$pin clock_to_output"]} {
      dict set found "$pin clock_to_output" $value
    }
  }
  return $found
}

# Time each boundary group
set groups {
  inputs {rxa_data[*] rxa_frame rxb_data[*] rxb_frame m_axis_tready pt_in_data[*] pt_in_ctrl[*]}
  outputs {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] rxa_credit rxa_ready
    rxb_credit rxb_ready pt_out_data[*] pt_out_ctrl[*]}
}
set results {}
foreach {kind patterns} $groups {
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      fail "no port matches $pattern"
    }
    if {$kind eq "inputs"} {
      set results [dict merge $results [input_figures $ports]]
    } else {
      set results [dict merge $results [output_figures $ports]]
    }
  }
  puts "liberty_check: $side $corner, [dict size $results] figures after the $kind"
}

# Write the figures in ps
set handle [open $figures.tmp w]
puts $handle "# $side $corner"
foreach key [lsort -dictionary [dict keys $results]] {
  puts $handle [format "%s %.3f" $key [dict get $results $key]]
}
close $handle
file rename -force $figures.tmp $figures
puts "liberty_check: wrote [dict size $results] figures to $figures"
