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
if {$step eq "model"} {
  set corner [lindex $corners 0]
  read_spef $build/6_final_$corner.spef

  # Drop the port drivers and input loads from the functional constraints.
  # write_timing_model counts the driving cell into every arc from an input
  # (about 25 ps, which hides hold at the top) and the input load into the pin
  # capacitance. The top sets its own drivers and wires.
  set handle [open $::env(FUNC_SDC)]
  set text [read $handle]
  close $handle
  if {[regsub -all -line {^\s*set_driving_cell\s.*\[all_inputs\]\s*$} $text {} text] != 1
      || [regsub -all -line {^\s*set_load\s.*\[all_inputs\]\s*$} $text {} text] != 1} {
    puts "views: FAIL, $::env(FUNC_SDC) has no single set_driving_cell and set_load line for all inputs"
    exit 1
  }
  set model_sdc $work/func_model_$corner.sdc
  set handle [open $model_sdc w]
  puts -nonewline $handle $text
  close $handle
  read_sdc $model_sdc

  set model $work/${design}_$corner.lib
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
  file rename -force $model $views/${design}_$corner.lib
  puts "views: wrote $views/${design}_$corner.lib"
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
