include = ["signoff/bistre_sc.limits.toml", "signoff/timing.toml", "signoff/layout.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "rate_a"
sdc = ["constraints/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc = ["constraints/rate_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# the L's goals at the base grade, from release 1.4's figures
# Cell area, wire and power may exceed release 1.4's 6,518.0 um2, 341,338 um
# and 86.19 mW by 1%.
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
max = 87.05
