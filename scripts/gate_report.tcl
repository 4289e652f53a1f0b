# Clock gate arrivals
set corners {ss}
set clock_tree_built 1
source flow/common.tcl

# Read the database with extracted parasitics, else a placement estimate
set odb $::env(GATE_ODB)
if {![file exists $odb]} {
  puts "gate_report: FAIL, $odb is missing"
  exit 1
}
puts "gate_report: reading $odb"
load_stage $odb
set_propagated_clock [all_clocks]
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
  if {![file exists $::env(GATE_SPEF)]} {
    puts "gate_report: FAIL, $::env(GATE_SPEF) is missing"
    exit 1
  }
  read_spef $::env(GATE_SPEF)
  set source "extracted parasitics"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate"
}
set block [ord::get_db_block]

# Register clock pins below a net, through buffers and inverters
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Ungated registers of core_clk
set free {}
foreach iterm [sinks_below [[$block findBTerm core_clk] getNet]] {
  lappend free [arrival $iterm]
}
if {[llength $free] == 0} {
  puts "gate_report: FAIL, no ungated register below core_clk"
  exit 1
}
set free_mean [mean $free]
puts [format "gate_report: %s, %s, late arrivals at SS" [file tail $odb] $source]
puts [format "gate_report: ungated, %d sinks, mean %.1f ps, %.1f to %.1f ps" [llength $free] $free_mean \
  [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free]]

# Each clock gate's registers against the ungated mean
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set values {}
  foreach iterm [sinks_below [[$inst findITerm GCLK] getNet]] {
    lappend values [arrival $iterm]
  }
  if {[llength $values] == 0} {
    puts "gate_report: FAIL, [$inst getName] clocks no register"
    exit 1
  }
  set clock [$inst findITerm CLK]
  puts [format "gate_report: %s, %d sinks, gate %.1f ps on %s, mean %.1f ps (%+.1f), %.1f to %.1f ps" \
    [string map {\\ {}} [$inst getName]] [llength $values] [arrival $clock] [[$clock getNet] getName] \
    [mean $values] [expr {[mean $values] - $free_mean}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  incr gates
}
puts "gate_report: $gates clock gates"
