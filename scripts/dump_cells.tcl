# Cell boxes and pins of a database for the layout picture

set odb $::env(PICTURE_ODB)
set out $::env(PICTURE_CELLS)
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $out w]

# Write the die outline
set die [$block getDieArea]
puts $file [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Write one line an instance: name, master, class, placed, box, then its signal pins
# A pin is written as name:direction:net, with direction C for a clock input and
# the net as its database id, because net names can hold any character.
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set line [format "%s %s %s %d %.3f %.3f %.3f %.3f" [$inst getName] [$master getName] [$master getType] \
    [$inst isPlaced] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    set direction [string index [$mterm getIoType] 0]
    if {[$mterm getSigType] eq "CLOCK"} {
      set direction C
    }
    append line " [$mterm getName]:$direction:[$net getId]"
  }
  puts $file $line
  incr count
}

# Close with the count, so that a reader can tell a truncated file
puts $file "end $count"
close $file
puts "dump_cells: wrote $count instances to $out"
