# Credit round trip on the layout
set corners [list $::env(CREDIT_CORNER)]
set clock_tree_built 1
source flow/common.tcl

proc fail {message} {
  puts "credit_trip: FAIL, $message"
  exit 1
}

set corner [lindex $corners 0]
set odb $::env(CREDIT_ODB)
set spef $::env(CREDIT_SPEF)
set budget $::env(CREDIT_BUDGET)
foreach file [list $odb $spef $::env(FUNC_SDC)] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
puts "credit_trip: reading [file tail $odb] and [file tail $spef] at $corner"
read_db $odb
read_spef $spef
read_sdc $::env(FUNC_SDC)

# Apply a deliberate fault for the bad-input run
if {[info exists ::env(CREDIT_HOOK)] && $::env(CREDIT_HOOK) ne ""} {
  puts "credit_trip: sourcing $::env(CREDIT_HOOK)"
  source $::env(CREDIT_HOOK)
}

set to_ps 1e12
set core_period [expr {[[sta::find_clock core_clk] period] * $to_ps}]

# A sample pair pops with its second word, one core cycle after its first.
# The netlist shows only the register hops, so this cycle is added here.
set parser_cycles 1

# Name of the only clock at a register's clock pin
proc register_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# Register clock pins and data pins of an instance
proc clock_pin {inst} {
  return [get_pins -of_objects $inst -filter "is_register_clock == 1"]
}

proc data_pin {inst} {
  return [get_pins -of_objects $inst -filter "lib_pin_name == D"]
}

# Registers whose data pin lies in the fanout of some registers
proc next_registers {insts} {
  set outputs [get_pins -of_objects $insts -filter "direction == output"]
  set found {}
  foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set inst [get_cells -of_objects $pin]
    dict set found [get_full_name $inst] $inst
  }
  return $found
}

