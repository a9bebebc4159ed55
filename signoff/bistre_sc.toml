include = ["signoff/bistre_sc.limits.toml", "signoff/timing.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/bistre_sc/base/1_2_yosys.v"
def = "build/flow/results/asap7/bistre_sc/base/6_final.def"
gds = "build/flow/results/asap7/bistre_sc/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
