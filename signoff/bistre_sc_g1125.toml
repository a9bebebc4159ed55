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
