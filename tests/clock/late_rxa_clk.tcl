# Late lane A clock

# Give the nets behind the buffers that the rxa_clk pin drives 100 ps of wire delay
# in memory, so that every capture flop of lane A is clocked about 100 ps
# later and its insertion from the pin passes the 120 ps target, while its
# spreads stay as they are. Nothing is written back to the database. The
# clock and lane reports source this file when CLOCK_HOOK or LANE_HOOK names
# it.
set roots [get_pins -of_objects [port_net rxa_clk] -filter "direction == input"]
if {[llength $roots] == 0} {
  error "late_rxa_clk: rxa_clk drives no buffer"
}
foreach root [get_pins -of_objects [get_cells -of_objects $roots] -filter "direction == output"] {
  set loads [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"]
  puts "late_rxa_clk: 100 ps from [get_full_name $root] to [llength $loads] loads"
  assign_net_delay $root $loads 100
}
