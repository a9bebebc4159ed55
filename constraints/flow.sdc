set here [file dirname [info script]]
# the layout is closed at the faster speed grade, and the base grade's rate A has 111 ps more
set speed_grade 1125
source [file join $here clocks.sdc]

# test mode off
set_case_analysis 0 [get_ports scan_mode]

# rate B shares every cell below the mux with rate A at a longer period, so clk_b's gate is left out
set_disable_timing -from CLK -to GCLK [get_cells u_rate_mux.u_gate_b]

# no clock is created on the mux output, where it would stop clk_scan, so both trees carry clk_scan beside their
# functional clock and shift paths get hold repair, while clk_scan never runs with the functional clocks
set_clock_groups -physically_exclusive -group {clk_a clk_b clk_xs} -group clk_scan

source [file join $here environment.sdc]

set core_clock clk_a
set core_period $rate_a_period
source [file join $here core_ports.sdc]
source [file join $here egress_ports.sdc]
source [file join $here resets.sdc]

# scan enable left free, so that shift paths are timed
set scan_reference [at_mean_arrival clk_scan]
set_input_delay {*}$scan_reference -max 4000.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_reference -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_reference -max 4000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0.0 [get_ports {scan_out[*]}]

# b_on into the clk_a enable and the rate sequencer, through two flops each
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks clk_b] -to [get_clocks clk_a]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]

# a_on and sel_b into the clk_b enable, through two flops
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks clk_a] -to [get_clocks clk_b]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]

source [file join $here egress_crossings.sdc]
