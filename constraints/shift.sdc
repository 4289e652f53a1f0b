# prach_combiner scan shift mode (ps, fF)

# Shift clocks, every clock from its own pin at 100 MHz
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name rxa_clk -period $shift_period [get_ports rxa_clk]
create_clock -name rxb_clk -period $shift_period [get_ports rxb_clk]
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold every scan mux and clock gate test enable in shift, because scan_en is 1
# for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]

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
set port_budget [expr {0.40 * $shift_period}]

# Scan chains, each port against the clock of its chain
set chains {
  core_clk {0 1 2 3}
  fab_clk {4 5}
  rxa_clk {6}
  rxb_clk {7}
}
foreach {clock bits} $chains {
  set outside [at_mean_arrival $clock]
  foreach bit $bits {
    set_input_delay {*}$outside -min 0 [get_ports "scan_in[$bit]"]
    set_input_delay {*}$outside -max $port_budget [get_ports "scan_in[$bit]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out[$bit]"]
    set_output_delay {*}$outside -max $port_budget [get_ports "scan_out[$bit]"]
  }
}

# Functional ports at the shift budget
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {scan_en m_axis_tready}]
set core_outputs [get_ports {rxa_credit rxa_ready rxb_credit rxb_ready m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs

foreach lane {rxa rxb} {
  set outside [at_mean_arrival ${lane}_clk]
  set words [get_ports "${lane}_data[*] ${lane}_frame"]
  set_input_delay {*}$outside -min 0 $words
  set_input_delay {*}$outside -max $port_budget $words
}

set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -min 0 [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set_input_delay {*}$fab_outside -max $port_budget [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {pt_out_data[*] pt_out_ctrl[*]}]
set_output_delay {*}$fab_outside -max $port_budget [get_ports {pt_out_data[*] pt_out_ctrl[*]}]

# Lane to core crossings
# No chain changes clock, but the functional crossings stay in the netlist and
# the clocks stay asynchronous, so each keeps a bound of one shift period and
# no hold check.

# Bound lane A pointers, flags and entries into the core domain
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks rxa_clk] -to [get_clocks core_clk]
# Drop hold from lane A into the core, which resamples through synchronizers
set_false_path -hold -from [get_clocks rxa_clk] -to [get_clocks core_clk]
# Bound the accept request from the core into lane A
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxa_clk]
# Drop hold from the core into lane A, which resamples through a synchronizer
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxa_clk]

# Bound lane B pointers, flags and entries into the core domain
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks rxb_clk] -to [get_clocks core_clk]
# Drop hold from lane B into the core, which resamples through synchronizers
set_false_path -hold -from [get_clocks rxb_clk] -to [get_clocks core_clk]
# Bound the accept request from the core into lane B
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxb_clk]
# Drop hold from the core into lane B, which resamples through a synchronizer
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxb_clk]

# Resets
# Each reset is asserted asynchronously and released through the reset
# synchronizer of its domain, so its pin gets a bound of one shift period and
# no removal check.

# Bound the core reset to its synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n]
# Drop removal on the core reset, which is released by its synchronizer
set_false_path -hold -from [get_ports core_rst_n]
# Bound the lane A reset to its synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rxa_rst_n]
# Drop removal on the lane A reset, which is released by its synchronizer
set_false_path -hold -from [get_ports rxa_rst_n]
# Bound the lane B reset to its synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rxb_rst_n]
# Drop removal on the lane B reset, which is released by its synchronizer
set_false_path -hold -from [get_ports rxb_rst_n]
# Bound the fabric reset to its synchronizer
set_max_delay $shift_period -ignore_clock_latency -from [get_ports fab_rst_n]
# Drop removal on the fabric reset, which is released by its synchronizer
set_false_path -hold -from [get_ports fab_rst_n]
