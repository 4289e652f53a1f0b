# Hand-off views
set step $::env(VIEW_STEP)
set clock_tree_built 1
if {$step eq "model"} {
  set corners [list $::env(VIEW_CORNER)]
} elseif {$step eq "sdc"} {
  set corners {ss ff}
}
source [file join [file dirname [info script]] common.tcl]

set views $::env(VIEWS)
set work $::env(VIEWS_WORK)
file mkdir $views $work
read_db $build/6_final.odb

# Abstract and the netlist without physical-only cells
# The abstract blocks M1 to M7 over the whole block, which the router fills,
# so the top routes over it on M8 and M9 only.
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $work/$design.lef
  file rename -force $work/$design.lef $views/$design.lef
  puts "views: wrote $views/$design.lef"

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
      incr removed
    }
  }
  write_verilog -remove_cells $physical $work/${design}_logic.v
  file rename -force $work/${design}_logic.v $views/${design}_logic.v
  puts "views: wrote $views/${design}_logic.v without $removed fill, decap and tap instances"
}

# Extract the typical corner the way the finish stage does
# ASAP7 has one set of extraction rules, so this file holds the same values
# as the SS and FF files.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/6_final_tt.spef
  file rename -force $work/6_final_tt.spef $build/6_final_tt.spef
  puts "views: wrote $build/6_final_tt.spef"
}

