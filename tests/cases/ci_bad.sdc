source [file join [file dirname [info script]] .. .. constraints flow.sdc]
set_input_delay 100.0 -clock clk_a [get_ports die8_valid]
