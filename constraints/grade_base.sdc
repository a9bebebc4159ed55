# base speed grade: rate A at 1.0 GHz, setup uncertainty 3% of the period
set rate_a_period 1000.0
set rate_a_setup_uncertainty 30.0
