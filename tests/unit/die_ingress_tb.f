--timescale 1ns/1ps
rtl/bistre_sc_pkg.sv
models/asap7_cells.sv
rtl/clock_gate.sv
rtl/die_ingress.sv
tests/unit/die_ingress_tb.sv
