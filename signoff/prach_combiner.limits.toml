# prach_combiner: limits from the specification

kind = "block"
kit = "asap7"
# about 48,000 instances, as the requirements give the size
cells = 48000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

# clocks in the functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.0272]

[[timing.clock]]
name = ["rxa_clk", "rxb_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# every clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# lane bits: valid 150 ps either side of each forwarded edge at the pins
[[timing.port]]
name = ["rxa_data*", "rxa_frame", "rxb_data*", "rxb_frame"]
modes = ["func"]
input_ns = [0.150, 0.850]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["m_axis_*", "rxa_credit", "rxa_ready", "rxb_credit", "rxb_ready"]
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: both lanes at full rate
[[goal]]
figure = "bench_cycles_per_repetition"
max = 480

# outline: the routed design's cells and macros (16,754 um2) fill 52% of the core at 1.3 tall to 1 wide,
# which gives a die of about 159.6 x 206.8 um; the bounds allow 52% +/- about 1.7 points
[[goal]]
figure = "die_area_um2"
min = 32000
max = 34000
