# speed grade 1125: rate A at 1.125 GHz, setup uncertainty 3% of the period
# The die ports' 45% and the clock-controller handshake's 50% of the period
# follow from it in core_ports.sdc (400.005 and 444.45 ps).
set rate_a_period 888.9
set rate_a_setup_uncertainty 26.7