set totals {}
foreach lane {rxa rxb} {
  set clock ${lane}_clk
  set lane_period [expr {[[sta::find_clock $clock] period] * $to_ps}]
  set fall_time [expr {[lindex [[sta::find_clock $clock] waveform] 1] * $to_ps}]

  # Find the falling capture flops
  set falling {}
  foreach flop [capture_flops $lane] {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      lappend falling [sta::find_instance [$flop getName]]
    }
  }
  if {[llength $falling] != 19} {
    fail "$lane has [llength $falling] falling capture flops, not 19"
  }
  set capture_insertion 0.0
  foreach flop $falling {
    set arrival [get_property [clock_pin $flop] arrival_max_fall]
    set capture_insertion [expr {max($capture_insertion, $arrival - $fall_time)}]
  }

  # Find the first synchronizer stage of the write pointer
  # It is the core_clk register of the lane FIFO's write synchronizer whose
  # data comes from a register on the lane clock, and those registers are
  # the write pointer.
  set first {}
  set pointer {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "u_${lane}_fifo.u_write_sync.*" [$inst getName]]} continue
    set cell [sta::find_instance [$inst getName]]
    if {[register_clock [clock_pin $cell]] ne "core_clk"} continue
    foreach start [get_fanin -to [data_pin $cell] -flat -startpoints_only] {
      if {[get_property $start is_register_clock] && [register_clock $start] eq $clock} {
        dict set first [get_full_name $cell] $cell
        set source [get_cells -of_objects $start]
        dict set pointer [get_full_name $source] $source
      }
    }
  }
  if {[dict size $first] == 0} {
    fail "$lane has no write synchronizer stage fed from $clock"
  }
  puts "credit_trip: $lane write pointer of [dict size $pointer] flops, first synchronizer stage of [dict size $first]"

  # Find the credit register
  set credit ""
  foreach start [get_fanin -to [get_ports ${lane}_credit] -flat -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      if {$credit ne ""} {
        fail "${lane}_credit has more than one register behind it"
      }
      set credit [get_full_name [get_cells -of_objects $start]]
    }
  }
  if {$credit eq ""} {
    fail "${lane}_credit has no register behind it"
  }

  # Count the core_clk register stages from the first stage to the credit register
  set stages 1
  set layer $first
  set seen $first
  while {![dict exists $layer $credit]} {
    if {$stages >= 8} {
      fail "$lane reaches no credit register within 8 core_clk stages of its synchronizer"
    }
    set next {}
    dict for {name inst} [next_registers [dict values $layer]] {
      if {[dict exists $seen $name]} continue
      if {[register_clock [clock_pin $inst]] ne "core_clk"} continue
      dict set next $name $inst
      dict set seen $name $inst
    }
    set layer $next
    incr stages
  }
  set synchronizer [expr {$stages - 1}]
  puts "credit_trip: $lane credit register $credit, $synchronizer synchronizer stages before it"

  # Time the write pointer into the first stage
  # The crossing is bounded with -ignore_clock_latency, so its check leaves
  # out the lane clock insertion, but the path's points still hold it.
  set pointer_clocks [get_pins -of_objects [dict values $pointer] -filter "is_register_clock == 1"]
  set arrival 0.0
  set setup 0.0
  foreach inst [dict values $first] {
    set ends [find_timing_paths -from $pointer_clocks -to [data_pin $inst] -path_delay max]
    if {[llength $ends] != 1} {
      fail "$lane has no timed path from its write pointer to [get_full_name $inst]"
    }
    set end [lindex $ends 0]
    set setup [expr {max($setup, [$end margin] * $to_ps)}]
    set at_data [get_property [lindex [get_property $end points] end] arrival]
    if {$at_data > $arrival} {
      set arrival $at_data
      set launch [get_property $end startpoint]
    }
  }

  # A pin's arrival query leaves earlier path ends unusable, so it comes last.
  set write_insertion [get_property $launch arrival_max_rise]
  set crossing [expr {$arrival - $write_insertion}]

  # Take the earliest core_clk arrival at the first stage
  set first_insertion 1e9
  foreach inst [dict values $first] {
    set first_insertion [expr {min($first_insertion, [get_property [clock_pin $inst] arrival_min_rise])}]
  }

  # Time the credit register to its pin
  set output 0.0
  foreach end [find_timing_paths -to [get_ports ${lane}_credit] -path_delay max -endpoint_path_count 2] {
    set output [expr {max($output, [$end data_arrival_time] * $to_ps)}]
  }

  # Sum the segments
  set segments [list \
    "pins to the falling capture flops, lane clock insertion" $capture_insertion \
    "to the FIFO write at the next rising edge, half a lane cycle" [expr {$lane_period - $fall_time}] \
    "write pointer to the first synchronizer stage, with the lane clock skew" \
      [expr {$write_insertion - $capture_insertion + $crossing}] \
    "worst phase at the first stage, one core cycle and its setup" [expr {$core_period + $setup}] \
    "synchronizer and parser read into the credit register, $synchronizer core cycles" \
      [expr {$synchronizer * $core_period}] \
    "second word of a sample pair before its pop, $parser_cycles core cycle" [expr {$parser_cycles * $core_period}] \
    "credit register to the pin, with core_clk insertion" $output \
    "less core_clk insertion at the first stage" [expr {-$first_insertion}] \
  ]
  set total 0.0
  foreach {name value} $segments {
    puts [format "credit_trip: %s %-76s %7.1f ps" $lane $name $value]
    set total [expr {$total + $value}]
  }
  set cycles [expr {$synchronizer + $parser_cycles + 1}]
  puts [format "credit_trip: %s total %.1f ps, %d whole core cycles, against the %.1f ps budget" \
    $lane $total $cycles $budget]
  dict set totals $lane $total
}

# Compare both lanes with the budget
set over {}
foreach {lane total} $totals {
  if {$total > $budget} {
    lappend over [format "%s at %.2f ns" $lane [expr {$total / 1000.0}]]
  }
}
if {[llength $over]} {
  puts [format "credit_trip: FAIL, %s over the %.2f ns budget" [join $over " and "] [expr {$budget / 1000.0}]]
  exit 1
}
puts [format "credit_trip: PASS, rxa %.2f ns and rxb %.2f ns within the %.2f ns budget at %s" \
  [expr {[dict get $totals rxa] / 1000.0}] [expr {[dict get $totals rxb] / 1000.0}] [expr {$budget / 1000.0}] $corner]
