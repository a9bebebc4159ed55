`timescale 1ns / 1ps

module clock_rate_mux_tb;

  localparam realtime PERIOD_A = 1.0;
  localparam realtime PERIOD_B = 4.0 / 3.0;
  localparam realtime PERIOD_XS = 8.0 / 9.0;
  localparam realtime PERIOD_SCAN = 10.0;
  localparam realtime MIN_PHASE = 0.5 - 0.001;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_xs = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_xs_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic ccu_rate_req = 1'b0;
  logic ccu_fabric_rate = 1'b0;
  logic init_done = 1'b0;

  logic clk_core;
  logic clk_xs_tree;
  logic a_rst_n;
  logic b_rst_n;
  logic core_rst_n;
  logic egr_wr_rst_n;
  logic egr_rd_rst_n;
  logic a_on;
  logic b_on;
  logic sel_b;
  logic rate_ack;
  logic ports_open;
  logic die_reset;

  int errors = 0;
  string test_name = "switch";

  // clocks at random phases
  initial begin
    #($urandom_range(1000, 1) * 0.001 * PERIOD_A);
    forever #(PERIOD_A / 2) clk_a = ~clk_a;
  end

  initial begin
    #($urandom_range(1000, 1) * 0.001 * PERIOD_B);
    forever #(PERIOD_B / 2) clk_b = ~clk_b;
  end

  initial begin
    #($urandom_range(1000, 1) * 0.001 * PERIOD_XS);
    forever #(PERIOD_XS / 2) clk_xs = ~clk_xs;
  end

  initial begin
    #($urandom_range(1000, 1) * 0.001 * PERIOD_SCAN);
    forever #(PERIOD_SCAN / 2) clk_scan = ~clk_scan;
  end

  // design
  reset_ctrl u_reset_ctrl (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_core     (clk_core),
    .clk_xs       (clk_xs_tree),
    .rst_core_n   (rst_core_n),
    .rst_xs_n     (rst_xs_n),
    .a_rst_n      (a_rst_n),
    .b_rst_n      (b_rst_n),
    .core_rst_n   (core_rst_n),
    .egr_wr_rst_n (egr_wr_rst_n),
    .egr_rd_rst_n (egr_rd_rst_n)
  );

  clock_rate_mux dut (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .clk_scan    (clk_scan),
    .clk_xs      (clk_xs),
    .scan_mode   (scan_mode),
    .a_rst_n     (a_rst_n),
    .b_rst_n     (b_rst_n),
    .sel_b       (sel_b),
    .clk_core    (clk_core),
    .clk_xs_tree (clk_xs_tree),
    .a_on        (a_on),
    .b_on        (b_on)
  );

  rate_sequencer u_rate_seq (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ccu_rate_req    (ccu_rate_req),
    .ccu_fabric_rate (ccu_fabric_rate),
    .a_on            (a_on),
    .b_on            (b_on),
    .init_done       (init_done),
    .sel_b           (sel_b),
    .rate_ack        (rate_ack),
    .ports_open      (ports_open),
    .die_reset       (die_reset)
  );

  task automatic fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // phase widths of clk_core
  realtime last_edge_core = -100.0;
  realtime last_rise_a = -100.0;
  realtime last_rise_b = -100.0;
  realtime last_rise_scan = -100.0;
  realtime last_rise_xs = -100.0;
  realtime last_rise_scan_xs = -100.0;
  realtime last_rise_core = -100.0;
  realtime core_period = 0.0;
  int core_rises = 0;
  bit phase_check = 1'b0;

  always @(posedge clk_a) last_rise_a = $realtime;
  always @(posedge clk_b) last_rise_b = $realtime;
  always @(posedge clk_scan) begin
    last_rise_scan = $realtime;
    last_rise_scan_xs = $realtime;
  end
  always @(posedge clk_xs) last_rise_xs = $realtime;

  always @(clk_core) begin
    if ($isunknown(clk_core) && phase_check) begin
      fail("clk_core unknown");
    end
    if (phase_check && last_edge_core >= 0.0 && $realtime - last_edge_core < MIN_PHASE) begin
      fail($sformatf("clk_core phase of %0.3f ns (clk_a %b clk_b %b clk_scan %b a_on %b b_on %b rst %b)", $realtime - last_edge_core, clk_a, clk_b, clk_scan, a_on, b_on, rst_core_n));
    end
    last_edge_core = $realtime;
  end

  // every rising edge comes from the enabled source at that instant
  always @(posedge clk_core) begin
    #0;
    core_rises++;
    core_period = $realtime - last_rise_core;
    last_rise_core = $realtime;
    if (!phase_check) begin
    end else if (scan_mode) begin
      if (last_rise_scan != $realtime) fail("clk_core edge not from clk_scan");
    end else if (last_rise_a != $realtime && last_rise_b != $realtime) begin
      fail("clk_core edge from neither rate clock");
    end
  end

  always @(posedge clk_xs_tree) begin
    #0;
    if (phase_check && (scan_mode ? last_rise_scan_xs != $realtime : last_rise_xs != $realtime)) begin
      fail("clk_xs_tree edge from the wrong clock");
    end
  end

  always @(a_on or b_on) begin
    if (phase_check && a_on === 1'b1 && b_on === 1'b1) fail("both rate gates enabled");
  end

  // the drain lasts two clk_core cycles before the select moves
  int cycles_closed = 0;
  always @(posedge clk_core) begin
    if (ports_open) begin
      cycles_closed <= 0;
    end else begin
      cycles_closed <= cycles_closed + 1;
    end
  end

  always @(sel_b) begin
    if (phase_check && rst_core_n && core_rst_n && cycles_closed < 2) begin
      fail($sformatf("select moved %0d cycles after the ports closed", cycles_closed));
    end
  end

  // the requests reach ports_open through two registers
  logic [1:0] req_seen;
  logic [1:0] fabric_seen;
  logic [1:0] init_seen;

  always @(posedge clk_core) begin
    req_seen <= {req_seen[0], ccu_rate_req};
    fabric_seen <= {fabric_seen[0], ccu_fabric_rate};
    init_seen <= {init_seen[0], init_done};
    if (core_rst_n && ports_open && (req_seen[1] != rate_ack || fabric_seen[1] != rate_ack || !init_seen[0])) begin
      fail("ports open while the rates disagree");
    end
  end

  // controller side of the handshake
  task automatic switch_to(bit rate);
    realtime started;
    ccu_rate_req = rate;
    started = $realtime;
    wait (rate_ack == rate);
    if (sel_b !== rate) fail("acknowledged with the other select");
    if (rate ? !(b_on && !a_on) : !(a_on && !b_on)) fail("acknowledged before the new clock ran alone");
    repeat (3) @(posedge clk_core);
    if (ports_open) fail("ports open before the fabric moved");
    ccu_fabric_rate = rate;
    repeat (4) @(posedge clk_core);
    if (!ports_open) fail("ports closed after the switch");
    repeat (3) @(posedge clk_core);
    if (core_period < (rate ? PERIOD_B : PERIOD_A) - 0.001 || core_period > (rate ? PERIOD_B : PERIOD_A) + 0.001) begin
      fail($sformatf("clk_core period %0.3f ns after the switch to rate %0d", core_period, rate));
    end
    $display("%t switched to rate %0d in %0.1f ns", $realtime, rate, $realtime - started);
  endtask

  task automatic check_known();
    if ($isunknown({a_on, b_on, sel_b, rate_ack, ports_open, die_reset, core_rst_n, a_rst_n, b_rst_n})) begin
      fail("control signal unknown after reset");
    end
  endtask

  task automatic start_up();
    init_done = 1'b0;
    #(20.0 + $urandom_range(100, 0) * 0.01);
    rst_core_n = 1'b1;
    rst_xs_n = 1'b1;
    phase_check = 1'b1;
    repeat (4) @(posedge clk_core);
    check_known();
    if (!die_reset) fail("die_reset low before init_done");
    repeat (20) @(posedge clk_core);
    init_done = 1'b1;
    repeat (2) @(posedge clk_core);
    if (die_reset) fail("die_reset high after init_done");
  endtask

  // reset pulse at a random moment
  task automatic core_reset_pulse(bit short_pulse);
    int rises_before;
    #($urandom_range(1000, 0) * 0.001);
    rst_core_n = 1'b0;
    init_done = 1'b0;
    ccu_rate_req = 1'b0;
    ccu_fabric_rate = 1'b0;
    rises_before = core_rises;
    if (short_pulse) begin
      #($urandom_range(1000, 100) * 0.001);
      rst_core_n = 1'b1;
      #20.0;
    end else begin
      #(10.0 + $urandom_range(100, 0) * 0.01);
      if (core_rises - rises_before < 5) fail("clk_core stopped during a core reset");
    end
    if (!a_on || b_on) fail("core reset left the rate A gate off");
    rst_core_n = 1'b0;
    #2.0;
    start_up();
    if (rate_ack || sel_b) fail("rate not back to A after a core reset");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "req_b") begin
      ccu_rate_req = 1'b1;
    end
    #0.001;
    rst_core_n = 1'b0;
    rst_xs_n = 1'b0;
    start_up();

    case (test_name)
      "req_b": begin
        wait (rate_ack);
        check_known();
        ccu_fabric_rate = 1'b1;
        repeat (5) @(posedge clk_core);
        if (!ports_open) fail("ports closed after the start-up switch");
        switch_to(1'b0);
      end
      "reset_in_b": begin
        for (int i = 0; i < 12; i++) begin
          switch_to(1'b1);
          core_reset_pulse(i[0]);
        end
      end
      default: begin
        for (int i = 0; i < 12; i++) begin
          #($urandom_range(3000, 0) * 0.01);
          switch_to(1'b1);
          #($urandom_range(3000, 0) * 0.01);
          switch_to(1'b0);
        end
        core_reset_pulse(1'b0);
        switch_to(1'b1);
        switch_to(1'b0);

        // scan mode
        scan_mode = 1'b1;
        phase_check = 1'b0;
        repeat (4) @(posedge clk_scan);
        phase_check = 1'b1;
        repeat (3) @(posedge clk_core);
        if (core_period < PERIOD_SCAN - 0.001 || core_period > PERIOD_SCAN + 0.001) begin
          fail("clk_core does not follow clk_scan in scan mode");
        end
        scan_en = 1'b1;
        repeat (3) @(posedge clk_core);
        scan_en = 1'b0;
        scan_mode = 1'b0;
        phase_check = 1'b0;
        repeat (2) @(posedge clk_scan);
        phase_check = 1'b1;
        repeat (5) @(posedge clk_core);
        if (core_period < PERIOD_A - 0.001 || core_period > PERIOD_A + 0.001) begin
          fail("clk_core does not return to clk_a after scan mode");
        end
      end
    endcase

    repeat (10) @(posedge clk_core);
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
    #20000.0;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
