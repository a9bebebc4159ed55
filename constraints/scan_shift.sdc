set here [file dirname [info script]]
source [file join $here clocks.sdc]

# test mode selects clk_scan
set_case_analysis 1 [get_ports scan_mode]
# chains in shift
set_case_analysis 1 [get_ports scan_en]

# the rate gates and the clk_xs gate are off, but their enables come through flops that case analysis can't follow
set_disable_timing -from CLK -to GCLK [get_cells {u_rate_mux.u_gate_a u_rate_mux.u_gate_b u_rate_mux.u_gate_xs}]

source [file join $here environment.sdc]

# every port on clk_scan
set shift_reference [at_mean_arrival clk_scan]
set shift_inputs [get_ports {die*_valid die*_data[*] ccu_rate_req ccu_fabric_rate egr_credit scan_in[*]}]
set shift_outputs [get_ports {die*_ready die_reset ccu_rate_ack egr_valid egr_data[*] egr_reset scan_out[*]}]
set_input_delay {*}$shift_reference -max 4000.0 $shift_inputs
set_input_delay {*}$shift_reference -min 0.0 $shift_inputs
set_output_delay {*}$shift_reference -max 4000.0 $shift_outputs
set_output_delay {*}$shift_reference -min 0.0 $shift_outputs

source [file join $here resets.sdc]

# a_on and b_on into the rate sequencer, through two flops, while scan_mode holds both rate enables low
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_scan]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks clk_scan]
