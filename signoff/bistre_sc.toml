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

# release 1.4's own goals, at the base grade
# The patch adds no cell, so the cell area stays release 1.3's (6,518.0 um2).
# Wire and power may grow by 1% over release 1.3's 339,967 um and 86.17 mW.
[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "cell_area_um2"
max = 6518.1

[[goal]]
figure = "wire_length_um"
max = 343367

[[goal]]
figure = "power_mw"
max = 87.03
