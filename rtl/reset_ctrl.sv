module reset_ctrl (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_core,
  input  logic clk_xs,
  input  logic rst_core_n,
  input  logic rst_xs_n,
  output logic a_rst_n,
  output logic b_rst_n,
  output logic core_rst_n,
  output logic egr_wr_rst_n,
  output logic egr_rd_rst_n
);

  logic xs_at_core_rst_n;
  logic any_rst_n;
  logic any_core_rst_n;
  logic wr_hold_n;
  logic wr_entered;
  logic rd_release_n;
  logic any_xs_rst_n;
  logic rd_entered;
  logic rd_entered_at_core;

  // rate mux and core domain
  reset_sync u_sync_a (
    .clk    (clk_a),
    .arst_n (rst_core_n),
    .rst_n  (a_rst_n)
  );

  reset_sync u_sync_b (
    .clk    (clk_b),
    .arst_n (rst_core_n),
    .rst_n  (b_rst_n)
  );

  reset_sync u_sync_core (
    .clk    (clk_core),
    .arst_n (rst_core_n),
    .rst_n  (core_rst_n)
  );

  // egress write side
  // Both resets pass two plain flops after their synchronizers, so the write
  // side enters reset at a clk_core edge as well as leaving it at one. It is
  // released only once the read side has been seen in reset at a clk_xs edge
  // after the release, so that the read pointer it synchronizes is no longer
  // one from before the reset, even where clk_xs was stopped.
  reset_sync u_sync_xs_core (
    .clk    (clk_core),
    .arst_n (rst_xs_n),
    .rst_n  (xs_at_core_rst_n)
  );

  always_ff @(posedge clk_core) begin
    wr_hold_n <= core_rst_n & xs_at_core_rst_n & rd_entered_at_core;
    egr_wr_rst_n <= wr_hold_n;
  end

  // egress read side
  // Both flops clear at once on either reset. The read side is released only
  // after the write side has been seen in reset and out of it again, which
  // also holds for a reset pulse shorter than a clk_core cycle.
  assign any_rst_n = rst_core_n & rst_xs_n;

  reset_sync u_sync_any_core (
    .clk    (clk_core),
    .arst_n (any_rst_n),
    .rst_n  (any_core_rst_n)
  );

  always_ff @(posedge clk_core or negedge any_core_rst_n) begin
    if (!any_core_rst_n) begin
      wr_entered <= 1'b0;
      rd_release_n <= 1'b0;
    end else begin
      wr_entered <= wr_entered | ~egr_wr_rst_n;
      rd_release_n <= wr_entered & egr_wr_rst_n;
    end
  end

  reset_sync u_sync_rd (
    .clk    (clk_xs),
    .arst_n (rd_release_n),
    .rst_n  (egr_rd_rst_n)
  );

  // read side seen in reset
  // The flag clears at once on either reset and is set at a clk_xs edge at
  // which the read side is in reset, and so has taken its reset. Its rise
  // reaches clk_core through a reset synchronizer, its fall at once.
  reset_sync u_sync_any_xs (
    .clk    (clk_xs),
    .arst_n (any_rst_n),
    .rst_n  (any_xs_rst_n)
  );

  always_ff @(posedge clk_xs or negedge any_xs_rst_n) begin
    if (!any_xs_rst_n) begin
      rd_entered <= 1'b0;
    end else begin
      rd_entered <= rd_entered | ~egr_rd_rst_n;
    end
  end

  reset_sync u_sync_rd_entered (
    .clk    (clk_core),
    .arst_n (rd_entered),
    .rst_n  (rd_entered_at_core)
  );

endmodule
