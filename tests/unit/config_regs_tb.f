--timescale 1ns/1ps
rtl/bistre_sc_pkg.sv
rtl/config_regs.sv
tests/unit/config_regs_tb.sv
