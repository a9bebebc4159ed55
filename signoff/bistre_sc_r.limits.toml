# Bistre-SC-R, the specification's limits for the level bistre_sc in the derivative's
# rectangular outline, at the base grade. Every limit but the outline is the L-shaped
# block's at the base grade.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 placed cells, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop: 3 mW per 256x64, 2 mW per 128x64, 1.5 mW per 64x64.
# Sign-off adds power.macro_mw to the power that an SRAM's own Liberty view states.
# The two register-file views already state well over their 2 and 1.5 mW at the
# workload's clock rates (two clock pins at 1.345 pJ an edge), and the RAM view
# only about its 3 mW (one clock pin), so only the RAM's figure is added, and
# every SRAM is taken at its specified power or above.
[power.macro_mw]
fakeram_256x64 = 3.0

# clocks: setup uncertainty 3% of the period, hold uncertainty 8 ps
[[timing.clock]]
name = ["clk_a"]
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_b"]
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_xs"]
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["clk_scan"]
modes = ["rate_a", "rate_b", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# the rate mux output, where the SDC names a clock on it
[[timing.clock]]
name = ["clk_core"]
modes = ["rate_a"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["rate_b"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]
optional = true

# die ports: 450 ps at rate A, the same share of the period at rate B
[[timing.port]]
name = ["die*"]
modes = ["rate_a"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["die*"]
modes = ["rate_b"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# clock-controller handshake: 500 ps at rate A
[[timing.port]]
name = ["ccu_*"]
modes = ["rate_a"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ccu_*"]
modes = ["rate_b"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# egress, on clk_xs in both rates
[[timing.port]]
name = ["egr_*"]
modes = ["rate_a", "rate_b"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

# scan ports in the functional modes, where the SDC times them
[[timing.port]]
name = ["scan_*"]
modes = ["rate_a", "rate_b"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

# every port in scan shift, on clk_scan
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput of the sustained workload, in the bench's FIGURE lines
[[goal]]
figure = "bench_partials_per_kcycle"
min = 4000

[[goal]]
figure = "bench_summaries_per_kcycle"
min = 1000

# the derivative's outline: a rectangle with the L's 168.480 um west edge, as wide as
# the specified 52% starting utilization of cells and SRAMs needs (about 127 um),
# and at most 128.2 um
[[goal]]
figure = "die_area_um2"
max = 21600
