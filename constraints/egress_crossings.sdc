# write pointer and read-side reset release into clk_xs, through two flops
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks $core_clock] -to [get_clocks clk_xs]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_xs]

# read pointer into the core clock, through two flops
set_max_delay -ignore_clock_latency 800.0 -from [get_clocks clk_xs] -to [get_clocks $core_clock]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks clk_xs] -to [get_clocks $core_clock]
