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

# release 1.2's own goals
# Setup keeps 5% of the rate A period for a later speed grade. Area, wire and
# power may not exceed release 1.1's figures (6693.3 um2, 359920 um,
# 87.093 mW) less the gain that layout L20 showed (284.9 um2, 22692 um,
# 1.067 mW), with 1% of L20's figure in hand for a small later change. The
# flow's design area moved by 0.2% between layouts L17 and L20.
[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "cell_area_um2"
max = 6472.6

[[goal]]
figure = "wire_length_um"
max = 340600

[[goal]]
figure = "power_mw"
max = 86.89
