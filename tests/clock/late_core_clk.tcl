# Late core_clk tree

# Give the nets behind the buffers that the core_clk pin drives 100 ps of
# wire delay in memory, so that every core_clk sink arrives 100 ps later and
# the insertion passes its 350 ps target at SS. The two buffers start
# separate branches, so the added wire is not a common path: with the 5% OCV
# derate it also widens the skew with CRPR by about 8 ps at SS, and the skew
# verdict may come too. The bad-input run checks the insertion verdict.
# Nothing is written back to the database. The clock report sources this
# file when CLOCK_HOOK names it.
set roots [get_pins -of_objects [port_net core_clk] -filter "direction == input"]
if {[llength $roots] == 0} {
  error "late_core_clk: core_clk drives no buffer"
}
foreach root [get_pins -of_objects [get_cells -of_objects $roots] -filter "direction == output"] {
  set loads [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"]
  puts "late_core_clk: 100 ps from [get_full_name $root] to [llength $loads] loads"
  assign_net_delay $root $loads 100
}
