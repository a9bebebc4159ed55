`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_xs = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n;
  logic rst_xs_n;
  logic [7:0] die_valid = '0;
  logic [7:0][127:0] die_data = '0;
  logic [7:0] die_ready;
  logic die_reset;
  logic egr_valid;
  logic [255:0] egr_data;
  logic egr_reset;
  logic ccu_rate_ack;
  logic [15:0] scan_out;
  logic stop_clk_a_in_reset;
  int errors = 0;

  // clk_a is held low during reset when the bad-input case asks for it
  always #0.5 clk_a = (stop_clk_a_in_reset && !rst_core_n) ? 1'b0 : ~clk_a;
  always #0.66665 clk_b = ~clk_b;
  always #0.44445 clk_xs = ~clk_xs;

  bistre_sc dut (
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .clk_xs          (clk_xs),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_core_n),
    .rst_xs_n        (rst_xs_n),
    .die0_valid      (die_valid[0]),
    .die0_data       (die_data[0]),
    .die0_ready      (die_ready[0]),
    .die1_valid      (die_valid[1]),
    .die1_data       (die_data[1]),
    .die1_ready      (die_ready[1]),
    .die2_valid      (die_valid[2]),
    .die2_data       (die_data[2]),
    .die2_ready      (die_ready[2]),
    .die3_valid      (die_valid[3]),
    .die3_data       (die_data[3]),
    .die3_ready      (die_ready[3]),
    .die4_valid      (die_valid[4]),
    .die4_data       (die_data[4]),
    .die4_ready      (die_ready[4]),
    .die5_valid      (die_valid[5]),
    .die5_data       (die_data[5]),
    .die5_ready      (die_ready[5]),
    .die6_valid      (die_valid[6]),
    .die6_data       (die_data[6]),
    .die6_ready      (die_ready[6]),
    .die7_valid      (die_valid[7]),
    .die7_data       (die_data[7]),
    .die7_ready      (die_ready[7]),
    .die_reset       (die_reset),
    .egr_valid       (egr_valid),
    .egr_data        (egr_data),
    .egr_credit      (1'b0),
    .egr_reset       (egr_reset),
    .ccu_rate_req    (1'b1),
    .ccu_rate_ack    (ccu_rate_ack),
    .ccu_fabric_rate (1'b1),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  task automatic check_known(input string when);
    if ($isunknown(die_ready)) begin
      $display("reset_xcheck: dieN_ready unknown %s: %b", when, die_ready);
      errors++;
    end
    if ($isunknown(die_reset)) begin
      $display("reset_xcheck: die_reset unknown %s", when);
      errors++;
    end
    if ($isunknown(egr_valid)) begin
      $display("reset_xcheck: egr_valid unknown %s", when);
      errors++;
    end
    if ($isunknown(egr_reset)) begin
      $display("reset_xcheck: egr_reset unknown %s", when);
      errors++;
    end
    if ($isunknown(ccu_rate_ack)) begin
      $display("reset_xcheck: ccu_rate_ack unknown %s", when);
      errors++;
    end
    if ($isunknown(scan_out)) begin
      $display("reset_xcheck: scan_out unknown %s", when);
      errors++;
    end
  endtask

  initial begin
    stop_clk_a_in_reset = $test$plusargs("stop_clk_a");
    rst_core_n = 1'b0;
    rst_xs_n = 1'b0;
    #20;
    check_known("during reset");
    rst_core_n = 1'b1;
    rst_xs_n = 1'b1;

    // record initialization, then the switch to rate B
    #600;
    check_known("after reset");
    if (ccu_rate_ack !== 1'b1) begin
      $display("reset_xcheck: block did not reach rate B, ccu_rate_ack=%b", ccu_rate_ack);
      errors++;
    end
    if (die_reset !== 1'b0) begin
      $display("reset_xcheck: die_reset still %b", die_reset);
      errors++;
    end
    if (die_ready !== 8'hff) begin
      $display("reset_xcheck: readies did not rise: %b", die_ready);
      errors++;
    end
    if (egr_reset !== 1'b0) begin
      $display("reset_xcheck: egr_reset still %b", egr_reset);
      errors++;
    end

    if (errors == 0) begin
      $display("reset_xcheck: 1 passed, 0 failed");
      $display("BENCH PASS");
    end else begin
      $display("reset_xcheck: 0 passed, 1 failed");
      $error("reset_xcheck: %0d unknown or wrong control outputs", errors);
    end
    $finish;
  end

endmodule
