`timescale 1ns/1ps

`include "probes.svh"

module rate_switch_layout_tb;

  import bistre_sc_tb_pkg::*;
  import bistre_sc_scoreboard_pkg::*;

  localparam realtime EXCHANGE_TAIL = 10.0;
  localparam int ROUNDING_PS = 2;

  int phase_ps;
  int sample_ps;
  int min_phase_ps;
  real clk_a_period_ps;
  string corner;

  initial begin
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
    if (!$value$plusargs("sample_ps=%d", sample_ps)) sample_ps = 200;
    if (!$value$plusargs("corner=%s", corner)) corner = "none";
    if (!$value$plusargs("clk_a_period_ps=%f", clk_a_period_ps)) clk_a_period_ps = 1000.0;
    if (!$value$plusargs("min_phase_ps=%d", min_phase_ps)) min_phase_ps = 500;
  end

  // clocks
  // The edges of clk_a and clk_b are placed on absolute times, so that a
  // period such as 888.9 ps or 1333.3 ps does not drift by the rounding of
  // each half period to the 1 ps precision. clk_a then has phases of 444 and
  // 445 ps at speed grade 1125.
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_xs = 1'b0;

  initial begin
    longint half_periods;
    #1.0;
    half_periods = 0;
    forever begin
      half_periods++;
      #(1.0 + half_periods * clk_a_period_ps / 2000.0 - $realtime);
      clk_a = ~clk_a;
    end
  end

  initial begin
    realtime start;
    longint half_periods;
    #0;
    start = 1.0 + phase_ps / 1000.0;
    half_periods = 0;
    #(start);
    forever begin
      clk_b = ~clk_b;
      half_periods++;
      #(start + half_periods * 0.66665 - $realtime);
    end
  end

  initial begin
    #0.23;
    forever #0.44445 clk_xs = ~clk_xs;
  end

  // routed netlist
  logic rst_core_n = 1'b0;
  logic rst_xs_n = 1'b0;
  logic die_valid[NUM_DIES];
  logic [127:0] die_data[NUM_DIES];
  logic die_ready[NUM_DIES];
  logic die_reset;
  logic egr_valid;
  logic [255:0] egr_data;
  logic egr_credit;
  logic egr_reset;
  logic ccu_rate_req;
  logic ccu_rate_ack;
  logic ccu_fabric_rate;
  logic [15:0] scan_out;
  logic fabric_clk;
  logic target_rate = 1'b0;

  bistre_sc dut (
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .clk_xs          (clk_xs),
    .clk_scan        (1'b0),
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
    .egr_credit      (egr_credit),
    .egr_reset       (egr_reset),
    .ccu_rate_req    (ccu_rate_req),
    .ccu_rate_ack    (ccu_rate_ack),
    .ccu_fabric_rate (ccu_fabric_rate),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // dies, home and clock controller
  // The dies and the home act on copies of their clocks 200 ps late, because
  // they sample ready and the egress word at the falling edge, and the routed
  // outputs at ss can still be moving there.
  logic fabric_late = 1'b0;
  logic xs_late = 1'b0;

  always @(fabric_clk) begin
    fabric_late <= #(sample_ps * 1ps) fabric_clk;
  end

  always @(clk_xs) begin
    xs_late <= #(sample_ps * 1ps) clk_xs;
  end

  for (genvar die = 0; die < NUM_DIES; die++) begin : gen_die
    die_driver #(.PORT(die)) u_die (
      .fabric_clk (fabric_late),
      .die_reset  (die_reset),
      .ready      (die_ready[die]),
      .valid      (die_valid[die]),
      .data       (die_data[die])
    );
  end

  home_agent u_home (
    .clk_xs     (xs_late),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .egr_reset  (egr_reset),
    .egr_credit (egr_credit)
  );

  clock_controller u_ccu (
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .rst_core_n      (rst_core_n),
    .target_rate     (target_rate),
    .ccu_rate_ack    (ccu_rate_ack),
    .fabric_clk      (fabric_clk),
    .ccu_rate_req    (ccu_rate_req),
    .ccu_fabric_rate (ccu_fabric_rate)
  );

  // exchange window
  // A phase is counted to the exchange from the request until 10 ns after the
  // acknowledge, which covers both gates and the synchronizers behind them.
  realtime exchange_end;
  bit in_exchange;

  always @(ccu_rate_req or ccu_rate_ack) begin
    if (ccu_rate_req !== ccu_rate_ack) begin
      in_exchange = 1;
      exchange_end = 0.0;
    end else if (in_exchange) begin
      exchange_end = $realtime + EXCHANGE_TAIL;
    end
  end

  function automatic bit exchange_now();
    if (in_exchange && exchange_end > 0.0 && $realtime > exchange_end) begin
      in_exchange = 0;
    end
    return in_exchange;
  endfunction

  // phase measurement at the mux output and at the leaf
  wire [1:0] probe = {`RATE_LEAF_CLOCK, `RATE_MUX_OUTPUT};
  string probe_name[2] = '{"mux output", "leaf clock"};
  string probe_key[2] = '{"mux_output", "leaf_clock"};
  bit measuring;
  longint last_edge_ps[2];
  int edges[2];
  int short_phases;
  longint shortest_ps[2][2][2];
  realtime shortest_at[2][2][2];

  initial begin
    measuring = 0;
    short_phases = 0;
    in_exchange = 0;
    for (int p = 0; p < 2; p++) begin
      edges[p] = 0;
      for (int level = 0; level < 2; level++) begin
        for (int window = 0; window < 2; window++) begin
          shortest_ps[p][level][window] = 1000000;
        end
      end
    end
  end

  function automatic void phase_edge(int p, logic value);
    longint now_ps = longint'($realtime * 1000.0 + 0.5);
    int level;
    int window;
    longint width;
    if (!measuring) begin
      return;
    end
    if (value !== 1'b0 && value !== 1'b1) begin
      short_phases++;
      bench_error($sformatf("%s is unknown", probe_name[p]));
      return;
    end
    if (edges[p] == 0 && value !== 1'b1) begin
      return;
    end
    if (edges[p] > 0) begin
      level = value === 1'b1 ? 0 : 1;
      window = exchange_now();
      width = now_ps - last_edge_ps[p];
      if (width < shortest_ps[p][level][window]) begin
        shortest_ps[p][level][window] = width;
        shortest_at[p][level][window] = $realtime;
      end
      if (width < min_phase_ps) begin
        short_phases++;
        if (short_phases <= 10) begin
          $display("FAIL %s phase %0d ps: %s %s phase of %0d ps ending at %0.3f ns (%s)", corner, phase_ps,
                   probe_name[p], level ? "high" : "low", width, $realtime, window ? "exchange" : "steady");
        end
      end
    end
    edges[p]++;
    last_edge_ps[p] = now_ps;
  endfunction

  for (genvar p = 0; p < 2; p++) begin : gen_probe
    always @(probe[p]) begin
      phase_edge(p, probe[p]);
    end
  end

  // output settling after the clock edge at the ports
  realtime fabric_rise;
  realtime xs_rise;
  realtime ready_latest;
  realtime egress_latest;

  initial begin
    ready_latest = 0.0;
    egress_latest = 0.0;
  end

  always @(posedge fabric_clk) fabric_rise = $realtime;
  always @(posedge clk_xs) xs_rise = $realtime;

  for (genvar die = 0; die < NUM_DIES; die++) begin : gen_ready
    always @(die_ready[die]) begin
      if (measuring && $realtime - fabric_rise > ready_latest) ready_latest = $realtime - fabric_rise;
    end
  end

  always @(egr_valid or egr_data) begin
    if (measuring && $realtime - xs_rise > egress_latest) egress_latest = $realtime - xs_rise;
  end

  // traffic
  task automatic wait_cycles(int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  // Up to eight snoops are issued a cycle while the dies hold fewer than 12
  // flits each on average, so that valid stays high on nearly every port.
  bit traffic_on;
  longint port_cycles;
  longint valid_cycles;
  longint transfers;

  initial begin
    traffic_on = 0;
    port_cycles = 0;
    valid_cycles = 0;
    transfers = 0;
  end

  always @(posedge fabric_late) begin
    if (traffic_on) begin
      for (int die = 0; die < NUM_DIES; die++) begin
        port_cycles++;
        valid_cycles += die_valid[die] === 1'b1;
        transfers += die_valid[die] === 1'b1 && die_ready[die] === 1'b1;
      end
    end
  end

  task automatic random_traffic(int cycles, int line_percent, int depth);
    traffic_on = 1;
    repeat (cycles) begin
      @(negedge fabric_clk);
      if (die_reset === 1'b0) begin
        for (int attempt = 0; attempt < 8; attempt++) begin
          if (queued_flits() < depth * NUM_DIES) begin
            void'(home.issue_random_snoop(line_percent, 8, -1));
          end
        end
      end
    end
    traffic_on = 0;
  endtask

  task automatic wait_rate(bit rate);
    int waited = 0;
    while ((ccu_rate_ack !== rate || ccu_fabric_rate !== rate) && waited < 400) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (ccu_rate_ack !== rate || ccu_fabric_rate !== rate) begin
      bench_error($sformatf("rate switch to %s did not complete", rate ? "B" : "A"));
    end
    scoreboard.rate_in_effect = rate;
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while ((queued_flits() > 0 || scoreboard.outstanding_required() > 0) && waited < limit) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (queued_flits() > 0) begin
      bench_error($sformatf("%0d flits could not be sent", queued_flits()));
    end
    if (scoreboard.outstanding_required() > 0) begin
      scoreboard.report_missing();
    end
  endtask

  // run
  int stay_cycles;

  initial begin
    #20000.0;
    bench_error("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("stay_cycles=%d", stay_cycles)) stay_cycles = 300;
    home = new();
    scoreboard = new();
    home.seed_random(1);
    scoreboard.reset_model();
    home.reset_home(1);
    bench_started = 0;
    error_count = 0;

    rst_core_n = 1'b0;
    rst_xs_n = 1'b0;
    #30.0;
    @(negedge clk_a);
    rst_core_n = 1'b1;
    @(negedge clk_xs);
    rst_xs_n = 1'b1;
    wait_cycles(4);
    bench_started = 1;
    @(posedge `RATE_MUX_OUTPUT);
    measuring = 1;
    while (die_reset !== 1'b0) begin
      @(negedge fabric_clk);
    end

    fork
      random_traffic(3 * stay_cycles, 25, 12);
      begin
        wait_cycles(stay_cycles);
        target_rate = 1'b1;
        wait_rate(1);
        wait_cycles(stay_cycles);
        target_rate = 1'b0;
        wait_rate(0);
      end
    join
    drain(5000);
    if (u_ccu.switches != 2) begin
      bench_error($sformatf("the fabric switched %0d times, not twice", u_ccu.switches));
    end
    if (home.outstanding_snoops() != 0) begin
      bench_error($sformatf("%0d snoops never completed", home.outstanding_snoops()));
    end
    finish_run();
  end

  task automatic finish_run();
    scoreboard.report("rate_switch_layout");
    $display("GRADE %s %0d: clk_a period %0.1f ps, shortest phase allowed %0d ps", corner, phase_ps, clk_a_period_ps,
             min_phase_ps);
    for (int p = 0; p < 2; p++) begin
      $display("PHASES %s %0d %s: steady high %0d low %0d exchange high %0d low %0d edges %0d", corner, phase_ps,
               probe_key[p], shortest_ps[p][1][0], shortest_ps[p][0][0],
               shortest_ps[p][1][1], shortest_ps[p][0][1], edges[p]);
    end
    // a phase of the exchange that is shorter than every phase of the same
    // level outside it is a pulse that the switch made
    for (int p = 0; p < 2; p++) begin
      for (int level = 0; level < 2; level++) begin
        if (shortest_ps[p][level][1] < shortest_ps[p][level][0] - ROUNDING_PS) begin
          $display("SWITCH PULSE %s %0d: %s %s phase of %0d ps at %0.3f ns, shortest outside the exchange %0d ps",
                   corner, phase_ps, probe_name[p], level ? "high" : "low", shortest_ps[p][level][1],
                   shortest_at[p][level][1], shortest_ps[p][level][0]);
        end
      end
    end
    $display("TRAFFIC %s %0d: valid on %0d%% of port cycles, %0d.%02d transfers a cycle", corner, phase_ps,
             port_cycles ? 100 * valid_cycles / port_cycles : 0, 8 * transfers / (port_cycles ? port_cycles : 1),
             (800 * transfers / (port_cycles ? port_cycles : 1)) % 100);
    $display("OUTPUTS %s %0d: ready settles %0d ps after the fabric clock, the egress word %0d ps after clk_xs",
             corner, phase_ps, longint'(ready_latest * 1000.0), longint'(egress_latest * 1000.0));
    if (edges[0] < 100 || edges[1] < 100) begin
      bench_error("too few clock edges measured");
    end
    if (short_phases != 0) begin
      bench_error($sformatf("%0d phases under %0d ps", short_phases, min_phase_ps));
    end
    if (error_count == 0) begin
      $display("RATE SWITCH LAYOUT PASS %s %0d", corner, phase_ps);
      $finish;
    end else begin
      $display("RATE SWITCH LAYOUT FAIL %s %0d", corner, phase_ps);
      $fatal(1, "%0d errors", error_count);
    end
  endtask

endmodule
