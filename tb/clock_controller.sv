`timescale 1ns/1ps

module clock_controller
  import bistre_sc_tb_pkg::*;
(
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_core_n,
  input  logic target_rate,
  input  logic ccu_rate_ack,
  output logic fabric_clk,
  output logic ccu_rate_req,
  output logic ccu_fabric_rate
);

  bit fabric_on_b;
  int switches;
  int cycles_since_request;

  assign fabric_clk = fabric_on_b ? clk_b : clk_a;

  // switch while both clocks are low, so the fabric clock has no short pulse
  task automatic move_fabric(bit rate);
    do begin
      @(negedge clk_a or negedge clk_b);
      #0.01;
    end while (clk_a !== 1'b0 || clk_b !== 1'b0);
    fabric_on_b = rate;
    core_period = rate ? 1.3333 : 1.0;
    @(negedge fabric_clk);
    ccu_fabric_rate = rate;
  endtask

  initial begin
    fabric_on_b = 0;
    ccu_rate_req = 1'b0;
    ccu_fabric_rate = 1'b0;
    switches = 0;
    cycles_since_request = 0;
    forever begin
      @(negedge fabric_clk);
      cycles_since_request++;
      if (rst_core_n !== 1'b1) begin
        // the block restarts in rate A and takes a request for B by the normal sequence
        ccu_rate_req = target_rate;
        if (fabric_on_b) begin
          move_fabric(0);
        end
        cycles_since_request = 0;
      end else if (ccu_rate_req !== ccu_fabric_rate) begin
        if (ccu_rate_ack === ccu_rate_req) begin
          move_fabric(ccu_rate_req);
          switches++;
        end
      end else if (target_rate !== ccu_rate_req && ccu_rate_ack === ccu_rate_req) begin
        ccu_rate_req = target_rate;
        cycles_since_request = 0;
      end
    end
  end

endmodule
