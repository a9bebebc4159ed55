set here [file dirname [info script]]
source [file join $here clocks.sdc]

# test mode off
set_case_analysis 0 [get_ports scan_mode]
# scan shift off
set_case_analysis 0 [get_ports scan_en]

# the clk_a and clk_scan gates are off, but their enables come through flops that case analysis can't follow
set_disable_timing -from CLK -to GCLK [get_cells {u_rate_mux.u_gate_a u_rate_mux.u_gate_scan u_rate_mux.u_gate_xs_scan}]

# rate mux output on clk_b
create_generated_clock -name clk_core -source [get_ports clk_b] -master_clock clk_b -divide_by 1 -combinational [get_pins u_rate_mux.u_or/Y]
set_clock_uncertainty -setup 40.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

source [file join $here environment.sdc]

set core_clock clk_core
set core_period 1333.3
source [file join $here core_ports.sdc]
source [file join $here egress_ports.sdc]
source [file join $here resets.sdc]
source [file join $here scan_ports.sdc]

# a_on into the clk_b enable and the rate sequencer, through two flops each
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks clk_a] -to [get_clocks {clk_b clk_core}]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks {clk_b clk_core}]

# b_on and sel_b into the clk_a enable, through two flops
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks {clk_b clk_core}] -to [get_clocks clk_a]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks {clk_b clk_core}] -to [get_clocks clk_a]

source [file join $here egress_crossings.sdc]
