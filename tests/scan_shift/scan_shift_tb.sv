`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 128;
  localparam int SETUP_CYCLES = 4;
  localparam realtime HALF_PERIOD = 5.0;

  logic        clk_scan;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  wire         unused_ready [8];
  wire         unused_ack;
  wire         unused_die_reset;
  wire         unused_egr_valid;
  wire         unused_egr_reset;
  wire [255:0] unused_egr_data;

  // two words a chain: length, then inversion from scan_in to scan_out
  logic [15:0] chain_info [2 * CHAINS];
  int          length [CHAINS];
  bit          inversion [CHAINS];
  bit          pattern [CHAINS][$];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          longest;
  int          errors;
  string       chain_file;

  bistre_sc dut (
    .clk_a           (1'b0),
    .clk_b           (1'b0),
    .clk_xs          (1'b0),
    .clk_scan        (clk_scan),
    .rst_core_n      (1'b1),
    .rst_xs_n        (1'b1),
    .die0_valid      (1'b0),
    .die0_data       ('0),
    .die0_ready      (unused_ready[0]),
    .die1_valid      (1'b0),
    .die1_data       ('0),
    .die1_ready      (unused_ready[1]),
    .die2_valid      (1'b0),
    .die2_data       ('0),
    .die2_ready      (unused_ready[2]),
    .die3_valid      (1'b0),
    .die3_data       ('0),
    .die3_ready      (unused_ready[3]),
    .die4_valid      (1'b0),
    .die4_data       ('0),
    .die4_ready      (unused_ready[4]),
    .die5_valid      (1'b0),
    .die5_data       ('0),
    .die5_ready      (unused_ready[5]),
    .die6_valid      (1'b0),
    .die6_data       ('0),
    .die6_ready      (unused_ready[6]),
    .die7_valid      (1'b0),
    .die7_data       ('0),
    .die7_ready      (unused_ready[7]),
    .die_reset       (unused_die_reset),
    .egr_valid       (unused_egr_valid),
    .egr_data        (unused_egr_data),
    .egr_credit      (1'b0),
    .egr_reset       (unused_egr_reset),
    .ccu_rate_req    (1'b0),
    .ccu_rate_ack    (unused_ack),
    .ccu_fabric_rate (1'b0),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    clk_scan = 1'b0;
    scan_in = '0;
    errors = 0;
    longest = 0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    for (int i = 0; i < 2 * CHAINS; i++) begin
      chain_info[i] = 'x;
    end
    $readmemh(chain_file, chain_info);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_info[2 * chain]) || $isunknown(chain_info[2 * chain + 1]) || chain_info[2 * chain] == 0) begin
        $fatal(1, "chain %0d: no length or inversion in %s", chain, chain_file);
      end
      length[chain] = chain_info[2 * chain];
      inversion[chain] = chain_info[2 * chain + 1][0];
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // test setup
    // The scan gate of the rate mux opens only once scan_mode has passed its two-flop
    // synchronizer on clk_scan, so a few pulses are given before the first shift.
    repeat (SETUP_CYCLES) begin
      #(HALF_PERIOD);
      clk_scan = 1'b1;
      #(HALF_PERIOD);
      clk_scan = 1'b0;
    end

    // Each pattern bit is driven at a falling edge and taken at the next rising edge.
    // After rising edge n, scan_out shows the bit driven before edge n - length + 1.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(bit'($urandom_range(1)));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD);
      clk_scan = 1'b1;
      #(HALF_PERIOD);
      clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle + 1 - length[chain]] ^ inversion[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
    end

    $display("%5s %6s %4s %8s %10s", "chain", "length", "inv", "checked", "mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %6d %4d %8d %10d", chain, length[chain], inversion[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < EXTRA) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $error("SCAN SHIFT FAIL: %0d chain(s) broken", errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
