# rate A's period and setup uncertainty are the speed grade's (grade_base.sdc or grade_1125.sdc)
set here [file dirname [info script]]
if {![info exists speed_grade]} { set speed_grade base }
source [file join $here grade_$speed_grade.sdc]

create_clock -name clk_a -period $rate_a_period [get_ports clk_a]
create_clock -name clk_b -period 1333.3 [get_ports clk_b]
create_clock -name clk_xs -period 888.9 [get_ports clk_xs]
create_clock -name clk_scan -period 10000.0 [get_ports clk_scan]

set_clock_uncertainty -setup $rate_a_setup_uncertainty [get_clocks clk_a]
set_clock_uncertainty -setup 40.0 [get_clocks clk_b]
set_clock_uncertainty -setup 26.7 [get_clocks clk_xs]
set_clock_uncertainty -setup 300.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_a clk_b clk_xs clk_scan}]
