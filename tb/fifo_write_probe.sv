`timescale 1ns/1ps

// Bound only by the latency-figure build. The sign-off runs cannot use it, because the netlist has no
// egress_fifo module.
module fifo_write_probe
  import bistre_sc_tb_pkg::*;
(
  input  logic clk_core,
  input  logic wr_valid
);

  initial fifo_probe_bound = 1;

  always @(posedge clk_core) begin
    if (wr_valid === 1'b1) begin
      fifo_write_times.push_back($realtime);
    end
  end

endmodule

bind egress_fifo fifo_write_probe u_write_probe (
  .clk_core (clk_core),
  .wr_valid (wr_valid)
);
