`timescale 1ns/1ps

module bistre_sc_tb;

  import bistre_sc_tb_pkg::*;
  import bistre_sc_scoreboard_pkg::*;

  // clocks, asynchronous to each other
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_xs = 1'b0;
  logic clk_scan = 1'b0;
  realtime half_a = 0.5;

  initial begin
    #0.1;
    forever #(half_a) clk_a = ~clk_a;
  end

  initial begin
    #0.37;
    forever #0.66665 clk_b = ~clk_b;
  end

  // clk_xs can be stopped low, as the link may stop it
  bit xs_running = 1;

  initial begin
    #0.23;
    forever begin
      #0.44445;
      clk_xs = ~clk_xs & xs_running;
    end
  end

  initial begin
    #1.1;
    forever #5.0 clk_scan = ~clk_scan;
  end

  // design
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
  for (genvar die = 0; die < NUM_DIES; die++) begin : gen_die
    die_driver #(.PORT(die)) u_die (
      .fabric_clk (fabric_clk),
      .die_reset  (die_reset),
      .ready      (die_ready[die]),
      .valid      (die_valid[die]),
      .data       (die_data[die])
    );
  end

  home_agent u_home (
    .clk_xs     (clk_xs),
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

  // port rules
  longint cycle;
  bit any_ready;

  always @(negedge fabric_clk) begin
    cycle++;
    any_ready = 0;
    for (int die = 0; die < NUM_DIES; die++) begin
      if (bench_started && die_ready[die] !== 1'b0 && die_ready[die] !== 1'b1) begin
        bench_error($sformatf("die%0d_ready is unknown", die));
      end
      any_ready |= die_ready[die] === 1'b1;
    end
    if (bench_started) begin
      if (die_reset !== 1'b0 && die_reset !== 1'b1) begin
        bench_error("die_reset is unknown");
      end
      if (ccu_rate_ack !== 1'b0 && ccu_rate_ack !== 1'b1) begin
        bench_error("ccu_rate_ack is unknown");
      end
      if (egr_reset !== 1'b0 && egr_reset !== 1'b1) begin
        bench_error("egr_reset is unknown");
      end
      if (any_ready && (die_reset === 1'b1 || rst_core_n === 1'b0)) begin
        bench_error("a die port is ready during a core reset or while die_reset is high");
      end
      // flits sent just after a request are in flight and still taken
      if (any_ready && (ccu_rate_ack !== ccu_fabric_rate ||
                        (ccu_rate_req !== ccu_rate_ack && u_ccu.cycles_since_request > 3))) begin
        bench_error("a die port is ready while the block and the fabric have not agreed on the rate");
      end
    end
  end

  // egr_reset from the assertion of either reset
  int reset_low_edges;

  always @(negedge clk_xs) begin
    if (rst_core_n === 1'b0 || rst_xs_n === 1'b0) begin
      reset_low_edges++;
    end else begin
      reset_low_edges = 0;
    end
    if (bench_started && reset_low_edges >= 2 && egr_reset !== 1'b1) begin
      bench_error("egr_reset is low while a reset is asserted");
    end
  end

  // egr_reset no earlier than the fifth clk_core edge after the release
  // The write side leaves reset at the fourth edge and the read side follows it, so an earlier fall means
  // that the read side ran ahead. Edges are counted on the fabric clock, so the rule is skipped while the
  // block and the fabric disagree on the rate. An edge in the time step of the release counts, since the
  // simulators order the two differently.
  int release_edges;
  bit release_armed;
  realtime release_time;
  realtime last_fabric_edge;
  int egress_releases_checked;
  int earliest_release_edges = 100;

  function automatic bit rate_stable();
    return ccu_rate_req === ccu_rate_ack && ccu_rate_ack === ccu_fabric_rate;
  endfunction

  always @(rst_core_n or rst_xs_n) begin
    release_armed = rst_core_n === 1'b1 && rst_xs_n === 1'b1 && rate_stable();
    release_time = $realtime;
    release_edges = last_fabric_edge == $realtime;
  end

  always @(posedge fabric_clk) begin
    last_fabric_edge = $realtime;
    if (release_armed) begin
      release_edges = $realtime == release_time ? 1 : release_edges + 1;
      release_armed = rate_stable() && release_edges < 100;
    end
  end

  always @(negedge egr_reset) begin
    if (release_armed && bench_started) begin
      egress_releases_checked++;
      if (release_edges < earliest_release_edges) earliest_release_edges = release_edges;
      if (release_edges < 5) begin
        bench_error($sformatf("egr_reset fell %0d clk_core edges after the reset, before the egress write side left it",
                              release_edges));
      end
    end
    release_armed = 0;
  end

  // Ready, die_reset and ccu_rate_ack are clk_core registers, so each edge of theirs shows which
  // clock the block runs on. Readies must rise on the fabric clock and the acknowledgment on the
  // clock of the rate that it reports.
  realtime rise_a;
  realtime rise_b;
  realtime rise_fabric;

  always @(posedge clk_a) rise_a = $realtime;
  always @(posedge clk_b) rise_b = $realtime;
  always @(posedge fabric_clk) rise_fabric = $realtime;

  function automatic bit on_edge(realtime rise);
    return $realtime - rise < 0.0005;
  endfunction

  for (genvar die = 0; die < NUM_DIES; die++) begin : gen_ready_edge
    always @(posedge die_ready[die]) begin
      if (bench_started && rst_core_n === 1'b1 && !on_edge(rise_fabric)) begin
        bench_error($sformatf("die%0d_ready rose away from an edge of the fabric clock", die));
      end
    end
  end

  always @(negedge die_reset) begin
    if (bench_started && rst_core_n === 1'b1 && !on_edge(rise_fabric)) begin
      bench_error("die_reset fell away from an edge of the fabric clock");
    end
  end

  realtime rate_changed;

  always @(ccu_rate_ack) begin
    rate_changed = $realtime;
    if (bench_started && rst_core_n === 1'b1 && ccu_rate_ack === 1'b1 && !on_edge(rise_b)) begin
      bench_error("ccu_rate_ack rose before clk_core ran on clk_b");
    end
    if (bench_started && rst_core_n === 1'b1 && ccu_rate_ack === 1'b0 && !on_edge(rise_a)) begin
      bench_error("ccu_rate_ack fell before clk_core ran on clk_a");
    end
  end

  // run control
  // A run may name several tests, separated by commas, which follow each other in one simulation.
  string test;
  string tests[$];
  bit long_run;
  int seed;
  int tag_counter;

  function automatic void split_tests();
    int start = 0;
    tests.delete();
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
    end
    long_run = 0;
    foreach (tests[i]) long_run |= tests[i] == "counters";
  endfunction

  task automatic setup();
    home = new();
    scoreboard = new();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", half_a)) half_a = half_a / 2.0;
    core_period = 2.0 * half_a;
    split_tests();
    home.seed_random(seed + tests[0].len() * 1000 + int'(tests[0][0]) * 77);
    scoreboard.reset_model();
    home.reset_home(seed);
    for (int die = 0; die < NUM_DIES; die++) begin
      die_queue[die].delete();
    end
    bench_started = 0;
    error_count = 0;
    gap_percent = 0;
    stalled_cycles = 0;
    core_reset_pending = 0;
    cycle = 0;
    tag_counter = 1;
    if (tests[0] == "rate_b") begin
      target_rate = 1'b1;
    end
  endtask

  initial begin
    #200000.0;
    if (long_run) #1000000.0;
    bench_error("watchdog: the run did not finish");
    finish_run();
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge fabric_clk);
  endtask

  task automatic wait_until_ready(int limit);
    int waited = 0;
    while (die_reset !== 1'b0 && waited < limit) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (die_reset !== 1'b0) begin
      bench_error("die_reset did not fall after the reset");
    end
  endtask

  // nothing is judged before both resets have acted
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_xs_n = 1'b0;
    #30.0;
    @(negedge clk_a);
    rst_core_n = 1'b1;
    @(negedge clk_xs);
    rst_xs_n = 1'b1;
    wait_cycles(4);
    if (die_reset !== 1'b1) begin
      bench_error("die_reset is not high while the records are initialized");
    end
    bench_started = 1;
    wait_until_ready(400);
    if (target_rate) begin
      wait_rate(1);
    end
  endtask

  task automatic wait_rate(bit rate);
    int waited = 0;
    while ((ccu_rate_ack !== rate || ccu_fabric_rate !== rate) && waited < 400) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (ccu_rate_ack !== rate || ccu_fabric_rate !== rate) begin
      bench_error($sformatf("rate switch to %0d did not complete", rate));
    end
    scoreboard.rate_in_effect = rate;
  endtask

  function automatic int next_tag();
    tag_counter = (tag_counter % 65535) + 1;
    return tag_counter;
  endfunction

  function automatic void read_register(int address);
    home.push_flit(0, home.config_read_header(address, next_tag()));
  endfunction

  function automatic void write_register(int address, int value);
    home.push_flit(0, home.config_write_header(address, value));
  endfunction

  function automatic void send_one(int id, int die, int epoch, bit line);
    home.push_partial(die, epoch, id, home.home_snoop[id].requester, home.home_snoop[id].mask,
                      home.state_of(id, die), line, home.home_snoop[id].line);
  endfunction

  // traffic generators
  task automatic random_traffic(int cycles, int line_percent, int max_dies, int bank, int depth);
    repeat (cycles) begin
      @(negedge fabric_clk);
      if (die_reset === 1'b0) begin
        for (int attempt = 0; attempt < 2; attempt++) begin
          if (queued_flits() < depth * NUM_DIES) begin
            void'(home.issue_random_snoop(line_percent, max_dies, bank));
          end
        end
      end
    end
  endtask

  task automatic wait_queues_empty(int limit);
    int waited = 0;
    while (queued_flits() > 0 && waited < limit) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (queued_flits() > 0) begin
      bench_error($sformatf("%0d flits could not be sent", queued_flits()));
    end
  endtask

  // queues empty, then time for the last partials to be judged
  task automatic barrier();
    wait_queues_empty(20000);
    wait_cycles(120);
  endtask

  task automatic drain(int limit);
    int waited = 0;
    wait_queues_empty(limit);
    while (scoreboard.outstanding_required() > 0 && waited < limit) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (scoreboard.outstanding_required() > 0) begin
      scoreboard.report_missing();
    end
  endtask

  task automatic wait_snoop(int id, int limit);
    int waited = 0;
    while (home.home_snoop[id].busy && waited < limit) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (home.home_snoop[id].busy) begin
      bench_error($sformatf("snoop %0d epoch %0d did not complete", id, home.home_snoop[id].epoch));
    end
  endtask

  task automatic check_registers();
    barrier();
    for (int address = 'h00; address < 'h50; address += 4) begin
      read_register(address);
    end
    read_register('h50);
    read_register('hfc);
    drain(5000);
  endtask

  // figures over a window of steady traffic, in fabric cycles
  task automatic measure(int cycles, output int partials_per_kcycle, output int summaries_per_kcycle);
    int partials_before = scoreboard.partials_sent;
    int summaries_before = scoreboard.summaries_seen;
    realtime start = $realtime;
    real kcycles;
    wait_cycles(cycles);
    kcycles = ($realtime - start) / core_period / 1000.0;
    partials_per_kcycle = int'(real'(scoreboard.partials_sent - partials_before) / kcycles);
    summaries_per_kcycle = int'(real'(scoreboard.summaries_seen - summaries_before) / kcycles);
  endtask

  // Port p sends its k-th partial to bank (p + k) mod 4. Every bank then always holds the heads
  // of two ports, and the pair moves on together, so all four banks take a partial every cycle.
  task automatic workload_traffic(int cycles, int depth);
    repeat (cycles) begin
      @(negedge fabric_clk);
      while (die_queue[0].size() < depth && die_queue[4].size() < depth) begin
        int ids[NUM_BANKS][2];
        bit exhausted = 0;
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          for (int group = 0; group < 2; group++) begin
            ids[bank][group] = home.pick_free_id(bank);
            if (ids[bank][group] < 0) begin
              exhausted = 1;
            end else begin
              home.open_snoop(ids[bank][group], group ? 'hf0 : 'h0f, home.random_states('hff, -1), -1);
            end
          end
        end
        if (exhausted) begin
          bench_error("workload: no free snoop ID");
          return;
        end
        for (int port = 0; port < NUM_DIES; port++) begin
          for (int step = 0; step < NUM_BANKS; step++) begin
            int id = ids[(port + step) % NUM_BANKS][port / 4];
            home.push_partial(port, home.home_snoop[id].epoch, id, home.home_snoop[id].requester,
                              home.home_snoop[id].mask, home.state_of(id, port), 0, '0);
          end
        end
      end
    end
  endtask

  task automatic run_workload();
    int partials_per_kcycle;
    int summaries_per_kcycle;
    fork
      workload_traffic(2600, 12);
      begin
        wait_cycles(400);
        measure(2000, partials_per_kcycle, summaries_per_kcycle);
      end
    join
    $display("FIGURE partials_per_kcycle %0d", partials_per_kcycle);
    $display("FIGURE summaries_per_kcycle %0d", summaries_per_kcycle);
    drain(5000);
  endtask

  // without contention, every summary within the bound of the latency specification
  task automatic run_latency();
    int worst_cycles[2] = '{0, 0};
    int bound = 9;
    void'($value$plusargs("fifo_cycle_bound=%d", bound));
    scoreboard.check_latency = 1;
    for (int i = 0; i < 60; i++) begin
      int id = home.pick_free_id(i % NUM_BANKS);
      int mask = (i < 8) ? (1 << i) : home.random_mask(8);
      int line_die = (i % 3 == 2) ? home.random_die_in(mask) : -1;
      int rank = 0;
      home.open_snoop(id, mask, home.random_states(mask, line_die), line_die);
      fifo_write_times.delete();
      // one partial a cycle, so that no two meet at the bank
      for (int die = 0; die < NUM_DIES; die++) begin
        if ((mask >> die) & 1) begin
          home.push_idle(die, rank++);
          send_one(id, die, home.home_snoop[id].epoch, die == line_die);
        end
      end
      wait_snoop(id, 200);
      if (fifo_probe_bound) begin
        fifo_latency(worst_cycles, bound);
      end
      wait_cycles(10);
    end
    scoreboard.check_latency = 0;
    $display("latency: worst dataless %0.3f ns, worst with a line %0.3f ns, bound %0.3f ns", scoreboard.worst_dataless,
             scoreboard.worst_line, 9.0 * core_period + 5.0 * xs_period);
    if (fifo_probe_bound) begin
      $display("FIGURE fifo_write_cycles_dataless %0d", worst_cycles[0]);
      $display("FIGURE fifo_write_cycles_line %0d", worst_cycles[1]);
      $display("latency: at most %0d clk_core cycles from the last header and %0d from the last beat to the summary's egress FIFO write, bound %0d",
               worst_cycles[0], worst_cycles[1], bound);
    end
  endtask

  // clk_core cycles from the last header or beat at a die port to the summary's write into the egress FIFO
  task automatic fifo_latency(ref int worst_cycles[2], input int bound);
    realtime accepted = scoreboard.last_reference;
    int kind = scoreboard.last_with_line;
    int cycles = -1;
    foreach (fifo_write_times[i]) begin
      if (cycles < 0 && fifo_write_times[i] > accepted) begin
        cycles = int'((fifo_write_times[i] - accepted) / core_period);
      end
    end
    if (cycles < 0) begin
      bench_error("latency: no egress FIFO write after the last partial");
    end else if (cycles > bound) begin
      bench_error($sformatf("latency: the summary was written into the egress FIFO %0d clk_core cycles after the last %s",
                            cycles, kind ? "beat" : "header"));
    end
    if (cycles > worst_cycles[kind]) begin
      worst_cycles[kind] = cycles;
    end
  endtask

  // lines on many ports at once, beats split by idle cycles, egress reads meanwhile
  task automatic run_lanes();
    gap_percent = 20;
    random_traffic(1500, 70, 3, -1, 10);
    gap_percent = 0;
    // two owners start their beats in the same cycle, so both want lane 0
    for (int round = 0; round < 30; round++) begin
      for (int pair = 0; pair < 4; pair++) begin
        int id = home.pick_free_id(pair);
        int mask = (3 << (2 * pair));
        home.open_snoop(id, mask, home.random_states(mask, 2 * pair), 2 * pair);
        home.send_partials(id, mask);
        id = home.pick_free_id((pair + 1) % NUM_BANKS);
        home.open_snoop(id, mask, home.random_states(mask, 2 * pair + 1), 2 * pair + 1);
        home.send_partials(id, mask);
      end
      wait_cycles(6);
    end
    drain(20000);
  endtask

  task automatic run_banks();
    int partials_per_kcycle;
    int summaries_per_kcycle;
    // every port on one bank, lines included
    random_traffic(1200, 30, 8, 2, 8);
    drain(20000);
    // single-die snoops to one bank, which must still complete one a cycle
    fork
      begin
        repeat (1800) begin
          @(negedge fabric_clk);
          for (int die = 0; die < NUM_DIES; die++) begin
            if (die_queue[die].size() < 3) begin
              int id = home.pick_free_id(1);
              if (id >= 0) begin
                home.open_snoop(id, 1 << die, home.random_states(1 << die, -1), -1);
                home.send_partials(id, 1 << die);
              end
            end
          end
        end
      end
      begin
        wait_cycles(400);
        measure(1000, partials_per_kcycle, summaries_per_kcycle);
        egress_restart();
      end
    join
    $display("banks: single-die snoops to one bank, %0d partials and %0d summaries per kcycle", partials_per_kcycle,
             summaries_per_kcycle);
    if (summaries_per_kcycle < 990) begin
      bench_error("one bank does not complete a single-die snoop every cycle");
    end
    retry_lost();
    drain(20000);
  endtask

  // The stream of single-die snoops to one bank is limited by the egress, one summary a cycle. An egress
  // reset stops it, and once the write side is out of reset the completion queue must again be emptied
  // one summary a cycle, so the ports take one partial in every cycle from the first one after the pause.
  task automatic egress_restart();
    int taken;
    int idle = 0;
    int paused = 0;
    int resumed_at = -1;
    int missed = 0;
    xs_reset(6.0);
    taken = scoreboard.partials_sent;
    for (int step = 0; step < 120; step++) begin
      @(negedge fabric_clk);
      if (scoreboard.partials_sent != taken) begin
        if (resumed_at < 0 && idle >= 2) begin
          resumed_at = step;
          paused = idle;
        end
        idle = 0;
      end else begin
        idle++;
        if (resumed_at >= 0 && step - resumed_at <= 60) begin
          missed++;
          if (missed == 1) begin
            bench_error($sformatf("no partial taken %0d cycles after the ports resumed from an egress reset",
                                  step - resumed_at));
          end
        end
      end
      taken = scoreboard.partials_sent;
    end
    $display("banks: egress reset, ports paused %0d cycles, then %0d of 60 cycles without a partial", paused, missed);
    if (resumed_at < 0) begin
      bench_error("the egress reset did not pause the die ports, so the restart was not seen");
    end
  endtask

  // directed cases, separated by barriers where the order of judgement matters
  function automatic bit listed(int ids[$], int id);
    foreach (ids[i]) begin
      if (ids[i] == id) return 1;
    end
    return 0;
  endfunction

  task automatic run_retries();
    int id;
    int ids[$];
    int epoch;

    // repeats on open and done records
    id = home.pick_free_id(0);
    home.open_snoop(id, 'b1110, home.random_states('b1110, 3), 3);
    home.send_partials(id, 'b0010);
    send_one(id, 1, home.home_snoop[id].epoch, 0);
    barrier();
    home.send_partials(id, 'b1100);
    wait_snoop(id, 500);
    send_one(id, 2, home.home_snoop[id].epoch, 0);
    send_one(id, 3, home.home_snoop[id].epoch, 1);
    barrier();

    // snoop repeated in its own epoch
    id = home.pick_free_id(1);
    home.open_snoop(id, 'b0111_0000, home.random_states('hff, -1), -1);
    home.send_partials(id, 'b0011_0000);
    barrier();
    home.send_partials(id, 'b0111_0000);
    wait_snoop(id, 500);

    // stale after reuse, and eight epochs ahead
    id = home.pick_free_id(2);
    home.open_snoop(id, 'b1_0001, home.random_states('hff, 4), 4);
    home.send_partials(id, 'b1_0001);
    wait_snoop(id, 500);
    epoch = home.home_snoop[id].epoch;
    home.open_snoop(id, 'b1_0001, home.random_states('hff, -1), -1);
    home.send_partials(id, 'b0_0001);
    barrier();
    send_one(id, 4, epoch, 1);
    barrier();
    home.send_partials(id, 'b1_0000);
    wait_snoop(id, 500);
    send_one(id, 0, (home.home_snoop[id].epoch + 8) % 16, 0);
    barrier();

    // retry with a partial missing
    // The dirty owner resends its line in the new epoch, and the late partial is stale.
    id = home.pick_free_id(3);
    home.open_snoop(id, 'b0110_0001, home.random_states('hff, 5), 5);
    home.send_partials(id, 'b0010_0001);
    barrier();
    epoch = home.home_snoop[id].epoch;
    home.retry_snoop(id);
    wait_snoop(id, 500);
    send_one(id, 6, epoch, 0);
    barrier();

    // reuse seven epochs on, stale seven behind
    id = home.pick_free_id(0);
    home.open_snoop(id, 'b1000_0010, home.random_states('hff, -1), -1);
    home.send_partials(id, 'b1000_0010);
    wait_snoop(id, 500);
    epoch = home.home_snoop[id].epoch;
    home.home_snoop[id].epoch = (home.home_snoop[id].epoch + 6) % 16;
    home.open_snoop(id, 'b1000_0010, home.random_states('hff, 7), 7);
    home.send_partials(id, 'b1000_0010);
    wait_snoop(id, 500);
    send_one(id, 1, epoch, 0);
    barrier();

    // epoch wrap on one ID
    id = home.pick_free_id(1);
    for (int round = 0; round < 20; round++) begin
      int mask = home.random_mask(4);
      int line_die = (round % 4 == 1) ? home.random_die_in(mask) : -1;
      home.open_snoop(id, mask, home.random_states(mask, line_die), line_die);
      home.send_partials(id, mask);
      wait_snoop(id, 500);
    end

    // protocol errors
    id = home.pick_free_id(2);
    home.open_snoop(id, 'b0000_1110, home.random_states('hff, 1), 1);
    send_one(id, 0, home.home_snoop[id].epoch, 1);
    home.send_partials(id, 'b0000_0010);
    barrier();
    send_one(id, 5, home.home_snoop[id].epoch, 0);
    send_one(id, 2, home.home_snoop[id].epoch, 1);
    barrier();
    home.push_partial(3, home.home_snoop[id].epoch, id, home.home_snoop[id].requester, 'b0000_1111, STATE_S, 0, '0);
    wait_snoop(id, 500);

    // reuse of IDs whose last line pointers now serve other snoops
    for (int i = 0; i < 40; i++) begin
      id = home.pick_free_id(i % NUM_BANKS);
      ids.push_back(id);
      home.open_snoop(id, 'b0000_0011 << (i % 7), home.random_states('hff, i % 7), i % 7);
      home.send_partials(id, 'b0000_0011 << (i % 7));
    end
    drain(5000);
    for (int i = 0; i < 40; i++) begin
      // new IDs only, so that the first forty can be reused below
      do begin
        id = home.pick_free_id(i % NUM_BANKS);
      end while (listed(ids, id));
      ids.push_back(id);
      home.open_snoop(id, 'b0000_0011 << (i % 7), home.random_states('hff, (i % 7) + 1), (i % 7) + 1);
      home.send_partials(id, 'b0000_0010 << (i % 7));
    end
    barrier();
    for (int i = 0; i < 40; i++) begin
      home.open_snoop(ids[i], 'b0000_0101 << (i % 6), home.random_states('hff, -1), -1);
      home.send_partials(ids[i], 'b0000_0101 << (i % 6));
    end
    for (int i = 0; i < 60; i++) begin
      if (home.line_snoops_outstanding < LINE_BOUND) begin
        void'(home.issue_random_snoop(100, 3, i % NUM_BANKS));
      end
    end
    drain(10000);
    for (int i = 40; i < 80; i++) begin
      home.send_partials(ids[i], 'b0000_0001 << ((i - 40) % 7));
    end
    drain(10000);
  endtask

  // 108 line snoops open, with stale and repeated line headers in flight
  task automatic run_pointers();
    int ids[$];
    int outstanding = home.line_snoops_outstanding;
    for (int i = 0; i < LINE_BOUND; i++) begin
      int owner = i % NUM_DIES;
      int other = (owner + 1 + i / NUM_DIES % 7) % NUM_DIES;
      int id = home.pick_free_id(i % NUM_BANKS);
      ids.push_back(id);
      home.open_snoop(id, (1 << owner) | (1 << other), home.random_states('hff, owner), owner);
      home.send_partials(id, 1 << owner);
    end
    if (home.line_snoops_outstanding != LINE_BOUND) begin
      bench_error("pointers: the home does not hold 108 line snoops");
    end
    barrier();
    // repeats on the first third, stale headers on the second, retries on the last
    for (int i = 0; i < 36; i++) begin
      send_one(ids[i], home.home_snoop[ids[i]].line_die, home.home_snoop[ids[i]].epoch, 1);
    end
    for (int i = 36; i < 72; i++) begin
      send_one(ids[i], home.home_snoop[ids[i]].line_die, (home.home_snoop[ids[i]].epoch + 15) % 16, 1);
      send_one(ids[i], home.home_snoop[ids[i]].line_die, (home.home_snoop[ids[i]].epoch + 12) % 16, 1);
    end
    for (int i = 72; i < LINE_BOUND; i++) begin
      home.retry_snoop(ids[i]);
    end
    barrier();
    for (int i = 0; i < 72; i++) begin
      home.send_partials(ids[i], home.home_snoop[ids[i]].mask & ~(1 << home.home_snoop[ids[i]].line_die));
    end
    drain(20000);
    if (home.line_snoops_outstanding != outstanding) begin
      bench_error("pointers: line snoops still outstanding");
    end
  endtask

  task automatic run_config();
    int summaries_before;
    // register access on port 0, one write with address bits 1:0 set
    write_register('h05, 'h5a5a_1234);
    read_register('h04);
    read_register('h00);
    read_register('h08);
    read_register('h60);
    write_register('h0c, 'h1111);
    write_register('h14, 'h2222);
    write_register('h70, 'h3333);
    read_register('h0c);
    read_register('h14);
    read_register('h70);
    drain(2000);
    // drops at the ports, all eight in one cycle
    for (int die = 0; die < NUM_DIES; die++) begin
      logic [127:0] header = home.partial_header(3, die, 0, 1 << die, 5 + die % 3, 1);
      if (die > 0) begin
        home.push_flit(die, home.config_write_header('h04, 'hdead_0000 + die));
        home.push_flit(die, home.config_read_header('h04, 100 + die));
      end
      home.push_flit(die, header);
      header[3:0] = 4'(die == 0 ? 0 : die + 3);
      home.push_flit(die, header);
      header[3:0] = 4'(die + 8);
      home.push_flit(die, header);
    end
    random_traffic(300, 20, 8, -1, 4);
    for (int i = 0; i < 10; i++) begin
      write_register('h04, int'(home.rand32()));
      read_register('h04);
      void'(home.issue_random_snoop(20, 8, -1));
    end
    drain(5000);
    check_registers();
    // CTRL enable cleared and set again
    write_register('h00, 0);
    read_register('h00);
    drain(2000);
    summaries_before = scoreboard.summaries_seen;
    for (int i = 0; i < 24; i++) begin
      int id = home.pick_free_id(i % NUM_BANKS);
      int mask = home.random_mask(7) << 1;
      home.open_snoop(id, mask, home.random_states(mask, -1), -1);
      home.send_partials(id, mask);
    end
    wait_cycles(400);
    if (scoreboard.summaries_seen != summaries_before) begin
      bench_error("summaries left while CTRL enable was clear");
    end
    write_register('h00, 1);
    read_register('h00);
    drain(5000);
    random_traffic(200, 20, 8, -1, 4);
    drain(5000);
  endtask

  task automatic run_credits();
    int stalls_before;
    int words_before;
    fork
      random_traffic(4500, 20, 8, -1, 8);
      begin
        wait_cycles(300);
        u_home.hold = 1;
        stalls_before = stalled_cycles;
        wait_cycles(2000);
        words_before = u_home.words_seen;
        wait_cycles(200);
        if (u_home.words_seen != words_before) begin
          bench_error("egress words without credits");
        end
        if (stalled_cycles - stalls_before < 4000) begin
          bench_error("credit starvation did not reach the die ports");
        end
        u_home.trickle = 16;
        u_home.hold = 0;
        wait_cycles(1500);
        u_home.trickle = 1;
      end
    join
    drain(20000);
  endtask

  // Resets assert just after a rising edge, so that no transfer is cut in half.
  task automatic core_reset(realtime width, bit aligned);
    int waited;
    int resets_before = u_home.resets_seen;
    if (!aligned) begin
      @(posedge fabric_clk);
      #0.1;
    end
    rst_core_n = 1'b0;
    core_reset_pending = 1;
    scoreboard.reset_model();
    #(width);
    @(negedge clk_a);
    rst_core_n = 1'b1;
    wait_cycles(3);
    if (die_reset !== 1'b1) begin
      bench_error("die_reset is not high after a core reset");
    end
    // pushed as die_reset falls, so that the first ready cycle carries a flit
    waited = 0;
    while (die_reset !== 1'b0 && waited < 1000) begin
      @(die_reset or posedge fabric_clk);
      waited++;
    end
    if (die_reset !== 1'b0) begin
      bench_error("die_reset did not fall after the core reset");
    end
    if (u_home.resets_seen == resets_before || core_reset_pending) begin
      bench_error("egr_reset did not rise and fall with the core reset");
    end
  endtask

  task automatic xs_reset(realtime width);
    @(posedge clk_xs);
    #0.1;
    rst_xs_n = 1'b0;
    #(width);
    rst_xs_n = 1'b1;
  endtask

  // after the egress restarts, retry the snoops whose summaries may have been lost
  task automatic retry_lost();
    int retried = 0;
    while (egr_reset !== 1'b0) @(negedge fabric_clk);
    wait_cycles(150);
    for (int id = 0; id < NUM_IDS; id++) begin
      int key = id * 16 + home.home_snoop[id].epoch;
      if (home.home_snoop[id].busy && scoreboard.may_be_lost(key)) begin
        home.retry_snoop(id);
        retried++;
      end
    end
    $display("resets: %0d snoops retried after an egress reset", retried);
  endtask

  task automatic run_resets();
    int transfers_before;
    int words_before;
    int resets_before;
    write_register('h04, 'h600d_cafe);
    fork
      random_traffic(700, 40, 8, -1, 8);
      begin
        // core reset while port 3 is inside a line
        wait_cycles(300);
        do begin
          @(posedge fabric_clk);
          #0.05;
        end while (scoreboard.beats_left[3] == 0 || scoreboard.beats_left[3] == 4);
        core_reset(12.0, 1);
        // the first cycle after die_reset falls carries a read on port 0
        transfers_before = gen_die[0].u_die.transfers;
        read_register('h04);
        read_register('h00);
        home.retry_all_outstanding();
        while (die_ready[0] !== 1'b1) @(negedge fabric_clk);
        @(posedge fabric_clk);
        #0.01;
        if (gen_die[0].u_die.transfers != transfers_before + 1) begin
          bench_error("port 0 did not take a flit in the first cycle after the core reset");
        end
      end
    join
    drain(20000);
    // egress reset alone in mid-traffic, with a single credit returned at first
    fork
      random_traffic(1500, 40, 8, -1, 8);
      begin
        wait_cycles(300);
        u_home.hold = 0;
        // cut a record with a line between its header and its second half
        while (u_home.halves_left != 2) @(negedge clk_xs);
        xs_reset(6.0);
        while (egr_reset !== 1'b1) @(negedge clk_xs);
        while (egr_reset !== 1'b0) @(negedge clk_xs);
        words_before = u_home.words_seen;
        #0.01;
        u_home.hold = 1;
        if (egr_credit !== 1'b1) begin
          bench_error("no credit in the first cycle after the egress reset");
        end
        wait_cycles(100);
        if (u_home.words_seen - words_before != 1) begin
          bench_error($sformatf("one credit returned in the first cycle gave %0d words",
                                u_home.words_seen - words_before));
        end
        u_home.hold = 0;
        retry_lost();
        wait_cycles(400);
        // a pulse shorter than a clk_xs cycle
        resets_before = u_home.resets_seen;
        xs_reset(0.3);
        retry_lost();
        if (u_home.resets_seen != resets_before + 1) begin
          bench_error("a short rst_xs_n pulse did not raise egr_reset");
        end
        if (u_home.records_cut == 0) begin
          bench_error("no egress record was cut by an egress reset");
        end
      end
    join
    drain(20000);
    // a core reset pulse shorter than a cycle, with words waiting in the egress FIFO
    fork
      random_traffic(700, 40, 8, -1, 8);
      begin
        wait_cycles(100);
        u_home.hold = 1;
        wait_cycles(200);
        core_reset(0.3, 0);
        u_home.hold = 0;
        home.retry_all_outstanding();
      end
    join
    drain(20000);
    egress_pulse_sweep();
  endtask

  task automatic run_rateswitch();
    fork
      random_traffic(2200, 25, 8, -1, 8);
      begin
        wait_cycles(400);
        target_rate = 1'b1;
        wait_rate(1);
        read_register('h08);
        wait_cycles(700);
        target_rate = 1'b0;
        wait_rate(0);
        read_register('h08);
      end
    join
    drain(20000);
    if (u_ccu.switches != 2) begin
      bench_error("the fabric did not switch twice");
    end
    egress_pulse_in_switch();
  endtask

  task automatic run_rate_b();
    read_register('h08);
    random_traffic(1500, 25, 8, -1, 8);
    drain(20000);
    // core reset in rate B with a full egress FIFO
    fork
      random_traffic(1200, 25, 8, -1, 8);
      begin
        wait_cycles(100);
        u_home.hold = 1;
        wait_cycles(300);
        core_reset(4.0, 0);
        u_home.hold = 0;
        home.retry_all_outstanding();
        wait_rate(1);
      end
    join
    drain(20000);
    egress_pulse_sweep();
  endtask

  // counterexamples of the protocol models
  int words_before_hold;

  // The egress reset leaves the credit counter at zero, so every later word waits in the egress FIFO.
  task automatic withhold_credits();
    u_home.hold = 1;
    xs_reset(6.0);
    settle_egress_reset();
    words_before_hold = u_home.words_seen;
  endtask

  task automatic settle_egress_reset();
    int waited = 0;
    while (egr_reset !== 1'b1 && waited < 20) begin
      @(negedge clk_xs);
      waited++;
    end
    if (egr_reset !== 1'b1) begin
      bench_error("egr_reset did not rise after rst_xs_n");
    end
    while (egr_reset !== 1'b0) @(negedge clk_xs);
    wait_cycles(10);
  endtask

  function automatic int snoop_key(int id, int epoch);
    return id * 16 + epoch % 16;
  endfunction

  function automatic void expect_arrivals(int key, int count, string what);
    if (scoreboard.arrived(key) != count) begin
      bench_error($sformatf("%s: snoop %0d epoch %0d arrived %0d times, expected %0d", what, key / 16, key % 16,
                            scoreboard.arrived(key), count));
    end
  endfunction

  // CE-1, summary lost in the egress FIFO at the edge of the epoch window
  task automatic lost_summary_case(int bank, int epoch, int line_die);
    int id = home.pick_free_id(bank);
    int mask = 'b1101 << bank;
    int lost_key = snoop_key(id, epoch);
    int repeats_before;
    int summaries_before;
    withhold_credits();
    scoreboard.arrivals.delete();
    home.home_snoop[id].epoch = (epoch + 15) % 16;
    home.open_snoop(id, mask, home.random_states(mask, line_die), line_die);
    home.send_partials(id, mask);
    barrier();
    if (scoreboard.expected_count(lost_key) != 1 || scoreboard.arrived(lost_key) != 0) begin
      bench_error($sformatf("CE-1: snoop %0d epoch %0d is not waiting in the egress FIFO", id, epoch));
    end
    xs_reset(6.0);
    settle_egress_reset();
    u_home.hold = 0;
    wait_cycles(100);

    // repeated in its own epoch, every partial a repeat
    repeats_before = scoreboard.repeats[bank];
    summaries_before = scoreboard.summaries_seen;
    home.send_partials(id, mask);
    barrier();
    if (scoreboard.repeats[bank] - repeats_before != popcount8(mask)) begin
      bench_error("CE-1: the model does not count each repeated partial");
    end
    if (scoreboard.summaries_seen != summaries_before) begin
      bench_error($sformatf("CE-1: %0d summaries after the repeat of snoop %0d", scoreboard.summaries_seen -
                            summaries_before, id));
    end
    check_registers();

    // retried in the next epoch
    home.retry_snoop(id);
    wait_snoop(id, 500);
    barrier();
    expect_arrivals(lost_key, 0, "CE-1 lost summary");
    expect_arrivals(snoop_key(id, epoch + 1), 1, "CE-1 retry");
  endtask

  // CE-2, completion queue at its limit while four partials enter on consecutive cycles
  task automatic full_queue_case();
    int ports[4] = '{1, 3, 5, 6};
    int phase[int];
    int port_of[int];
    int last_phase = 0;
    int last_rank[NUM_DIES];
    int rank[int];
    int count = 0;
    withhold_credits();

    // egress FIFO full and the arbiter holding a record, all from the other banks
    for (int i = 0; i < 67; i++) begin
      int id = home.pick_free_id(1 + i % 3);
      int die = i % NUM_DIES;
      home.open_snoop(id, 1 << die, home.random_states(1 << die, -1), -1);
      home.send_partials(id, 1 << die);
    end
    barrier();

    // five summaries queued in bank 0, then the bank idle
    for (int i = 0; i < 5; i++) begin
      int id = home.pick_free_id(0);
      home.open_snoop(id, 1 << 4, home.random_states(1 << 4, -1), -1);
      home.send_partials(id, 1 << 4);
      phase[id] = 0;
      port_of[id] = 4;
      rank[id] = count++;
    end
    wait_queues_empty(200);
    wait_cycles(12);

    // four single-die snoops on consecutive cycles, then enough behind them to fill the skid buffers
    for (int i = 0; i < 4; i++) begin
      int id = home.pick_free_id(0);
      home.open_snoop(id, 1 << ports[i], home.random_states(1 << ports[i], -1), -1);
      home.push_idle(ports[i], i);
      home.send_partials(id, 1 << ports[i]);
      phase[id] = i < 3 ? 1 : 2;
      port_of[id] = ports[i];
      rank[id] = count++;
    end
    wait_cycles(8);
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < 4; i++) begin
        int id = home.pick_free_id(0);
        home.open_snoop(id, 1 << ports[i], home.random_states(1 << ports[i], -1), -1);
        home.send_partials(id, 1 << ports[i]);
        phase[id] = 2;
        port_of[id] = ports[i];
        rank[id] = count++;
      end
    end
    wait_cycles(60);
    for (int i = 0; i < 4; i++) begin
      if (die_ready[ports[i]] !== 1'b0 || die_queue[ports[i]].size() == 0) begin
        bench_error($sformatf("CE-2: port %0d is not held while the completion queue of bank 0 is full", ports[i]));
      end
    end
    if (u_home.words_seen != words_before_hold) begin
      bench_error("CE-2: egress words without credits");
    end

    // credits returned, bank 0 in completion order
    scoreboard.arrival_order.delete();
    scoreboard.log_order = 1;
    u_home.hold = 0;
    drain(5000);
    scoreboard.log_order = 0;
    foreach (last_rank[port]) last_rank[port] = -1;
    foreach (scoreboard.arrival_order[i]) begin
      int id = scoreboard.arrival_order[i] / 16;
      if (phase.exists(id)) begin
        if (phase[id] < last_phase || rank[id] < last_rank[port_of[id]]) begin
          bench_error($sformatf("CE-2: summary of snoop %0d left bank 0 out of completion order", id));
        end
        last_phase = phase[id];
        last_rank[port_of[id]] = rank[id];
        phase.delete(id);
      end
    end
    if (phase.size() != 0) begin
      bench_error($sformatf("CE-2: %0d summaries of bank 0 missing", phase.size()));
    end
    check_registers();
  endtask

  // line pointers of finished snoops taken by open ones, then the finished IDs reused
  task automatic pointer_reuse_case();
    int finished[$];
    int holders[$];
    int freed_before[NUM_BANKS];
    for (int i = 0; i < 40; i++) begin
      int owner = i % NUM_DIES;
      int id = home.pick_free_id(i % NUM_BANKS);
      int mask = (1 << owner) | (1 << ((owner + 3) % NUM_DIES));
      finished.push_back(id);
      home.open_snoop(id, mask, home.random_states(mask, owner), owner);
      home.send_partials(id, mask);
    end
    drain(5000);

    // 100 of the 128 pointers held, so at least 12 of the 40 just freed
    for (int i = 0; i < 100; i++) begin
      int owner = (i + 1) % NUM_DIES;
      int other = (owner + 1 + i % 7) % NUM_DIES;
      int id;
      do begin
        id = home.pick_free_id(i % NUM_BANKS);
      end while (listed(finished, id));
      holders.push_back(id);
      home.open_snoop(id, (1 << owner) | (1 << other), home.random_states('hff, owner), owner);
      home.send_partials(id, 1 << owner);
    end
    barrier();

    // reuse, half completing at once and half left open for a while
    foreach (freed_before[bank]) freed_before[bank] = scoreboard.freed[bank];
    foreach (finished[i]) begin
      int die = (i + 2) % NUM_DIES;
      int mask = (i % 2 == 0) ? (1 << die) : (1 << die) | (1 << ((die + 5) % NUM_DIES));
      home.open_snoop(finished[i], mask, home.random_states(mask, -1), -1);
      home.send_partials(finished[i], 1 << die);
    end
    barrier();
    foreach (finished[i]) begin
      if (home.home_snoop[finished[i]].busy) begin
        home.send_partials(finished[i], home.home_snoop[finished[i]].mask & ~(1 << ((i + 2) % NUM_DIES)));
      end
    end
    foreach (holders[i]) begin
      home.send_partials(holders[i], home.home_snoop[holders[i]].mask & ~(1 << home.home_snoop[holders[i]].line_die));
    end
    drain(10000);
    foreach (freed_before[bank]) begin
      if (scoreboard.freed[bank] != freed_before[bank]) begin
        bench_error("DR-1: the model frees a line on reuse");
      end
    end
    check_registers();
  endtask

  // repeated header with a second line while the record holds the first
  task automatic second_line_case();
    for (int i = 0; i < 4; i++) begin
      int id = home.pick_free_id(i);
      int owner = 2 * i;
      int other = 2 * i + 1;
      int mask = (1 << owner) | (1 << other);
      int repeats_before = scoreboard.repeats[i];
      int freed_before = scoreboard.freed[i];
      home.open_snoop(id, mask, home.random_states(mask, owner), owner);
      send_one(id, owner, home.home_snoop[id].epoch, 1);
      if (i >= 2) begin
        barrier();
      end
      home.push_partial(owner, home.home_snoop[id].epoch, id, home.home_snoop[id].requester, mask,
                        home.state_of(id, owner), 1, {home.rand128(), home.rand128(), home.rand128(), home.rand128()});
      barrier();
      home.send_partials(id, 1 << other);
      wait_snoop(id, 500);
      if (scoreboard.repeats[i] - repeats_before != 1 || scoreboard.freed[i] - freed_before != 1) begin
        bench_error("second line: the model does not count one repeat and one freed line");
      end
    end
    check_registers();
  endtask

  // the last partial brings the line, with beat 3 held back
  task automatic last_line_case();
    int gaps[4] = '{0, 2, 9, 40};
    foreach (gaps[i]) begin
      int id = home.pick_free_id(i);
      int owner = 7 - i;
      int other = i;
      int mask = (1 << owner) | (1 << other);
      logic [511:0] line;
      home.open_snoop(id, mask, home.random_states(mask, owner), owner);
      line = home.home_snoop[id].line;
      home.send_partials(id, 1 << other);
      barrier();
      home.push_flit(owner, home.partial_header(home.home_snoop[id].epoch, id, home.home_snoop[id].requester, mask,
                                                home.state_of(id, owner), 1));
      for (int beat = 0; beat < 3; beat++) begin
        home.push_flit(owner, line[128*beat +: 128]);
      end
      home.push_idle(owner, gaps[i]);
      home.push_flit(owner, line[511:384]);
      wait_snoop(id, 500);
    end
  endtask

  // one port, one record, partials 1 to 4 cycles apart with reopening epochs between them
  task automatic spacing_case();
    for (int gap = 1; gap <= 4; gap++) begin
      int bank = gap - 1;
      int id = home.pick_free_id(bank);
      int port = 2 * gap - 1;
      int other = (port + 1) % NUM_DIES;
      int requester = int'(home.rand32() & 'hffff);
      int epoch = home.home_snoop[id].epoch + 1;
      int pair = (1 << port) | (1 << other);
      int alone = 1 << port;
      logic [511:0] line = {home.rand128(), home.rand128(), home.rand128(), home.rand128()};
      home.push_partial(port, epoch, id, requester, pair, STATE_S, 0, '0);
      home.push_idle(port, gap - 1);
      home.push_partial(port, epoch, id, requester, pair, STATE_M, 0, '0);
      home.push_idle(port, gap - 1);
      home.push_partial(port, epoch + 1, id, requester, alone, STATE_E, 0, '0);
      home.push_idle(port, gap - 1);
      home.push_partial(port, epoch + 1, id, requester, alone, STATE_S, 0, '0);
      home.push_idle(port, gap - 1);
      home.push_partial(port, epoch + 2, id, requester, pair, STATE_O, 1, line);
      home.push_idle(port, gap - 1);
      home.push_partial(port, epoch + 3, id, requester, alone, STATE_S, 0, '0);
      home.push_idle(port, gap - 1);
      home.push_partial(port, epoch + 2, id, requester, pair, STATE_M, 0, '0);
      home.push_idle(port, gap - 1);
      home.push_partial(port, epoch + 4, id, requester, pair, STATE_M, 1, ~line);
      home.push_idle(port, gap - 1);
      home.push_partial(port, epoch + 5, id, requester, alone, STATE_I, 0, '0);
      home.home_snoop[id].epoch = (epoch + 5) % 16;
    end
    drain(5000);
    check_registers();
  endtask

  // egress resets with line records in the egress FIFO and in the arbiter
  task automatic dropped_line_case();
    int written[$];
    withhold_credits();
    scoreboard.arrivals.delete();
    for (int i = 0; i < 8; i++) begin
      int id = home.pick_free_id(i % NUM_BANKS);
      int mask = 'b0000_0011 << (i % 7);
      home.open_snoop(id, mask, home.random_states(mask, i % 7), i % 7);
      home.send_partials(id, mask);
      written.push_back(snoop_key(id, home.home_snoop[id].epoch));
    end
    barrier();
    if (u_home.words_seen != words_before_hold) begin
      bench_error("egress reset case: egress words without credits");
    end

    // The reset is swept across the cycles in which the arbiter reads a line and writes its record.
    for (int offset = 0; offset < 10; offset++) begin
      int id = home.pick_free_id(offset % NUM_BANKS);
      int mask = 'b0000_0110 << (offset % 6);
      int owner = 2 + offset % 6;
      int key;
      string outcome;
      if (offset > 0) begin
        withhold_credits();
      end
      home.open_snoop(id, mask, home.random_states(mask, owner), owner);
      key = snoop_key(id, home.home_snoop[id].epoch);
      home.send_partials(id, mask & ~(1 << owner));
      barrier();
      send_one(id, owner, home.home_snoop[id].epoch, 1);
      wait_queues_empty(100);
      wait_cycles(offset);
      xs_reset(0.6);
      settle_egress_reset();
      u_home.hold = 0;
      wait_cycles(40);
      outcome = scoreboard.arrived(key) ? "sent after the release" : "lost";
      $display("egress reset %0d cycles after the last beat: summary %s", offset, outcome);
    end
    wait_cycles(110);
    home.retry_all_outstanding();
    drain(10000);
    foreach (written[i]) expect_arrivals(written[i], 0, "record in the egress FIFO at an egress reset");
    check_registers();

    // full load of line snoops on the pointers that the resets returned
    run_pointers();
  endtask

  // Short rst_xs_n pulses at every phase of clk_core while summaries wait in the egress FIFO. Credits
  // return in the first cycle after egr_reset falls, so a read side that leaves reset ahead of the
  // write side would send old words.
  task automatic egress_pulse_sweep();
    realtime period = ccu_rate_ack === 1'b1 ? 1.3333 : core_period;
    for (int step = 0; step < 20; step++) begin
      int waiting[$];
      withhold_credits();
      scoreboard.arrivals.delete();
      for (int i = 0; i < 6; i++) begin
        int id = home.pick_free_id((step + i) % NUM_BANKS);
        int die = (step + i) % NUM_DIES;
        home.open_snoop(id, 1 << die, home.random_states(1 << die, -1), -1);
        home.send_partials(id, 1 << die);
        waiting.push_back(snoop_key(id, home.home_snoop[id].epoch));
      end
      barrier();
      @(posedge fabric_clk);
      // An edge in the same time step as the clock is ordered differently by the two simulators, so
      // the sweep starts 1 ps after the edge and ends 1 ps before the next.
      #(step == 0 ? 0.001 : step == 19 ? period - 0.001 : 0.05 * step * period);
      rst_xs_n = 1'b0;
      #(0.1 + 0.1 * (step % 3));
      rst_xs_n = 1'b1;
      u_home.hold = 0;
      settle_egress_reset();
      wait_cycles(60);
      foreach (waiting[i]) expect_arrivals(waiting[i], 0, "summary in the egress FIFO at a short egress reset");
      home.retry_all_outstanding();
      drain(2000);
    end
  endtask

  // The same pulse while clk_core stops for a rate switch, when the write side can enter its reset only
  // after the clock restarts.
  task automatic egress_pulse_in_switch();
    for (int step = 0; step < 16; step++) begin
      int waiting[$];
      realtime requested;
      realtime pulse;
      withhold_credits();
      scoreboard.arrivals.delete();
      for (int i = 0; i < 6; i++) begin
        int id = home.pick_free_id((step + i) % NUM_BANKS);
        int die = (step + i) % NUM_DIES;
        home.open_snoop(id, 1 << die, home.random_states(1 << die, -1), -1);
        home.send_partials(id, 1 << die);
        waiting.push_back(snoop_key(id, home.home_snoop[id].epoch));
      end
      barrier();
      target_rate = ~target_rate;
      while (ccu_rate_req !== target_rate) @(negedge fabric_clk);
      requested = $realtime;
      #(0.013 + 0.6 * step);
      pulse = $realtime;
      rst_xs_n = 1'b0;
      #0.2;
      rst_xs_n = 1'b1;
      u_home.hold = 0;
      settle_egress_reset();
      wait_rate(target_rate);
      $display("rate switch: rst_xs_n pulse %0.3f ns after the request, acknowledged at %0.3f ns", pulse - requested,
               rate_changed - requested);
      wait_cycles(60);
      foreach (waiting[i]) expect_arrivals(waiting[i], 0, "summary in the egress FIFO at an egress reset in a rate switch");
      home.retry_all_outstanding();
      drain(2000);
    end
  endtask

  // egress reset with clk_xs stopped
  // After a core reset the home takes a set number of words and clk_xs stops low, so the read side holds
  // its pointer through the rst_xs_n pulse while the egress FIFO fills and the ports back up. Until
  // clk_xs runs again the write side must stay in reset, so no die port may take a partial.
  localparam int STOP_QUEUED = 320;
  localparam int FIFO_DEPTH = 64;

  function automatic bit push_single_die();
    int port = home.rand_range(0, NUM_DIES - 1);
    int bank = home.rand_range(0, NUM_BANKS - 1);
    int id = -1;
    for (int step = 0; step < NUM_BANKS && id < 0; step++) begin
      id = home.pick_free_id((bank + step) % NUM_BANKS);
    end
    if (id < 0) begin
      bench_error("xs_stop_reset: no free snoop ID");
      return 0;
    end
    home.open_snoop(id, 1 << port, home.random_states(1 << port, -1), -1);
    home.send_partials(id, 1 << port);
    return 1;
  endfunction

  function automatic bit stop_round_done(int completed);
    if (queued_flits() > 0) return 0;
    for (int i = completed; i < scoreboard.completion_order.size(); i++) begin
      if (scoreboard.arrived(scoreboard.completion_order[i]) == 0) return 0;
    end
    return 1;
  endfunction

  // Each bank is checked port by port, because the partials of one port reach their bank in order but
  // the allocator's round robin orders the ports. In completion order, the summaries of one bank and
  // port are received before the reset, then lost, then sent after the restart (outcomes 0, 1 and 2),
  // each at most once, and only those that completed before the reset may be lost.
  function automatic void check_stop_round(int words_read, int stall, int received, int completed);
    int position[int];
    int furthest[NUM_BANKS][NUM_DIES];
    int latest[NUM_BANKS][NUM_DIES];
    int lost = 0;
    int sent_after = 0;
    foreach (scoreboard.arrival_order[i]) position[scoreboard.arrival_order[i]] = i;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int port = 0; port < NUM_DIES; port++) begin
        furthest[bank][port] = 0;
        latest[bank][port] = -1;
      end
    end
    foreach (scoreboard.completion_order[i]) begin
      int key = scoreboard.completion_order[i];
      int bank = (key / 16) % NUM_BANKS;
      int port = scoreboard.completion_port[i];
      int outcome;
      if (scoreboard.arrived(key) > 1) begin
        bench_error($sformatf("xs_stop_reset: snoop %0d epoch %0d arrived %0d times", key / 16, key % 16,
                              scoreboard.arrived(key)));
      end
      if (scoreboard.arrived(key) == 0) begin
        outcome = 1;
        lost++;
        if (i >= completed) begin
          bench_error($sformatf("xs_stop_reset: snoop %0d epoch %0d completed after the egress reset and never arrived",
                                key / 16, key % 16));
        end
      end else if (position.exists(key)) begin
        outcome = position[key] < received ? 0 : 2;
        sent_after += outcome == 2;
        if (position[key] < latest[bank][port]) begin
          bench_error($sformatf("xs_stop_reset: snoop %0d epoch %0d of bank %0d left ahead of an earlier summary of its bank from port %0d",
                                key / 16, key % 16, bank, port));
        end
        latest[bank][port] = position[key];
      end else begin
        continue;
      end
      if (outcome == 1 && furthest[bank][port] == 2) begin
        bench_error($sformatf("xs_stop_reset: snoop %0d epoch %0d of bank %0d was lost after a later summary of its bank from port %0d had arrived",
                              key / 16, key % 16, bank, port));
      end else if (outcome == 0 && furthest[bank][port] == 1) begin
        bench_error($sformatf("xs_stop_reset: snoop %0d epoch %0d of bank %0d arrived, but an earlier summary of its bank from port %0d was lost",
                              key / 16, key % 16, bank, port));
      end
      if (outcome > furthest[bank][port]) furthest[bank][port] = outcome;
    end
    // With the ports held the FIFO had no room for a record, so it held at least 61 words. Its room flag
    // is registered and leaves out the word that the arbiter writes next, so dataless summaries fill it
    // to 62. The arbiter takes no record while the FIFO has no room.
    if (lost < FIFO_DEPTH - 3) begin
      bench_error($sformatf("xs_stop_reset: %0d summaries lost, so the egress reset did not empty the FIFO", lost));
    end else if (lost > FIFO_DEPTH - 2) begin
      bench_error($sformatf("xs_stop_reset: %0d summaries lost, more than the egress FIFO held", lost));
    end
    $display("xs_stop_reset: %0d words read, clk_xs stopped %0d cycles, %0d summaries received, %0d lost, %0d sent after the restart, of %0d",
             words_read, stall, received, lost, sent_after, scoreboard.completion_order.size());
  endfunction

  task automatic xs_stop_round(int words_read);
    int stall = home.rand_range(100, 300);
    int base;
    int received;
    int completed;
    int taken;
    int waited = 0;

    // read pointer at words_read after a core reset
    u_home.hold = 1;
    core_reset(4.0, 0);
    scoreboard.arrivals.delete();
    scoreboard.arrival_order.delete();
    scoreboard.completion_order.delete();
    scoreboard.completion_port.delete();
    scoreboard.log_order = 1;
    base = u_home.words_seen;
    u_home.credit_budget = words_read;
    u_home.hold = 0;

    // The home counts words at the falling edge, so the count is read at the rising edge and the
    // clock is stopped at the next falling edge, the same in both simulators.
    while (u_home.words_seen - base < words_read) begin
      @(posedge clk_xs);
      while (queued_flits() < STOP_QUEUED) begin
        if (!push_single_die()) break;
      end
    end
    @(negedge clk_xs);
    xs_running = 0;
    received = scoreboard.arrival_order.size();

    // egress FIFO, completion queues and ports fill
    wait_cycles(stall);
    if (u_home.words_seen - base != words_read || received != words_read) begin
      bench_error($sformatf("stimulus: %0d words and %0d summaries before clk_xs stopped, not %0d",
                            u_home.words_seen - base, received, words_read));
    end
    for (int port = 0; port < NUM_DIES; port++) begin
      if (die_queue[port].size() > 0 && die_ready[port] !== 1'b0) begin
        bench_error($sformatf("stimulus: port %0d did not back up with clk_xs stopped", port));
      end
    end

    // rst_xs_n pulse, more partials, clk_xs still stopped
    @(posedge fabric_clk);
    #0.3;
    rst_xs_n = 1'b0;
    completed = scoreboard.completion_order.size();
    #2.0;
    rst_xs_n = 1'b1;
    taken = scoreboard.partials_sent;
    repeat (20) begin
      if (!push_single_die()) break;
    end
    wait_cycles(300);
    if (scoreboard.partials_sent != taken) begin
      bench_error($sformatf("xs_stop_reset: the die ports took %0d partials with clk_xs stopped after the egress reset, so the write side left reset before the read side took it",
                            scoreboard.partials_sent - taken));
    end
    if (egr_reset !== 1'b1) begin
      bench_error("xs_stop_reset: egr_reset fell with clk_xs stopped");
    end

    // clk_xs restarts and the home returns its credits
    u_home.credit_budget = -1;
    xs_running = 1;
    while (!stop_round_done(completed) && waited < 5000) begin
      @(negedge fabric_clk);
      waited++;
    end
    wait_cycles(150);
    check_stop_round(words_read, stall, received, completed);
    scoreboard.log_order = 0;
    retry_lost();
    drain(5000);
  endtask

  // read pointer 1 to 5 words past a multiple of 128, then at 32
  task automatic run_xs_stop_reset();
    int words[6] = '{129, 130, 131, 132, 133, 32};
    foreach (words[i]) xs_stop_round(words[i]);
  endtask

  task automatic run_counterexamples();
    lost_summary_case(0, 3, -1);
    lost_summary_case(1, 7, -1);
    lost_summary_case(2, 15, 4);
    full_queue_case();
    pointer_reuse_case();
    second_line_case();
    last_line_case();
    spacing_case();
    dropped_line_case();
  endtask

  // DROP_PORTS
  // A packet that the port drops: a reserved type, a reserved state or, on ports 1 to 7, a
  // configuration packet. Bit 51 is random, and none of them carries beats.
  function automatic logic [127:0] drop_header(int port, int variant);
    logic [127:0] header = home.rand128();
    int type_code = (variant * 5 + port) % 13;
    case (variant % 3)
      0: header[3:0] = 4'(type_code == 0 ? 0 : type_code + 3);
      1: begin
        header[3:0] = 4'd1;
        header[50:48] = 3'(5 + variant % 3);
      end
      default: header[3:0] = 4'(port == 0 ? 0 : 2 + variant % 2);
    endcase
    return header;
  endfunction

  function automatic void push_drop(int port, int variant);
    home.push_flit(port, drop_header(port, variant));
  endfunction

  function automatic void expect_drop_ports(int value, string what);
    if (scoreboard.drop_ports != value) begin
      bench_error($sformatf("drop_ports: after %s the model holds %02h, the case expects %02h", what,
                            scoreboard.drop_ports, value));
    end
  endfunction

  // the drop on a port transferred the given number of cycles after a reference transfer
  function automatic void expect_drop_cycle(int port, realtime reference, int cycles);
    realtime offset = scoreboard.drop_time[port] - reference;
    if (offset < cycles * core_period - 0.001 || offset > cycles * core_period + 0.001) begin
      bench_error($sformatf("stimulus: the drop on port %0d came %0.3f ns after the reference, not %0d cycles", port,
                            offset, cycles));
    end
  endfunction

  task automatic run_drop_ports();
    realtime written;

    // what an earlier test left, then every bit cleared
    barrier();
    read_register('h50);
    write_register('h50, 'hffff_ffff);
    read_register('h50);
    barrier();
    expect_drop_ports('h00, "a write of all ones");

    // one port at a time, the bits gathering
    for (int port = 0; port < NUM_DIES; port++) begin
      push_drop(port, port);
      barrier();
      read_register('h50);
    end
    barrier();
    expect_drop_ports('hff, "a drop on each port in turn");

    // writes that clear nothing, then partial clears with address bits 1:0 set
    write_register('h50, 'h0);
    write_register('h50, 'hffff_ff00);
    write_register('h04, 'hff);
    write_register('h4c, 'hff);
    write_register('h54, 'hff);
    read_register('h50);
    write_register('h51, 'h5a);
    read_register('h52);
    write_register('h50, 'h81);
    read_register('h53);
    barrier();
    expect_drop_ports('h24, "two partial clears");

    // every address, so that DROP_PORTS shows at 0x50 alone
    for (int address = 'h00; address < 'h100; address += 4) begin
      read_register(address);
    end
    barrier();

    // three ports in one cycle, and a read in that cycle, which already sees them
    push_drop(1, 9);
    push_drop(4, 10);
    push_drop(6, 11);
    read_register('h50);
    barrier();
    expect_drop_cycle(1, scoreboard.drop_read_time, 0);
    expect_drop_cycle(4, scoreboard.drop_read_time, 0);
    expect_drop_cycle(6, scoreboard.drop_read_time, 0);
    expect_drop_ports('h76, "drops on three ports in one cycle");

    // all eight in one cycle
    for (int port = 0; port < NUM_DIES; port++) begin
      push_drop(port, 12 + port);
    end
    barrier();
    read_register('h50);
    barrier();
    expect_drop_ports('hff, "drops on all ports in one cycle");

    // One write clears every bit while drops come from one cycle before it to two cycles after it.
    // Port 0 drops in the cycle after its own write.
    home.push_idle(0, 1);
    write_register('h50, 'hff);
    push_drop(0, 20);
    push_drop(1, 21);
    for (int port = 2; port <= 4; port++) begin
      home.push_idle(port, port - 1);
      push_drop(port, 20 + port);
    end
    barrier();
    written = scoreboard.clear_time[0];
    expect_drop_cycle(1, written, -1);
    expect_drop_cycle(2, written, 0);
    expect_drop_cycle(3, written, 1);
    expect_drop_cycle(0, written, 1);
    expect_drop_cycle(4, written, 2);
    read_register('h50);
    barrier();
    expect_drop_ports('h19, "drops around a clearing write");

    // a partial clear that meets a drop on a clear bit, and a drop on a bit that it leaves alone
    write_register('h50, 'h48);
    home.push_idle(6, 1);
    push_drop(6, 26);
    push_drop(5, 27);
    barrier();
    written = scoreboard.clear_time[6];
    expect_drop_cycle(6, written, 1);
    expect_drop_cycle(5, written, 0);
    read_register('h50);
    barrier();
    expect_drop_ports('h71, "drops around a partial clear");

    // an egress reset leaves the register alone
    xs_reset(6.0);
    settle_egress_reset();
    read_register('h50);
    barrier();

    // drops behind partials in mid-traffic
    fork
      random_traffic(400, 20, 8, -1, 4);
      begin
        wait_cycles(150);
        push_drop(2, 28);
        push_drop(7, 29);
      end
    join
    drain(20000);
    read_register('h50);
    barrier();
    expect_drop_ports('hf5, "drops in mid-traffic");

    // a core reset clears it, and a read and a drop in the first cycle after the reset
    core_reset(4.0, 0);
    read_register('h50);
    push_drop(6, 30);
    barrier();
    expect_drop_cycle(6, scoreboard.drop_read_time, 0);
    expect_drop_ports('h40, "a core reset");
  endtask

  // counters past their byte boundaries
  // Every bank counter and DROPPED are driven past 0x100, then past 0x1_0000 and 0x1_0100, so that
  // each byte below bit 24 steps on its carry flag. FREED goes past 0x1_0000 in banks 0 and 3 alone:
  // the dirty buffer takes two beats a cycle, so every bank's 65,536 lines would take 600,000 cycles.
  localparam int WIDE_RECORDS = 32;
  localparam int NARROW_RECORDS = 16;

  int wide_ids[NUM_BANKS][$];
  int narrow_ids[NUM_BANKS][$];

  // Done records take the events: every die answered a wide record, only die 0 a narrow one. An
  // older epoch is stale and frees any line, the record's own epoch is a repeat on a wide record and
  // a protocol error on a narrow one from dies 1 to 7.
  task automatic open_count_records();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      wide_ids[bank].delete();
      narrow_ids[bank].delete();
      for (int i = 0; i < WIDE_RECORDS + NARROW_RECORDS; i++) begin
        int id = home.pick_free_id(bank);
        int mask = i < WIDE_RECORDS ? 'hff : 'h01;
        home.open_snoop(id, mask, home.random_states(mask, -1), -1);
        home.send_partials(id, mask);
        if (i < WIDE_RECORDS) wide_ids[bank].push_back(id);
        else narrow_ids[bank].push_back(id);
      end
    end
    drain(20000);
  endtask

  // events sent so far, the targets, and each port's place in its sequence
  int sent_stale[NUM_BANKS];
  int sent_freed[NUM_BANKS];
  int sent_repeats[NUM_BANKS];
  int sent_protocol[NUM_BANKS];
  int sent_drops;
  int count_target;
  int freed_target[NUM_BANKS];
  int count_step[NUM_DIES];

  // Next event of a port. Ports 0 to 3 send stale partials with lines, ports 4 to 7 the events
  // without data, so that a port waiting for the dirty buffer holds up no other kind.
  localparam int LINE_PORTS = 4;

  function automatic void push_stale(int port, int bank, int index, bit line);
    int id = wide_ids[bank][index % WIDE_RECORDS];
    sent_stale[bank]++;
    sent_freed[bank] += line;
    home.push_partial(port, (home.home_snoop[id].epoch + 8 + index % 8) % 16, id, home.home_snoop[id].requester, 'hff,
                      STATE_S, line, {home.rand128(), home.rand128(), home.rand128(), home.rand128()});
  endfunction

  function automatic bit push_count_event(int port);
    for (int attempt = 0; attempt < 4 * NUM_BANKS; attempt++) begin
      int step = count_step[port]++;
      int bank = (step / 4 + port) % NUM_BANKS;
      int index = step / (4 * NUM_BANKS);
      int wide = wide_ids[bank][index % WIDE_RECORDS];
      int narrow = narrow_ids[bank][index % NARROW_RECORDS];
      if (port < LINE_PORTS) begin
        if (sent_freed[bank] < freed_target[bank]) begin
          push_stale(port, bank, index, 1);
          return 1;
        end
      end else begin
        case (step % 4)
          0: begin
            if (sent_stale[bank] < count_target && freed_target[bank] < count_target) begin
              push_stale(port, bank, index, 0);
              return 1;
            end
          end
          1: begin
            if (sent_repeats[bank] < count_target) begin
              sent_repeats[bank]++;
              home.push_partial(port, home.home_snoop[wide].epoch, wide, home.home_snoop[wide].requester, 'hff,
                                STATE_I, 0, '0);
              return 1;
            end
          end
          2: begin
            if (sent_protocol[bank] < count_target) begin
              sent_protocol[bank]++;
              home.push_partial(port, home.home_snoop[narrow].epoch, narrow, home.home_snoop[narrow].requester,
                                'h01, STATE_E, 0, '0);
              return 1;
            end
          end
          default: begin
            if (sent_drops < count_target) begin
              sent_drops++;
              push_drop(port, index);
              return 1;
            end
          end
        endcase
      end
    end
    return 0;
  endfunction

  task automatic count_traffic();
    bit busy = 1;
    while (busy) begin
      @(negedge fabric_clk);
      busy = 0;
      for (int port = 0; port < NUM_DIES; port++) begin
        while (die_queue[port].size() < 12 && push_count_event(port)) begin
          busy = 1;
        end
        busy |= die_queue[port].size() != 0;
      end
    end
  endtask

  task automatic run_counters();
    realtime start = $realtime;
    open_count_records();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      sent_stale[bank] = 0;
      sent_freed[bank] = 0;
      sent_repeats[bank] = 0;
      sent_protocol[bank] = 0;
      freed_target[bank] = 'h140;
    end
    sent_drops = 0;
    foreach (count_step[port]) count_step[port] = 0;
    count_target = 'h140;
    count_traffic();
    check_registers();
    count_target = 'h1_0140;
    freed_target[0] = count_target;
    freed_target[3] = count_target;
    count_traffic();
    $display("counters: %0d cycles from the first event to the last", int'(($realtime - start) / core_period));
  endtask

  // end of run
  task automatic finish_run();
    scoreboard.report(test);
    $display("RUN %s: %0d cycles, %0d ns, snoops %0d retried %0d, errors %0d", test, cycle, longint'($realtime),
             home.snoops_issued, home.snoops_retried, error_count);
    $display("RUN %s: egr_reset fell after %0d resets with the rate settled, at the earliest %0d clk_core edges after the release",
             test, egress_releases_checked, earliest_release_edges);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
  endtask

  initial begin
    setup();
    power_on();
    foreach (tests[i]) begin
      case (tests[i])
        "workload": run_workload();
        "latency": run_latency();
        "lanes": run_lanes();
        "banks": run_banks();
        "retries": run_retries();
        "pointers": run_pointers();
        "config": run_config();
        "credits": run_credits();
        "resets": run_resets();
        "rateswitch": run_rateswitch();
        "rate_b": run_rate_b();
        "counterexamples": run_counterexamples();
        "drop_ports": run_drop_ports();
        "counters": run_counters();
        "xs_stop_reset": run_xs_stop_reset();
        default: bench_error($sformatf("no run named %s", tests[i]));
      endcase
      check_registers();
    end
    if (home.outstanding_snoops() != 0) begin
      bench_error($sformatf("%0d snoops never completed", home.outstanding_snoops()));
    end
    finish_run();
  end

endmodule
