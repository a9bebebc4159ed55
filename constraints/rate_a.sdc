set here [file dirname [info script]]
source [file join $here clocks.sdc]

# test mode off
set_case_analysis 0 [get_ports scan_mode]
# scan shift off
set_case_analysis 0 [get_ports scan_en]

# the clk_b and clk_scan gates are off, but their enables come through flops that case analysis can't follow
set_disable_timing -from CLK -to GCLK [get_cells {u_rate_mux.u_gate_b u_rate_mux.u_gate_scan u_rate_mux.u_gate_xs_scan}]

# rate mux output on clk_a
create_generated_clock -name clk_core -source [get_ports clk_a] -master_clock clk_a -divide_by 1 -combinational [get_pins u_rate_mux.u_or/Y]
set_clock_uncertainty -setup $rate_a_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

source [file join $here environment.sdc]

set core_clock clk_core
set core_period $rate_a_period
source [file join $here core_ports.sdc]
source [file join $here egress_ports.sdc]
source [file join $here resets.sdc]
source [file join $here scan_ports.sdc]

# b_on into the clk_a enable and the rate sequencer, through two flops each
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks clk_b] -to [get_clocks {clk_a clk_core}]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks {clk_a clk_core}]

# a_on and sel_b into the clk_b enable, through two flops
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks {clk_a clk_core}] -to [get_clocks clk_b]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks {clk_a clk_core}] -to [get_clocks clk_b]

source [file join $here egress_crossings.sdc]
