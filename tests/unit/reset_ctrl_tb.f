rtl/reset_sync.sv
rtl/reset_ctrl.sv
tests/unit/reset_ctrl_tb.sv
