# prach_combiner functional mode (ps, fF)

# Core clock
set core_period 904.2
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clocks, data on both edges
set lane_period 2000
create_clock -name rxa_clk -period $lane_period -waveform {0 1000} [get_ports rxa_clk]
create_clock -name rxb_clk -period $lane_period -waveform {0 1000} [get_ports rxb_clk]
set_clock_uncertainty -setup 30 [get_clocks {rxa_clk rxb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {rxa_clk rxb_clk}]

# Fabric clock
set fab_period 1000
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Hold the scan muxes and clock gate test enables in functional mode because
# scan_en is 0 whenever the functional clocks run.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10% in delay and checks because its Liberty holds a
# typical view only, which is used at every corner.
set sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late 1.10 -cell_check $sram

source /opt/signoff/sdc.tcl

# Lane A and lane B words, at the forwarded clock pin on both edges
foreach lane {rxa rxb} {
  set words [get_ports "${lane}_data[*] ${lane}_frame"]
  set_input_delay -clock ${lane}_clk -min 150 $words
  set_input_delay -clock ${lane}_clk -max 850 $words
  set_input_delay -clock ${lane}_clk -clock_fall -add_delay -min 150 $words
  set_input_delay -clock ${lane}_clk -clock_fall -add_delay -max 850 $words
}

# Credits, ready and AXI4-Stream against the mean core clock arrival
set core_outside [at_mean_arrival core_clk]
set core_outputs [get_ports {rxa_credit rxa_ready rxb_credit rxb_ready m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_outputs
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports m_axis_tready]

# Pass-through against the mean fabric clock arrival
set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -min 0 [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set_input_delay {*}$fab_outside -max [expr {0.45 * $fab_period}] [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {pt_out_data[*] pt_out_ctrl[*]}]
set_output_delay {*}$fab_outside -max [expr {0.45 * $fab_period}] [get_ports {pt_out_data[*] pt_out_ctrl[*]}]

# Scan ports, each against the clock of its chain
set chains {
  core_clk 904.2 {0 1 2 3}
  fab_clk 1000 {4 5}
  rxa_clk 2000 {6}
  rxb_clk 2000 {7}
}
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports scan_en]
# The lane chains begin at a falling-edge capture flop, so their scan inputs
# count from the falling edge of the lane clock.
foreach {clock period bits} $chains {
  set outside [at_mean_arrival $clock]
  set launch [expr {$clock in {rxa_clk rxb_clk} ? "-clock_fall" : ""}]
  foreach bit $bits {
    set_input_delay {*}$outside {*}$launch -min 0 [get_ports "scan_in[$bit]"]
    set_input_delay {*}$outside {*}$launch -max [expr {0.45 * $period}] [get_ports "scan_in[$bit]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out[$bit]"]
    set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports "scan_out[$bit]"]
  }
}

# Lane to core crossings
# The lane clocks are asynchronous to core_clk. Gray pointers and the live and
# accept flags cross through two-flop synchronizers, and the parser reads a
# FIFO entry only after its write pointer has crossed, so each crossing needs
# a bound of one core period on its data delay and no hold check.

# Bound lane A pointers, flags and entries into the core domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rxa_clk] -to [get_clocks core_clk]
# Drop hold from lane A into the core, which resamples through synchronizers
set_false_path -hold -from [get_clocks rxa_clk] -to [get_clocks core_clk]
# Bound the accept request from the core into lane A
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxa_clk]
# Drop hold from the core into lane A, which resamples through a synchronizer
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxa_clk]

# Bound lane B pointers, flags and entries into the core domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rxb_clk] -to [get_clocks core_clk]
# Drop hold from lane B into the core, which resamples through synchronizers
set_false_path -hold -from [get_clocks rxb_clk] -to [get_clocks core_clk]
# Bound the accept request from the core into lane B
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxb_clk]
# Drop hold from the core into lane B, which resamples through a synchronizer
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxb_clk]

# Resets
# Each reset is asserted asynchronously and released through the reset
# synchronizer of its domain, so its pin gets a bound of its own clock period
# and no removal check.

# Bound the core reset to its synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Drop removal on the core reset, which is released by its synchronizer
set_false_path -hold -from [get_ports core_rst_n]
# Bound the lane A reset to its synchronizer
set_max_delay $lane_period -ignore_clock_latency -from [get_ports rxa_rst_n]
# Drop removal on the lane A reset, which is released by its synchronizer
set_false_path -hold -from [get_ports rxa_rst_n]
# Bound the lane B reset to its synchronizer
set_max_delay $lane_period -ignore_clock_latency -from [get_ports rxb_rst_n]
# Drop removal on the lane B reset, which is released by its synchronizer
set_false_path -hold -from [get_ports rxb_rst_n]
# Bound the fabric reset to its synchronizer
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
# Drop removal on the fabric reset, which is released by its synchronizer
set_false_path -hold -from [get_ports fab_rst_n]
