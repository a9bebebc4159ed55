module clock_rate_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic clk_xs,
  input  logic scan_mode,
  input  logic a_rst_n,
  input  logic b_rst_n,
  input  logic sel_b,
  output logic clk_core,
  output logic clk_xs_tree,
  output logic a_on,
  output logic b_on
);

  logic a_meta;
  logic b_meta;
  logic scan_meta;
  logic scan_on;
  logic xs_meta;
  logic xs_on;
  logic gclk_a;
  logic gclk_b;
  logic gclk_scan;
  logic gclk_b_scan;
  logic gclk_xs;
  logic gclk_xs_scan;

  // rate A enable
  // Each side samples the other side's final enable, so one gate opens only
  // after the other has closed, and the output stays low in between.
  // A core reset requests clk_a through the same handshake instead of setting
  // these flops, because an asynchronous set would open the clk_a gate while
  // a clk_b pulse is still high and give a short phase on clk_core.
  always_ff @(posedge clk_a) begin
    a_meta <= !scan_mode && (!sel_b || !a_rst_n) && !b_on;
    a_on <= a_meta;
  end

  // rate B enable
  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_meta <= 1'b0;
      b_on <= 1'b0;
    end else begin
      b_meta <= !scan_mode && sel_b && !a_on;
      b_on <= b_meta;
    end
  end

  // scan enable, shared by both scan gates
  // Cleared while scan_mode is low, so a stopped clk_scan leaves them known.
  // scan_mode is static, so its use as a clear here and as data in the rate
  // enables above is intended.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_scan or negedge scan_mode) begin
    if (!scan_mode) begin
      scan_meta <= 1'b0;
      scan_on <= 1'b0;
    end else begin
      scan_meta <= 1'b1;
      scan_on <= scan_meta;
    end
  end

  // clk_xs enable, cleared in scan mode
  always_ff @(posedge clk_xs or posedge scan_mode) begin
    if (scan_mode) begin
      xs_meta <= 1'b0;
      xs_on <= 1'b0;
    end else begin
      xs_meta <= 1'b1;
      xs_on <= xs_meta;
    end
  end

  // core clock
  ICGx1_ASAP7_75t_L u_gate_a (
    .CLK  (clk_a),
    .ENA  (a_on),
    .SE   (1'b0),
    .GCLK (gclk_a)
  );

  ICGx1_ASAP7_75t_L u_gate_b (
    .CLK  (clk_b),
    .ENA  (b_on),
    .SE   (1'b0),
    .GCLK (gclk_b)
  );

  ICGx1_ASAP7_75t_L u_gate_scan (
    .CLK  (clk_scan),
    .ENA  (scan_on),
    .SE   (1'b0),
    .GCLK (gclk_scan)
  );

  // clk_a passes a two-input OR alone. A three-input OR falls through a
  // three-high PMOS stack, which took 31 ps from the low phase of clk_core.
  OR2x2_ASAP7_75t_SL u_or_b_scan (
    .A (gclk_b),
    .B (gclk_scan),
    .Y (gclk_b_scan)
  );

  OR2x6_ASAP7_75t_SL u_or (
    .A (gclk_b_scan),
    .B (gclk_a),
    .Y (clk_core)
  );

  // egress clock
  ICGx1_ASAP7_75t_L u_gate_xs (
    .CLK  (clk_xs),
    .ENA  (xs_on),
    .SE   (1'b0),
    .GCLK (gclk_xs)
  );

  ICGx1_ASAP7_75t_L u_gate_xs_scan (
    .CLK  (clk_scan),
    .ENA  (scan_on),
    .SE   (1'b0),
    .GCLK (gclk_xs_scan)
  );

  OR2x2_ASAP7_75t_L u_or_xs (
    .A (gclk_xs),
    .B (gclk_xs_scan),
    .Y (clk_xs_tree)
  );

endmodule
