rtl/bistre_sc_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_ctrl.sv
rtl/clock_gate.sv
rtl/clock_rate_mux.sv
rtl/rate_sequencer.sv
rtl/record_ram.sv
rtl/dirty_ram.sv
rtl/egress_ram.sv
rtl/die_ingress.sv
rtl/partial_xbar.sv
rtl/dirty_buffer.sv
rtl/record_bank.sv
rtl/egress_arbiter.sv
rtl/egress_fifo.sv
rtl/config_regs.sv
rtl/bistre_sc.sv
models/asap7_cells.sv
models/fakeregfile_128x64.sv
models/fakeram_256x64.sv
models/fakeregfile_64x64.sv
tb/bistre_sc_tb_pkg.sv
tb/bistre_sc_scoreboard_pkg.sv
tb/die_driver.sv
tb/home_agent.sv
tb/clock_controller.sv
tb/bistre_sc_tb.sv
