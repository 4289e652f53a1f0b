# Broken chain for the scan checks

# Move one core flop onto the lane A clock and cut another flop's scan input,
# so that check_scan.tcl must fail on the clock, the break and the coverage.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set changed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![string match {*u_rotate*} [$inst getName]]} continue
  lappend changed $inst
  if {[llength $changed] == 2} break
}
lassign $changed moved cut
[$moved findITerm CLK] connect [[$block findBTerm rxa_clk] getNet]
puts "break_chain: [$moved getName] moved to rxa_clk"
[$cut findITerm SI] disconnect
puts "break_chain: scan input of [$cut getName] cut"
write_db $::env(BROKEN_ODB)
