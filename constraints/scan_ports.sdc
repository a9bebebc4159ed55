# in the rate modes 15 of the 16 chains run on the core clock, so the scan ports are timed on it
set_input_delay {*}$core_reference -max [expr {0.4 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[*]}]
