# Third stage in lane A's write synchronizer
# Each bit of the synchronizer's output register gets one more core_clk flop
# in front of it, in the session's database only.
set block [ord::get_db_block]
set outputs {}
foreach inst [$block getInsts] {
  if {[string match {u_rxa_fifo.u_write_sync.data_out*} [$inst getName]]} {
    lappend outputs $inst
  }
}
foreach inst $outputs {
  set data [$inst findITerm D]
  set net [$data getNet]
  set stage [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_third"]
  [$stage findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$stage findITerm D] connect $net
  set between [odb::dbNet_create $block "[$inst getName]_third_q"]
  [$stage findITerm QN] connect $between
  $data disconnect
  $data connect $between
}
puts "credit_trip: added a third stage in front of [llength $outputs] bits of lane A's write synchronizer"
