# One late capture flop of lane B

# Give the clock wire of lane B's first capture flop (by name) 40 ps of delay
# in memory, so that the lane's arrival spread passes its 20 ps target while
# its insertion stays under 120 ps. Nothing is written back to the database.
# The clock and lane reports source this file when CLOCK_HOOK or LANE_HOOK
# names it.
set flop [lindex [lsort [lmap inst [capture_flops rxb] {$inst getName}]] 0]
set clock_pin [get_pins $flop/CLK]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
puts "late_rxb_flop: 40 ps from [get_full_name $driver] to [get_full_name $clock_pin]"
assign_net_delay $driver $clock_pin 40
