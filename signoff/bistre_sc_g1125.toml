include = ["signoff/bistre_sc_g1125.limits.toml", "signoff/timing.toml", "signoff/layout.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "rate_a"
sdc = ["constraints/rate_a_g1125.sdc"]

[[mode]]
name = "rate_b"
sdc = ["constraints/rate_b_g1125.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift_g1125.sdc"]

# the workload runs rate A at the grade's period
[power]
workload = "test=workload +period_ns=0.8889"

# the L's goals at grade 1125, from release 1.4's figures
# Cell area, wire and power may exceed release 1.4's 6,518.0 um2, 341,338 um
# and 93.65 mW by 1%.
[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "cell_area_um2"
max = 6583

[[goal]]
figure = "wire_length_um"
max = 344751

[[goal]]
figure = "power_mw"
max = 94.59
