# One slow data input of lane A

# Give the data wire into lane A's first capture flop (by name) 40 ps of
# delay in memory, so that the lane's spread of pin-to-flop data delays
# passes its 30 ps target. Nothing is written back to the database. The
# clock and lane reports source this file when CLOCK_HOOK or LANE_HOOK names
# it.
set flop [lindex [lsort [lmap inst [capture_flops rxa] {$inst getName}]] 0]
set data_pin [get_pins $flop/D]
set net [get_nets -of_objects $data_pin]
set driver [get_pins -of_objects $net -filter "direction == output"]
if {[llength $driver] != 1} {
  error "slow_rxa_data: the data wire of $flop has [llength $driver] driver pins, expected its input buffer"
}
puts "slow_rxa_data: 40 ps from [get_full_name $driver] to [get_full_name $data_pin]"
assign_net_delay $driver $data_pin 40
