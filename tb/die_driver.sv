`timescale 1ns/1ps

module die_driver
  import bistre_sc_tb_pkg::*;
  import bistre_sc_scoreboard_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         fabric_clk,
  input  logic         die_reset,
  input  logic         ready,
  output logic         valid,
  output logic [127:0] data
);

  bit accepted;
  logic [127:0] accepted_data;
  int transfers;

  initial begin
    valid = 1'b0;
    data = '0;
    accepted = 0;
    transfers = 0;
  end

  // Ready is a register output, so its value at the falling edge is the value that the next
  // rising edge samples. Deciding there keeps the driver free of races with the design's clock.
  always @(negedge fabric_clk) begin
    accepted = 0;
    if (!bench_started) begin
      valid = 1'b0;
    end else if (die_reset) begin
      valid = 1'b0;
      flush_queue(PORT);
    end else if (die_queue[PORT].size() == 0) begin
      valid = 1'b0;
    end else if (die_queue[PORT][0].idle) begin
      valid = 1'b0;
      void'(die_queue[PORT].pop_front());
    end else begin
      valid = 1'b1;
      data = die_queue[PORT][0].data;
      if (ready === 1'b1) begin
        accepted = 1;
        accepted_data = data;
        void'(die_queue[PORT].pop_front());
      end else begin
        stalled_cycles++;
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (accepted) begin
      accepted = 0;
      transfers++;
      scoreboard.port_transfer(PORT, accepted_data, $realtime);
    end
  end

endmodule
