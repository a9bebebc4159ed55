set egress_reference [at_mean_arrival clk_xs]

set_output_delay {*}$egress_reference -max 400.0 [get_ports {egr_valid egr_data[*] egr_reset}]
set_output_delay {*}$egress_reference -min 0.0 [get_ports {egr_valid egr_data[*] egr_reset}]
set_input_delay {*}$egress_reference -max 450.0 [get_ports egr_credit]
set_input_delay {*}$egress_reference -min 0.0 [get_ports egr_credit]
