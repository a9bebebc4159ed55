# in the rate modes chains 0 to 14 run on the core clock and chain 15 on clk_xs, so each scan port is timed on its chain's clock
set_input_delay {*}$core_reference -max [expr {0.4 * $core_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core_reference -max [expr {0.4 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set xs_period 888.9
set_input_delay {*}$egress_reference -max [expr {0.4 * $xs_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$egress_reference -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$egress_reference -max [expr {0.4 * $xs_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$egress_reference -min 0.0 [get_ports {scan_out[15]}]
