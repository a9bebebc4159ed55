rtl/bistre_sc_pkg.sv
rtl/egress_arbiter.sv
tests/unit/egress_arbiter_tb.sv
