rtl/bistre_sc_pkg.sv
models/fakeram_256x64.sv
rtl/dirty_ram.sv
rtl/dirty_buffer.sv
tests/unit/dirty_buffer_tb.sv
