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

# release 1.3's own goals, at the base grade
# Setup keeps 5% of the rate A period. Speed grade 1125 is closed on the same
# layout, so its cost is bounded against release 1.2's figures (6408.5 um2,
# 337,228 um, 86.03 mW): 5% more cell area and wire, 3% more power.
[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "cell_area_um2"
max = 6728.9

[[goal]]
figure = "wire_length_um"
max = 354089

[[goal]]
figure = "power_mw"
max = 88.61
