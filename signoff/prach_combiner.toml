# prach_combiner sign-off configuration
include = "signoff/prach_combiner.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/prach_combiner/1_synth.v"
odb = "build/prach_combiner/6_final.odb"
gds = "build/prach_combiner/6_final.gds"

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
reason = "scan flops are swapped and stitched by the placement stage; functional mode holds scan_en low"

# one-section occasions, a phase of the workload run that the run itself does not fail on
[[goal]]
figure = "bench_cycles_per_repetition_single"
max = 480
