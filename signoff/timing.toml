[timing]
max_delay_ns = 0.8

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_xs_n"]
reason = "asynchronous reset inputs, released in each domain through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "egress FIFO Gray pointers, which change one bit a word and pass two flops of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_mux.a_on", "u_rate_mux.b_on"]
gated_by = ["u_rate_seq.sel_b"]
reason = "rate mux enables, taken through two flops by the other rate clock's enable and by the rate sequencer, with the select held while an enable changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_seq.sel_b"]
gated_by = ["u_rate_mux.a_on", "u_rate_mux.b_on"]
reason = "rate mux select, taken through two flops of each rate clock, with the other side's enable held while the select changes"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.rd_release_n"]
reason = "egress read-side reset request, which is released only after the write side has left reset and passes the clk_xs reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.rd_entered"]
reason = "egress read side seen in reset, which holds the write side's release and passes a clk_core reset synchronizer"
