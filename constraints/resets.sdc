# both resets assert asynchronously and release through a two-flop synchronizer in each domain
set_max_delay -ignore_clock_latency 800.0 -from [get_ports {rst_core_n rst_xs_n}]
# removal is covered by the synchronizers
set_false_path -hold -from [get_ports {rst_core_n rst_xs_n}]
