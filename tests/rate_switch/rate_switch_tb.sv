`timescale 1ns/1ps

module rate_switch_tb;

  localparam int PORTS = 8;
  localparam int SNOOP_IDS = 512;
  localparam int OUTSTANDING_LIMIT = 108;
  localparam int QUEUE_LIMIT = 12;
  localparam int HOME_BUFFER = 64;
  localparam int PHASE_CYCLES = 600;
  localparam int ROUND_TRIPS = 8;
  localparam int MIN_PHASE_PS = 500;
  localparam realtime DRAIN_TIMEOUT = 20000.0;

  // clocks and resets
  logic clk_a;
  logic clk_b;
  logic clk_xs;
  logic rst_core_n;
  logic rst_xs_n;
  logic fabric_on_b;
  wire  fabric_clk = fabric_on_b ? clk_b : clk_a;
  logic clk_scan;
  logic scan_mode;
  bit   scan_clock_on;

  initial begin
    clk_a = 1'b0;
    forever #0.5 clk_a = ~clk_a;
  end

  initial begin
    clk_b = 1'b0;
    #0.13;
    forever #0.6667 clk_b = ~clk_b;
  end

  initial begin
    clk_xs = 1'b0;
    #0.29;
    forever #0.4444 clk_xs = ~clk_xs;
  end

  // clk_scan runs only while the test controller lets it, and then stops low
  initial begin
    clk_scan = 1'b0;
    scan_clock_on = 0;
    #0.23;
    forever begin
      #5.0;
      clk_scan = scan_clock_on ? ~clk_scan : 1'b0;
    end
  end

  // design
  logic         die_valid [PORTS];
  logic [127:0] die_data [PORTS];
  wire          die_ready [PORTS];
  wire          die_reset;
  wire          egr_valid;
  wire  [255:0] egr_data;
  logic         egr_credit;
  wire          egr_reset;
  logic         ccu_rate_req;
  wire          ccu_rate_ack;
  logic         ccu_fabric_rate;
  wire  [15:0]  scan_out;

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
    .scan_mode       (scan_mode),
    .scan_en         (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  int errors;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, text);
    end
  endfunction

  // clk_core phase check
  // Every high and low phase of clk_core from the first rising edge after reset on is
  // measured in whole picoseconds, so the 500 ps phases of clk_a pass exactly.
  longint last_edge_ps;
  int     short_phases;
  int     core_edges;
  longint shortest_ps;
  bit     phase_check_on;

  always @(dut.clk_core) begin
    longint now_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    if (phase_check_on) begin
      if (dut.clk_core !== 1'b0 && dut.clk_core !== 1'b1) begin
        short_phases++;
        fail("clk_core is unknown");
      end else if (core_edges > 0) begin
        if (now_ps - last_edge_ps < shortest_ps) begin
          shortest_ps = now_ps - last_edge_ps;
        end
        if (now_ps - last_edge_ps < MIN_PHASE_PS) begin
          short_phases++;
          fail($sformatf("clk_core %0s phase of %0d ps", dut.clk_core === 1'b1 ? "low" : "high", now_ps - last_edge_ps));
        end
      end
      core_edges++;
      last_edge_ps = now_ps;
    end else if (rst_core_n === 1'b1 && dut.clk_core === 1'b1) begin
      phase_check_on = 1;
      core_edges = 1;
      last_edge_ps = now_ps;
    end
  end

  // The egress tree carries whole phases of clk_xs or clk_scan. The bench's clk_xs phases are 444 ps,
  // and picosecond rounding takes one off now and then.
  localparam int MIN_XS_PHASE_PS = 440;
  longint xs_last_edge_ps;
  longint xs_shortest_ps;
  int     xs_edges;

  always @(dut.clk_xs_tree) begin
    longint now_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    if (phase_check_on) begin
      if (dut.clk_xs_tree !== 1'b0 && dut.clk_xs_tree !== 1'b1) begin
        short_phases++;
        fail("clk_xs_tree is unknown");
      end else if (xs_edges > 0) begin
        if (now_ps - xs_last_edge_ps < xs_shortest_ps) begin
          xs_shortest_ps = now_ps - xs_last_edge_ps;
        end
        if (now_ps - xs_last_edge_ps < MIN_XS_PHASE_PS) begin
          short_phases++;
          fail($sformatf("clk_xs_tree %0s phase of %0d ps", dut.clk_xs_tree === 1'b1 ? "low" : "high",
                         now_ps - xs_last_edge_ps));
        end
      end
      xs_edges++;
      xs_last_edge_ps = now_ps;
    end
  end

  // snoop table
  bit           busy [SNOOP_IDS];
  logic [3:0]   epoch [SNOOP_IDS];
  logic [15:0]  requester [SNOOP_IDS];
  logic [7:0]   expected_mask [SNOOP_IDS];
  logic [2:0]   merged_state [SNOOP_IDS];
  bit           has_line [SNOOP_IDS];
  logic [511:0] line [SNOOP_IDS];
  int           outstanding;
  int           snoops_issued;
  int           summaries;
  int           summaries_in_rate [2];
  int           rate_now;
  bit           traffic_on;

  logic [127:0] die_queue [PORTS][$];
  int           flits_sent [PORTS];
  int           flits_sent_total;
  int           valid_cycles;
  int           traffic_cycles;

  function automatic logic [127:0] partial(int id, int die, logic [2:0] state, bit with_line);
    logic [127:0] flit;
    flit = '0;
    flit[3:0] = 4'd1;
    flit[7:4] = epoch[id];
    flit[16:8] = id[8:0];
    flit[39:24] = requester[id];
    flit[47:40] = expected_mask[id];
    flit[50:48] = state;
    flit[51] = with_line;
    return flit;
  endfunction

  // a snoop is issued only if every die in its mask has room, so that no port waits for another
  function automatic void issue_snoop(logic [7:0] room);
    int id;
    int line_die;
    logic [7:0] mask;
    id = $urandom_range(SNOOP_IDS - 1);
    while (busy[id]) begin
      id = (id + 1) % SNOOP_IDS;
    end
    mask = 8'($urandom_range(255, 1));
    if ((mask & ~room) != 0) begin
      return;
    end
    busy[id] = 1;
    epoch[id] = epoch[id] + 4'd1;
    requester[id] = 16'($urandom);
    expected_mask[id] = mask;
    merged_state[id] = 3'd0;
    has_line[id] = $urandom_range(3) == 0;
    line_die = -1;
    if (has_line[id]) begin
      for (int i = 0; i < 16; i++) begin
        line[id][32 * i +: 32] = $urandom;
      end
      while (line_die < 0 || !mask[line_die]) begin
        line_die = $urandom_range(PORTS - 1);
      end
    end
    for (int die = 0; die < PORTS; die++) begin
      if (mask[die]) begin
        logic [2:0] state;
        state = 3'($urandom_range(4));
        if (state > merged_state[id]) begin
          merged_state[id] = state;
        end
        die_queue[die].push_back(partial(id, die, state, die == line_die));
        if (die == line_die) begin
          for (int beat = 0; beat < 4; beat++) begin
            die_queue[die].push_back(line[id][128 * beat +: 128]);
          end
        end
      end
    end
    outstanding++;
    snoops_issued++;
  endfunction

  // traffic source, on the fabric clock
  always @(negedge fabric_clk) begin
    if (traffic_on) begin
      for (int tries = 0; tries < 8; tries++) begin
        logic [7:0] room;
        for (int die = 0; die < PORTS; die++) begin
          room[die] = die_queue[die].size() <= QUEUE_LIMIT;
        end
        if (outstanding < OUTSTANDING_LIMIT && room != 0) begin
          issue_snoop(room);
        end
      end
    end
  end

  // die drivers
  // Ready is a clk_core register, so at a falling edge of the fabric clock it already holds
  // the value that the next rising edge samples. Valid and data change only there.
  bit accepted [PORTS];
  bit hold_dies;

  always @(negedge fabric_clk) begin
    if (traffic_on) begin
      traffic_cycles++;
    end
    for (int die = 0; die < PORTS; die++) begin
      accepted[die] = 0;
      if (die_reset !== 1'b0 || die_queue[die].size() == 0 || hold_dies) begin
        die_valid[die] = 1'b0;
      end else begin
        die_valid[die] = 1'b1;
        die_data[die] = die_queue[die][0];
        valid_cycles += traffic_on;
        accepted[die] = die_ready[die] === 1'b1;
      end
    end
  end

  always @(posedge fabric_clk) begin
    for (int die = 0; die < PORTS; die++) begin
      if (accepted[die]) begin
        accepted[die] = 0;
        void'(die_queue[die].pop_front());
        flits_sent[die]++;
        flits_sent_total++;
      end
    end
  end

  // transfers as the block sees them, on clk_core
  int flits_taken [PORTS];

  always @(posedge dut.clk_core) begin
    for (int die = 0; die < PORTS; die++) begin
      if (die_valid[die] === 1'b1 && die_ready[die] === 1'b1) begin
        flits_taken[die]++;
      end
    end
  end

  // home agent, on clk_xs
  int           credits;
  int           to_return;
  int           words;
  int           halves_left;
  logic [255:0] header;
  logic [255:0] first_half;

  function automatic void check_summary(logic [255:0] word, logic [511:0] data);
    int id;
    id = int'(word[16:8]);
    if (!busy[id] || word[7:4] != epoch[id]) begin
      fail($sformatf("summary for snoop %0d epoch %0d that is not outstanding (duplicate or unknown)", id, word[7:4]));
      return;
    end
    if (word[39:24] != requester[id] || word[47:40] != expected_mask[id] || word[50:48] != merged_state[id]
        || word[51] != has_line[id] || word[55:52] != 4'($countones(expected_mask[id])) || word[23:17] != '0
        || word[255:56] != '0) begin
      fail($sformatf("summary for snoop %0d differs: %h", id, word[63:0]));
    end
    if (has_line[id] && data != line[id]) begin
      fail($sformatf("line of snoop %0d differs", id));
    end
    busy[id] = 0;
    outstanding--;
    summaries++;
    summaries_in_rate[rate_now]++;
  endfunction

  // While the test controller holds the home, the egress is ignored as in a reset.
  bit hold_home;

  always @(negedge clk_xs) begin
    egr_credit = 1'b0;
    if (egr_reset !== 1'b0 || hold_home) begin
      credits = 0;
      to_return = HOME_BUFFER;
      halves_left = 0;
      if (egr_valid === 1'b1 && !hold_home) begin
        fail("egr_valid is high in reset");
      end
    end else begin
      if (egr_valid === 1'b1) begin
        words++;
        if (credits <= 0) begin
          fail("egress word without a credit");
        end
        credits--;
        to_return++;
        if (halves_left == 2) begin
          first_half = egr_data;
          halves_left = 1;
        end else if (halves_left == 1) begin
          halves_left = 0;
          check_summary(header, {egr_data, first_half});
        end else if (egr_data[3:0] == 4'd1 && egr_data[51]) begin
          header = egr_data;
          halves_left = 2;
        end else if (egr_data[3:0] == 4'd1) begin
          check_summary(egr_data, '0);
        end else begin
          fail($sformatf("egress word of kind %0d", egr_data[3:0]));
        end
      end else if (egr_valid !== 1'b0) begin
        fail("egr_valid is unknown");
      end
      if (to_return > 0) begin
        to_return--;
        credits++;
        egr_credit = 1'b1;
      end
    end
  end

  // clock controller
  // The fabric clock is moved only while clk_a and clk_b are both low, so the bench's own
  // clock has no short pulse. With +early_fabric it moves before ccu_rate_ack, which the
  // rate handshake forbids, and the bench must then fail.
  bit early_fabric;
  bit scan_exit_clocked;
  int flits_before_switch [2];
  int switches;

  task automatic move_fabric(bit rate);
    do begin
      @(negedge clk_a or negedge clk_b);
      #0.01;
    end while (clk_a !== 1'b0 || clk_b !== 1'b0);
    fabric_on_b <= rate;
    @(negedge fabric_clk);
    ccu_fabric_rate <= rate;
  endtask

  task automatic switch_rate(bit rate);
    int start;
    int waited;
    @(negedge fabric_clk);
    if (ccu_rate_req !== ccu_rate_ack || ccu_rate_ack !== ccu_fabric_rate) begin
      fail("rate request while request, acknowledge and fabric rate differ");
    end
    start = flits_sent_total;
    repeat (20) @(negedge fabric_clk);
    if (flits_sent_total == start) begin
      fail("no traffic in the 20 cycles before a switch");
    end
    flits_before_switch[rate] += flits_sent_total - start;
    switches++;
    ccu_rate_req <= rate;
    if (early_fabric) begin
      move_fabric(rate);
    end
    waited = 0;
    while (ccu_rate_ack !== rate && waited < 200) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (ccu_rate_ack !== rate) begin
      fail($sformatf("no ccu_rate_ack for rate %s", rate ? "B" : "A"));
    end
    rate_now = int'(rate);
    if (!early_fabric) begin
      move_fabric(rate);
    end
  endtask

  // after a core reset: clk_core on clk_a, and a flit taken in the first cycle that each ready allows
  bit      expect_clk_a;
  realtime clk_a_rise;
  bit      check_first_ready;
  bit      first_ready_done [PORTS];
  int      first_cycle_transfers;
  int      core_resets;

  always @(posedge clk_a) begin
    clk_a_rise = $realtime;
  end

  always @(posedge dut.clk_core) begin
    realtime edge_time;
    edge_time = $realtime;
    if (expect_clk_a) begin
      #0.001;
      if (edge_time - clk_a_rise > 0.0005 || clk_a_rise > edge_time) begin
        fail("clk_core rose away from an edge of clk_a after a core reset");
      end
    end
  end

  always @(posedge dut.clk_core) begin
    if (check_first_ready) begin
      for (int die = 0; die < PORTS; die++) begin
        if (!first_ready_done[die] && die_ready[die] === 1'b1) begin
          first_ready_done[die] = 1;
          if (die_valid[die] === 1'b1) begin
            first_cycle_transfers++;
          end else if (die_queue[die].size() != 0) begin
            fail($sformatf("die %0d held a flit but sent none in the first ready cycle", die));
          end
        end
      end
    end
  end

  // The test controller's part of a core reset: the dies restart their ports, the home forgets the
  // snoops it waited for, and the clock controller moves the fabric back to clk_a.
  task automatic core_reset(realtime width);
    rst_core_n = 1'b0;
    expect_clk_a = 0;
    core_reset_bookkeeping();
    fork
      begin
        #(width);
        rst_core_n = 1'b1;
      end
      if (fabric_on_b || ccu_fabric_rate) begin
        move_fabric(1'b0);
      end
    join
    rate_now = 0;
    expect_clk_a = 1;
    restart_after_reset();
  endtask

  task automatic restart_after_reset();
    int waited;
    traffic_on = 1;
    for (int die = 0; die < PORTS; die++) begin
      first_ready_done[die] = 0;
    end
    check_first_ready = 1;
    waited = 0;
    while (die_reset !== 1'b0 && waited < 400) begin
      @(negedge fabric_clk);
      waited++;
    end
    if (die_reset !== 1'b0) begin
      fail("die_reset did not fall after the core reset");
    end
    if (ccu_rate_ack !== 1'b0) begin
      fail("the block did not return to rate A");
    end
    repeat (20) @(negedge fabric_clk);
    check_first_ready = 0;
    for (int die = 0; die < PORTS; die++) begin
      if (!first_ready_done[die]) begin
        fail($sformatf("die %0d ready did not rise after the core reset", die));
      end
    end
    repeat (150) @(negedge fabric_clk);
    expect_clk_a = 0;
  endtask

  // steps of the exchange, as seen at the ports and in the sequencer and the rate mux
  task automatic wait_step(bit to_b, int step);
    case (step)
      0: wait (ccu_rate_req === to_b);
      1: wait (dut.u_rate_seq.state == 2'd1);
      2: wait (dut.sel_b === to_b);
      3: wait (dut.a_on === 1'b0 && dut.b_on === 1'b0);
      4: wait ((to_b ? dut.b_on : dut.a_on) === 1'b1);
      5: wait (ccu_rate_ack === to_b);
      default: wait (ccu_fabric_rate === to_b);
    endcase
  endtask

  localparam int SWITCH_STEPS = 7;
  int resets_at_step [SWITCH_STEPS];

  task automatic reset_in_switch(bit to_b, int step, realtime offset, realtime width);
    if (ccu_rate_ack !== !to_b) begin
      switch_rate(!to_b);
      repeat (40) @(negedge fabric_clk);
    end
    fork
      begin
        switch_rate(to_b);
        forever @(negedge fabric_clk);
      end
      begin
        wait_step(to_b, step);
        #(offset);
      end
    join_any
    disable fork;
    resets_at_step[step]++;
    core_reset(width);
  endtask

  task automatic reset_in_switch_cases();
    realtime offsets [3] = '{0.013, 0.29, 0.61};
    realtime widths [2] = '{1.0, 6.0};
    for (int direction = 0; direction < 2; direction++) begin
      for (int step = 0; step < SWITCH_STEPS; step++) begin
        foreach (offsets[i]) begin
          foreach (widths[j]) begin
            reset_in_switch(direction == 0, step, offsets[i], widths[j]);
          end
        end
      end
    end
    // then a clean round trip
    switch_rate(1'b1);
    repeat (PHASE_CYCLES) @(negedge fabric_clk);
    switch_rate(1'b0);
  endtask

  // Scan entry: with both resets asserted, or in mid-traffic with the dies held, on either rate clock and
  // with clk_scan stopped or running. Scan exit: clk_scan stopped low and both resets asserted.
  int scan_entries;
  int scan_core_edges;

  task automatic scan_entry(bit rate, bit in_reset, bit scan_clocked);
    int edges_before;
    if (ccu_rate_ack !== rate) begin
      switch_rate(rate);
    end
    repeat (100) @(negedge fabric_clk);
    scan_entries++;
    if (in_reset) begin
      rst_core_n = 1'b0;
      rst_xs_n = 1'b0;
      core_reset_bookkeeping();
      #3.7;
    end else begin
      hold_dies = 1;
      hold_home = 1;
      repeat (3) @(negedge fabric_clk);
    end
    scan_clock_on = scan_clocked;
    #0.21;
    scan_mode = 1'b1;
    #6.0;
    edges_before = core_edges;
    #80.0;
    // the rate clock is off by now, and clk_core follows clk_scan or nothing
    scan_core_edges += core_edges - edges_before;
    if (!scan_clocked && core_edges != edges_before) begin
      fail("clk_core still runs in scan mode with clk_scan stopped");
    end
    if (scan_clocked && core_edges - edges_before < 8) begin
      fail("clk_core does not follow clk_scan in scan mode");
    end
    scan_exit(0);
  endtask

  task automatic scan_exit(bit clocked_exit);
    if (!clocked_exit) begin
      scan_clock_on = 0;
      #12.0;
    end
    if (rst_core_n !== 1'b0) begin
      rst_core_n = 1'b0;
      rst_xs_n = 1'b0;
      core_reset_bookkeeping();
    end
    #3.1;
    if (clocked_exit) begin
      @(posedge clk_scan);
      #0.3;
    end
    scan_mode = 1'b0;
    #10.0;
    scan_clock_on = 0;
    rst_core_n = 1'b1;
    rst_xs_n = 1'b1;
    hold_dies = 0;
    hold_home = 0;
    if (fabric_on_b || ccu_fabric_rate) begin
      move_fabric(1'b0);
    end
    rate_now = 0;
    expect_clk_a = 1;
    restart_after_reset();
  endtask

  task automatic core_reset_bookkeeping();
    core_resets++;
    traffic_on = 0;
    for (int die = 0; die < PORTS; die++) begin
      die_queue[die].delete();
      accepted[die] = 0;
    end
    for (int id = 0; id < SNOOP_IDS; id++) begin
      busy[id] = 0;
    end
    outstanding = 0;
    ccu_rate_req <= 1'b0;
  endtask

  task automatic scan_mode_cases();
    for (int rate = 0; rate < 2; rate++) begin
      for (int in_reset = 0; in_reset < 2; in_reset++) begin
        for (int clocked = 0; clocked < 2; clocked++) begin
          scan_entry(rate == 1, in_reset == 1, clocked == 1);
        end
      end
    end
    // scan_mode falling while clk_scan runs, which the test controller must not do
    if (scan_exit_clocked) begin
      repeat (100) @(negedge fabric_clk);
      rst_core_n = 1'b0;
      rst_xs_n = 1'b0;
      core_reset_bookkeeping();
      scan_clock_on = 1;
      scan_mode = 1'b1;
      #40.0;
      scan_exit(1);
    end
    switch_rate(1'b1);
    repeat (PHASE_CYCLES) @(negedge fabric_clk);
    switch_rate(1'b0);
  endtask

  initial begin
    realtime drain_start;
    errors = 0;
    early_fabric = $test$plusargs("early_fabric");
    scan_exit_clocked = $test$plusargs("scan_exit_clocked");
    scan_mode = 1'b0;
    hold_dies = 0;
    hold_home = 0;
    expect_clk_a = 0;
    check_first_ready = 0;
    fabric_on_b = 1'b0;
    ccu_rate_req = 1'b0;
    ccu_fabric_rate = 1'b0;
    egr_credit = 1'b0;
    traffic_on = 0;
    rate_now = 0;
    for (int die = 0; die < PORTS; die++) begin
      die_valid[die] = 1'b0;
      die_data[die] = '0;
    end
    for (int id = 0; id < SNOOP_IDS; id++) begin
      epoch[id] = 4'($urandom);
    end
    rst_core_n <= 1'b0;
    rst_xs_n <= 1'b0;
    repeat (20) @(posedge clk_a);
    rst_core_n <= 1'b1;
    rst_xs_n <= 1'b1;

    // A to B to A, repeated with uneven stays so that the switches meet clk_a and clk_b
    // in different phase relations
    wait (die_reset === 1'b0);
    traffic_on = 1;
    if ($test$plusargs("reset_in_switch")) begin
      reset_in_switch_cases();
    end else if ($test$plusargs("scan_mode_change") || scan_exit_clocked) begin
      scan_mode_cases();
    end else begin
      for (int trip = 0; trip < ROUND_TRIPS; trip++) begin
        repeat (PHASE_CYCLES + $urandom_range(99)) @(negedge fabric_clk);
        switch_rate(1'b1);
        repeat (PHASE_CYCLES + $urandom_range(99)) @(negedge fabric_clk);
        switch_rate(1'b0);
      end
    end
    repeat (PHASE_CYCLES) @(negedge fabric_clk);
    traffic_on = 0;

    drain_start = $realtime;
    while (outstanding > 0 && $realtime - drain_start < DRAIN_TIMEOUT) begin
      @(negedge fabric_clk);
    end
    repeat (50) @(negedge clk_xs);

    if (outstanding != 0) begin
      fail($sformatf("%0d summaries lost", outstanding));
    end
    for (int die = 0; die < PORTS; die++) begin
      if (die_queue[die].size() != 0) begin
        fail($sformatf("die %0d still holds %0d flits", die, die_queue[die].size()));
      end
    end
    for (int die = 0; die < PORTS; die++) begin
      if (flits_taken[die] != flits_sent[die]) begin
        fail($sformatf("die %0d: %0d flits sent, %0d taken by the block", die, flits_sent[die], flits_taken[die]));
      end
    end
    if (summaries_in_rate[0] == 0 || summaries_in_rate[1] == 0) begin
      fail("no summaries in one of the rates");
    end

    $display("%34s %10s", "measure", "value");
    $display("%34s %10d", "snoops issued", snoops_issued);
    $display("%34s %10d", "flits sent", flits_sent_total);
    for (int die = 0; die < PORTS; die++) begin
      $display("%34s %10d %10d", $sformatf("die %0d flits sent, taken", die), flits_sent[die], flits_taken[die]);
    end
    $display("%34s %10d", "valid duty, all ports (%)", 100 * valid_cycles / (PORTS * traffic_cycles));
    $display("%34s %10d", "summaries received", summaries);
    $display("%34s %10d", "  while on clk_a", summaries_in_rate[0]);
    $display("%34s %10d", "  while on clk_b", summaries_in_rate[1]);
    $display("%34s %10d", "summaries lost", outstanding);
    $display("%34s %10d", "egress words", words);
    $display("%34s %10d", "rate switches", switches);
    $display("%34s %10d", "flits in 20 cycles before A to B", flits_before_switch[1]);
    $display("%34s %10d", "flits in 20 cycles before B to A", flits_before_switch[0]);
    $display("%34s %10d", "core resets", core_resets);
    for (int step = 0; step < SWITCH_STEPS; step++) begin
      if (resets_at_step[step] != 0) begin
        $display("%34s %10d", $sformatf("  at switch step %0d", step), resets_at_step[step]);
      end
    end
    $display("%34s %10d", "flits taken in first ready cycle", first_cycle_transfers);
    $display("%34s %10d", "scan mode entries", scan_entries);
    $display("%34s %10d", "  clk_core edges in scan windows", scan_core_edges);
    $display("%34s %10d", "clk_core edges checked", core_edges);
    $display("%34s %10d", "shortest clk_core phase (ps)", shortest_ps);
    $display("%34s %10d", "clk_xs_tree edges checked", xs_edges);
    $display("%34s %10d", "shortest clk_xs_tree phase (ps)", xs_shortest_ps);
    $display("%34s %10d", "phases under the limit", short_phases);
    if (errors != 0) begin
      $error("RATE SWITCH FAIL: %0d error(s)", errors);
    end else begin
      $display("RATE SWITCH PASS");
    end
    $finish;
  end

  initial begin
    shortest_ps = 1000000;
    xs_shortest_ps = 1000000;
    xs_edges = 0;
    core_resets = 0;
    first_cycle_transfers = 0;
    scan_entries = 0;
    scan_core_edges = 0;
    phase_check_on = 0;
    short_phases = 0;
    core_edges = 0;
    outstanding = 0;
    snoops_issued = 0;
    summaries = 0;
    summaries_in_rate[0] = 0;
    summaries_in_rate[1] = 0;
    flits_sent_total = 0;
    words = 0;
    credits = 0;
    to_return = 0;
    halves_left = 0;
    for (int die = 0; die < PORTS; die++) begin
      flits_sent[die] = 0;
      flits_taken[die] = 0;
      accepted[die] = 0;
    end
  end

  initial begin
    #500000;
    $error("RATE SWITCH FAIL: time-out");
    $finish;
  end

endmodule
