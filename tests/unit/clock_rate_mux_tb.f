rtl/bistre_sc_pkg.sv
models/asap7_cells.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_ctrl.sv
rtl/clock_rate_mux.sv
rtl/rate_sequencer.sv
tests/unit/clock_rate_mux_tb.sv
