rtl/bistre_sc_pkg.sv
models/fakeregfile_64x64.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_ctrl.sv
rtl/egress_ram.sv
rtl/egress_fifo.sv
tests/unit/egress_fifo_tb.sv
