# Scan flop swap

# Each plain flop becomes the scan flop of the same edge, drive and threshold
# voltage. Both have only QN, so the function is unchanged and every hop of a
# chain inverts. The reset synchronizers (DFFASRHQN) have no scan twin and stay
# out of the chains.
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_enable [[$scan_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# Swap the flops and tie every test enable to scan_en
set swapped {rising 0 falling 0}
set kept 0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^DFFH(QN)?x([123])_ASAP7_75t_(\w+)$} $name -> qn drive vt]} {
    set edge rising
    set twin SDFHx${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^DFFL(QN)?x([123])_ASAP7_75t_(\w+)$} $name -> qn drive vt]} {
    set edge falling
    set twin SDFLx${drive}_ASAP7_75t_$vt
  } elseif {[string match DFFASRHQNx1_* $name]} {
    incr kept
    continue
  } elseif {[string match SDF* $name] || [string match ICG* $name]} {
    continue
  } else {
    error "scan_swap: [$inst getName] is a $name, which has no scan twin"
  }
  set twin_master [$scan_db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "scan_swap: no master $twin for [$inst getName]"
  }
  if {$qn eq ""} {
    error "scan_swap: [$inst getName] has a Q output, which the QN-only scan flops cannot replace"
  }
  # Replace the instance under its own name, since odb swaps only between
  # masters with the same pins
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $scan_block $twin_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  dict incr swapped $edge
}
puts "scan_swap: [dict get $swapped rising] rising-edge and [dict get $swapped falling] falling-edge flops swapped, $kept reset synchronizer flops kept"
