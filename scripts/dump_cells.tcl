# Cell boxes of a database for the layout picture

set odb $::env(PICTURE_ODB)
set out $::env(PICTURE_CELLS)
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $out w]

# Write the die, then one line a placed instance
set die [$block getDieArea]
puts $file "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set class [[$inst getMaster] getType]
  puts $file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] $class \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file
puts "dump_cells: wrote $out"
