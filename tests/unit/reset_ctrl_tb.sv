`timescale 1ns / 1ps

module reset_ctrl_tb;

  localparam realtime PERIOD_A = 1.0;
  localparam realtime PERIOD_B = 4.0 / 3.0;
  localparam realtime PERIOD_CORE = 1.0;
  localparam realtime PERIOD_XS = 8.0 / 9.0;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_core = 1'b0;
  logic clk_xs = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_xs_n = 1'b1;
  bit   core_running = 1'b1;
  bit   xs_running = 1'b1;

  logic a_rst_n;
  logic b_rst_n;
  logic core_rst_n;
  logic egr_wr_rst_n;
  logic egr_rd_rst_n;

  int errors = 0;

  // clocks at random phases
  initial begin
    #($urandom_range(1000, 1) * 0.001 * PERIOD_A);
    forever #(PERIOD_A / 2) clk_a = ~clk_a;
  end

  initial begin
    #($urandom_range(1000, 1) * 0.001 * PERIOD_B);
    forever #(PERIOD_B / 2) clk_b = ~clk_b;
  end

  // clk_core can be stopped low, as during a rate switch
  initial begin
    #($urandom_range(1000, 1) * 0.001 * PERIOD_CORE);
    forever begin
      #(PERIOD_CORE / 2);
      clk_core = ~clk_core & core_running;
    end
  end

  // clk_xs can be stopped low too, as the link may stop it
  initial begin
    #($urandom_range(1000, 1) * 0.001 * PERIOD_XS);
    forever begin
      #(PERIOD_XS / 2);
      clk_xs = ~clk_xs & xs_running;
    end
  end

  reset_ctrl dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_core     (clk_core),
    .clk_xs       (clk_xs),
    .rst_core_n   (rst_core_n),
    .rst_xs_n     (rst_xs_n),
    .a_rst_n      (a_rst_n),
    .b_rst_n      (b_rst_n),
    .core_rst_n   (core_rst_n),
    .egr_wr_rst_n (egr_wr_rst_n),
    .egr_rd_rst_n (egr_rd_rst_n)
  );

  task automatic fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // edge times
  realtime rise_a = -1.0;
  realtime rise_b = -1.0;
  realtime rise_core = -1.0;
  realtime rise_xs = -1.0;
  bit checking = 1'b0;

  always @(posedge clk_a) rise_a = $realtime;
  always @(posedge clk_b) rise_b = $realtime;
  always @(posedge clk_core) rise_core = $realtime;
  always @(posedge clk_xs) rise_xs = $realtime;

  // releases are synchronous to their clocks
  always @(posedge a_rst_n) if (checking && rise_a != $realtime) fail("a_rst_n released off a clk_a edge");
  always @(posedge b_rst_n) if (checking && rise_b != $realtime) fail("b_rst_n released off a clk_b edge");
  always @(posedge core_rst_n) if (checking && rise_core != $realtime) fail("core_rst_n released off a clk_core edge");
  always @(posedge egr_rd_rst_n) if (checking && rise_xs != $realtime) fail("egr_rd_rst_n released off a clk_xs edge");

  // the write side enters and leaves reset at clk_core edges
  always @(egr_wr_rst_n) if (checking && rise_core != $realtime) fail("egr_wr_rst_n moved off a clk_core edge");

  // the read side never runs while the write side is in reset
  always @(egr_wr_rst_n or egr_rd_rst_n) begin
    #0;
    if (checking && egr_rd_rst_n && !egr_wr_rst_n) fail("read side out of reset while the write side is in it");
  end

  // The write side is released only after the read side has been in reset at a clk_xs edge since the
  // last assertion, so that the read pointer it takes over has been reset even where clk_xs stopped.
  bit rd_reset_taken = 1'b0;

  always @(negedge rst_core_n or negedge rst_xs_n) rd_reset_taken = 1'b0;
  always @(posedge clk_xs) if (!egr_rd_rst_n) rd_reset_taken = 1'b1;

  always @(posedge egr_wr_rst_n) begin
    if (checking && !rd_reset_taken) fail("write side released before the read side was in reset at a clk_xs edge");
  end

  // assertion is immediate on every asynchronous output
  always @(negedge rst_core_n) begin
    #0.001;
    if (checking && (a_rst_n || b_rst_n || core_rst_n || egr_rd_rst_n)) fail("core reset not asserted at once");
  end

  always @(negedge rst_xs_n) begin
    #0.001;
    if (checking && egr_rd_rst_n) fail("read side reset not asserted at once");
  end

  // each reset must act on both FIFO sides
  int wr_reset_edges;
  int rd_reset_edges;
  always @(posedge clk_core) if (!egr_wr_rst_n) wr_reset_edges++;
  always @(posedge clk_xs) if (!egr_rd_rst_n) rd_reset_edges++;

  task automatic pulse(bit core, realtime width, bit stop_core, bit stop_xs = 1'b0);
    realtime started;
    wr_reset_edges = 0;
    rd_reset_edges = 0;
    if (stop_core) begin
      @(negedge clk_core);
      core_running = 1'b0;
      #3.0;
    end
    if (stop_xs) begin
      @(negedge clk_xs);
      xs_running = 1'b0;
      #3.0;
    end
    #($urandom_range(1000, 0) * 0.001);
    if (core) rst_core_n = 1'b0;
    else rst_xs_n = 1'b0;
    #width;
    rst_core_n = 1'b1;
    rst_xs_n = 1'b1;
    if (stop_core) begin
      #4.0;
      core_running = 1'b1;
    end
    if (stop_xs) begin
      #20.0;
      xs_running = 1'b1;
    end
    started = $realtime;
    wait (egr_rd_rst_n === 1'b1);
    if ($realtime - started > 12.0) fail($sformatf("read side released %0.1f ns after the reset", $realtime - started));
    if (wr_reset_edges < 1) fail("write side not reset");
    if (rd_reset_edges < 1) fail("read side not reset");
    if (!egr_wr_rst_n || !core_rst_n || !a_rst_n || !b_rst_n) fail("a reset still held");
    if ($isunknown({a_rst_n, b_rst_n, core_rst_n, egr_wr_rst_n, egr_rd_rst_n})) fail("reset output unknown");
    $display("%t %s reset of %0.3f ns: write side %0d edges, read side %0d edges", $realtime,
             core ? "core" : "xs", width, wr_reset_edges, rd_reset_edges);
    #($urandom_range(5000, 0) * 0.001);
  endtask

  initial begin
    #0.001;
    rst_core_n = 1'b0;
    rst_xs_n = 1'b0;
    #10.0;
    rst_core_n = 1'b1;
    rst_xs_n = 1'b1;
    checking = 1'b1;
    wait (egr_rd_rst_n === 1'b1);
    #5.0;

    for (int i = 0; i < 8; i++) begin
      pulse(1'b0, $urandom_range(900, 20) * 0.001, 1'b0);
      pulse(1'b1, $urandom_range(900, 20) * 0.001, 1'b0);
      pulse(1'b0, 5.0 + $urandom_range(5000, 0) * 0.001, 1'b0);
      pulse(1'b1, 5.0 + $urandom_range(5000, 0) * 0.001, 1'b0);
      pulse(1'b0, $urandom_range(900, 20) * 0.001, 1'b1);
      pulse(1'b0, $urandom_range(3000, 20) * 0.001, 1'b0, 1'b1);
      pulse(1'b1, $urandom_range(3000, 20) * 0.001, 1'b0, 1'b1);
    end

    // both resets, released apart
    rst_core_n = 1'b0;
    #3.3;
    rst_xs_n = 1'b0;
    #4.1;
    rst_core_n = 1'b1;
    #6.2;
    if (egr_wr_rst_n || egr_rd_rst_n) fail("egress out of reset while rst_xs_n is held");
    rst_xs_n = 1'b1;
    wait (egr_rd_rst_n === 1'b1);

    #5.0;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5000.0;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
