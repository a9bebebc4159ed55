--timescale 1ns/1ps
rtl/bistre_sc_pkg.sv
models/fakeregfile_128x64.sv
rtl/record_ram.sv
rtl/record_bank.sv
tests/unit/record_bank_tb.sv
