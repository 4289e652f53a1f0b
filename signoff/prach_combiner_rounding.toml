# prach_combiner release 1.2 sign-off configuration: the output rounding ECO on release 1.1's layout
include = ["signoff/prach_combiner.limits.toml", "signoff/prach_combiner_rounding_cells.toml"]
design = "build/rounding/src/design.json"
patience = 4

[files]
synth = "build/rounding/synth/1_synth.v"
odb = "build/rounding/prach_combiner/6_final.odb"
gds = "build/rounding/prach_combiner/6_final.gds"

# Release 1.1's signed-off database is the start
# Ports, pins, outline, placement and the clock tree stay as they are. Only
# the cells of the changed cones, their repair buffers and fill may differ.
[frozen]
start = "build/prach_combiner/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is a functional ECO on release 1.1's routed layout, with no new floorplan, placement or clock tree"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by release 1.1's placement stage; functional mode holds scan_en low"

# one-section occasions, a phase of the workload run that the run itself does not fail on
[[goal]]
figure = "bench_cycles_per_repetition_single"
max = 480

# Size of the ECO
# The patch's synthesised cones of the 128 stream register bits, less the nets
# equal to the start's, have 1,931 cells, and 612 start nets feed them, each
# through a buffer of its own. Cells added allow those 2,543 and 10% for
# repair. Cells removed allow the start's cones of the same registers (1,984
# nets, one driver each). Nets rerouted allow three times the nets of both
# cones (4,527), for the nets of the cells beside the new ones, which are
# rerouted with them.
[[goal]]
figure = "cells_added"
max = 2800

[[goal]]
figure = "cells_removed"
max = 1984

[[goal]]
figure = "nets_rerouted"
max = 13581

# Lane FIFO handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_rxa_fifo.accept_req", "u_rxb_fifo.accept_req"]
reason = "the core's accept request, a level held until the lane side answers, enters the lane domain through u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rxa_fifo.live", "u_rxb_fifo.live"]
reason = "the lane side's live flag, a level that answers the accept request, enters the core domain through u_ack_sync"

# Lane FIFO pointer and words
[[crossing]]
scheme = "synchroniser"
from = ["u_rxa_fifo.u_write_sync.data_in", "u_rxb_fifo.u_write_sync.data_in"]
reason = "Gray-coded write pointer of each lane FIFO, one bit changing per written pair, enters the core domain through u_write_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rxa_fifo.storage", "u_rxb_fifo.storage"]
reason = "FIFO words, written on the lane edge that advances the write pointer and read only at entries that the pointer shows as full after u_write_sync, so each word is stable for two core cycles before it is read"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_n", "u_core_reset.first_stage"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["rxa_rst_n"]
to = ["rxa_reset_n", "u_rxa_reset.first_stage"]
modes = ["func"]
reason = "asynchronous lane A reset, asserted at once and released through u_rxa_reset"

[[crossing]]
scheme = "reset"
from = ["rxb_rst_n"]
to = ["rxb_reset_n", "u_rxb_reset.first_stage"]
modes = ["func"]
reason = "asynchronous lane B reset, asserted at once and released through u_rxb_reset"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["fab_reset_n", "u_fab_reset.first_stage"]
modes = ["func"]
reason = "asynchronous fabric reset, asserted at once and released through u_fab_reset"
