set core_reference [at_mean_arrival $core_clock]

# die ports
set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] [get_ports {die*_valid die*_data[*]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {die*_valid die*_data[*]}]
set_output_delay {*}$core_reference -max [expr {0.45 * $core_period}] [get_ports {die*_ready die_reset}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {die*_ready die_reset}]

# clock controller
set_input_delay {*}$core_reference -max [expr {0.5 * $core_period}] [get_ports {ccu_rate_req ccu_fabric_rate}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {ccu_rate_req ccu_fabric_rate}]
set_output_delay {*}$core_reference -max [expr {0.5 * $core_period}] [get_ports ccu_rate_ack]
set_output_delay {*}$core_reference -min 0.0 [get_ports ccu_rate_ack]
