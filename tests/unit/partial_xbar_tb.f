--timescale 1ns/1ps
rtl/bistre_sc_pkg.sv
rtl/partial_xbar.sv
tests/unit/partial_xbar_tb.sv