# Timing model of the functional mode at one corner
# write_timing_model leaves out every derate, so the model's arcs are then
# measured again in flat timing with the derate of the functional constraints
# and scripts/fold_derate.py writes them into the view.
if {$step eq "model"} {
  set corner [lindex $corners 0]
  read_spef $build/6_final_$corner.spef

  # Drop the port drivers and loads from the functional constraints.
  # write_timing_model counts the driving cell into every arc from an input
  # (about 25 ps, which hides hold at the top), the input load into the pin
  # capacitance and the output load into every index of its load tables. The
  # top sets its own drivers and wires.
  set handle [open $::env(FUNC_SDC)]
  set text [read $handle]
  close $handle
  if {[regsub -all -line {^\s*set_driving_cell\s.*\[all_inputs\]\s*$} $text {} text] != 1
      || [regsub -all -line {^\s*set_load\s.*\[all_inputs\]\s*$} $text {} text] != 1
      || [regsub -all -line {^\s*set_load\s.*\[all_outputs\]\s*$} $text {} text] != 1} {
    puts "views: FAIL, $::env(FUNC_SDC) has no single set_driving_cell and set_load line for all inputs and set_load line for all outputs"
    exit 1
  }
  set model_sdc $work/func_model_$corner.sdc
  set handle [open $model_sdc w]
  puts -nonewline $handle $text
  close $handle
  read_sdc $model_sdc

  set model $work/${design}_${corner}_model.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model

  # Turn the supply pins into pg_pins
  # write_timing_model lists VDD and VSS as signal inputs, which no netlist
  # connects.
  set handle [open $model]
  set text [read $handle]
  close $handle
  set found 0
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    set pg "pg_pin(\"$pin\") \{\n      pg_type : $type;\n      voltage_name : \"$pin\";\n    \}"
    incr found [regsub "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text $pg text]
  }
  if {$found != 2 || ![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    puts "views: FAIL, $model has no VDD and VSS pins or no nominal voltage to rewrite"
    exit 1
  }
  regsub -line {^\s*nom_voltage\s*:.*$} $text "&\n  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);" text
  set handle [open $model w]
  puts -nonewline $handle $text
  close $handle
  puts "views: wrote $model"

  # Loads of the output tables
  set templates [regexp -all -inline {lu_table_template\(\w+\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text]
  if {[llength $templates] != 2} {
    puts "views: FAIL, $model has [expr {[llength $templates] / 2}] load table templates, not one"
    exit 1
  }
  set loads [split [string map {" " ""} [lindex $templates 1]] ,]

  proc clock_pin {clock} {
    return [get_full_name [lindex [get_property $clock sources] 0]]
  }

  proc keep {name key value {side max}} {
    upvar $name found
    if {[dict exists $found $key]} {
      set value [tcl::mathfunc::$side $value [dict get $found $key]]
    }
    dict set found $key $value
  }

  # Setup and hold that each input needs around a clock edge at the block's pin
  # and the earliest and latest clock arrival at a register, as
  # write_timing_model defines them
  proc input_arcs {} {
    set found {}
    # Each transition at the pins is searched on its own, because the
    # reconvergent paths of the other one can fill an endpoint's path count.
    foreach {delay from} {max -rise_from max -fall_from min -rise_from min -fall_from} {
      set ends [find_timing_paths $from [all_inputs -no_clocks] -path_delay $delay -group_path_count 10000000 \
        -endpoint_path_count 4 -unique_paths_to_endpoint]
      foreach end $ends {
        if {![$end is_check] && ![$end is_path_delay]} continue
        set start [lindex [get_property $end points] 0]
        set pin [get_full_name [get_property $start pin]]
        regexp {^\S+ \S+ ([v^])} [$start tag] -> mark
        set transition [expr {$mark eq "^" ? "rise" : "fall"}]
        # A path end gives seconds and a path point's property gives ps
        set data [expr {[$end data_arrival_time] * 1e12 - [get_property $start arrival]}]
        set margin [expr {[$end margin] * 1e12}]
        set insertion [expr {[$end target_clk_delay] * 1e12}]
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        if {$delay eq "max"} {
          set type setup_$edge
          set value [expr {$data + $margin - $insertion}]
        } else {
          set type hold_$edge
          set value [expr {$insertion + $margin - $data}]
        }
        keep found [list $pin [clock_pin [$end target_clk]] $type $transition] $value
      }
    }

    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach pin [sta::all_registers -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      foreach side {min max} {
        foreach edge {rise fall} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
            set clock [sta::find_clock $clock]
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set value [expr {([$path arrival] - [$clock time $source]) * 1e12}]
            keep found [list [clock_pin $clock] ${side}_clock_tree_path $source] $value $side
          }
          $paths finish
        }
      }
    }
    return $found
  }

  # Latest arrival at each output after the launching clock edge at its pin
  proc output_arcs {} {
    set found {}
    foreach to {-rise_to -fall_to} {
      set ends [find_timing_paths $to [all_outputs] -path_delay max -group_path_count 10000000 \
        -endpoint_path_count 4 -unique_paths_to_endpoint]
      foreach end $ends {
        set pin [get_full_name [get_property $end endpoint]]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
          puts "views: FAIL, path to $pin has no launching clock edge"
          exit 1
        }
        set clock [sta::find_clock $clock]
        set value [expr {([$end data_arrival_time] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
        set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
        set transition [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        keep found [list $pin [clock_pin $clock] $type $transition] $value
      }
    }
    return $found
  }

  # Measure the arcs in flat timing with the derate
  # The reduced parasitics keep the output load that they were first timed
  # with, so the parasitics are read again at each load of the tables.
  set figures $work/derate_$corner.txt
  set handle [open $figures w]
  puts $handle "# $design $corner, flat figures in ps"
  set derated [input_arcs]
  foreach load $loads {
    set_load $load [all_outputs]
    read_spef $build/6_final_$corner.spef
    dict for {key value} [output_arcs] {
      puts $handle [format "table %s %s %.5f" [join $key] $load $value]
    }
    puts "views: timed the outputs at $load fF"
  }

  # Measure the inputs and clocks again without the derate
  # fold_derate.py compares these with write_timing_model's arcs.
  unset_timing_derate
  set plain [input_arcs]
  dict for {key value} $derated {
    if {![dict exists $plain $key]} {
      puts "views: FAIL, $key has a figure with the derate and none without"
      exit 1
    }
    puts $handle [format "arc %s %.5f %.5f" [join $key] $value [dict get $plain $key]]
  }
  close $handle
  puts "views: wrote [dict size $derated] input and clock arcs and the outputs at [llength $loads] loads to $figures"
}

# Plain constraints of one mode
# Both sign-off corners are loaded, so that each port budget refers to the
# register nearest the mean clock arrival at both.
if {$step eq "sdc"} {
  foreach corner $corners {
    read_spef -corner $corner $build/6_final_$corner.spef
  }
  set mode $::env(VIEW_MODE)
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $work/${design}_$mode.sdc
  file rename -force $work/${design}_$mode.sdc $views/${design}_$mode.sdc
  puts "views: wrote $views/${design}_$mode.sdc"
}
