`timescale 1ns/1ps

module dirty_buffer_tb;
  import bistre_sc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [NUM_PORTS-1:0]             ptr_req = '0;
  logic [NUM_PORTS-1:0]             ptr_gnt;
  logic [PTR_W-1:0]                 ptr_value;
  logic [NUM_PORTS-1:0]             beat_valid = '0;
  logic [NUM_PORTS-1:0][PTR_W-1:0]  beat_ptr = '0;
  logic [NUM_PORTS-1:0][1:0]        beat_num = '0;
  logic [NUM_PORTS-1:0][FLIT_W-1:0] beat_data = '0;
  logic [NUM_PORTS-1:0]             beat_ready;
  logic [NUM_BANKS-1:0]             release_valid = '0;
  logic [NUM_BANKS-1:0][PTR_W-1:0]  release_ptr = '0;
  logic [NUM_LINES-1:0]             line_whole;
  logic                             rd_valid = 1'b0;
  logic [PTR_W-1:0]                 rd_ptr = '0;
  logic                             rd_half = 1'b0;
  logic [WORD_W-1:0]                rd_data;
  logic                             egress_free_valid = 1'b0;
  logic [PTR_W-1:0]                 egress_free_ptr = '0;

  dirty_buffer dut (.*);

  typedef struct packed {
    logic [PTR_W-1:0]  ptr;
    logic [1:0]        num;
    logic [FLIT_W-1:0] data;
  } beat_t;

  // bench model
  int                   errors = 0;
  int                   cycle = 0;
  int                   want [NUM_PORTS];
  beat_t                beat_queue [NUM_PORTS][$];
  logic [PTR_W-1:0]     owned [$];
  logic [NUM_LINES-1:0] model_free = '1;
  logic [NUM_LINES-1:0] model_released = '0;
  logic [NUM_LINES-1:0] no_read = '0;
  logic [3:0]           model_beats [NUM_LINES];
  logic [FLIT_W-1:0]    model_data [NUM_LINES][4];
  int                   last_port = NUM_PORTS - 1;
  logic                 random_reads = 1'b0;
  logic                 beat_gaps = 1'b0;
  logic                 check_pending = 1'b0;
  logic [PTR_W-1:0]     check_ptr;
  logic                 check_half;
  int                   contention_cycles = 0;
  int                   collision_cycles = 0;
  int                   blocked_cycles = 0;
  int                   grants = 0;
  int                   starved = 0;

  function automatic void fail(string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic logic [FLIT_W-1:0] random_flit();
    logic [FLIT_W-1:0] flit;
    for (int part = 0; part < FLIT_W / 32; part++) begin
      flit[32*part +: 32] = $urandom;
    end
    return flit;
  endfunction

  function automatic logic [NUM_LINES-1:0] whole_lines();
    logic [NUM_LINES-1:0] whole;
    for (int ptr = 0; ptr < NUM_LINES; ptr++) begin
      whole[ptr] = model_beats[ptr] == 4'hf;
    end
    return whole;
  endfunction

  initial begin
    for (int ptr = 0; ptr < NUM_LINES; ptr++) begin
      model_beats[ptr] = '0;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      want[port] = 0;
    end
  end

  // drivers
  always @(negedge clk) begin
    logic [NUM_LINES-1:0] readable;
    int start;

    for (int port = 0; port < NUM_PORTS; port++) begin
      ptr_req[port] = want[port] > 0;
      if (beat_queue[port].size() > 0 && !(beat_gaps && $urandom_range(3) == 0)) begin
        beat_valid[port] = 1'b1;
        beat_ptr[port] = beat_queue[port][0].ptr;
        beat_num[port] = beat_queue[port][0].num;
        beat_data[port] = beat_queue[port][0].data;
      end else begin
        beat_valid[port] = 1'b0;
        beat_data[port] = random_flit();
      end
    end

    rd_valid = 1'b0;
    readable = line_whole & whole_lines() & ~model_released & ~no_read;
    if (random_reads && readable != '0 && $urandom_range(1) == 0) begin
      start = $urandom_range(NUM_LINES - 1);
      for (int step = 0; step < NUM_LINES; step++) begin
        if (!rd_valid && readable[(start + step) % NUM_LINES]) begin
          rd_valid = 1'b1;
          rd_ptr = PTR_W'((start + step) % NUM_LINES);
          rd_half = 1'(($urandom_range(1)));
        end
      end
    end
  end

  // monitor, sampled before the edge
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if ($isunknown({ptr_gnt, ptr_value, beat_ready, line_whole})) begin
        fail("unknown control output");
      end
      if (check_pending && rd_data !== {model_data[check_ptr][{check_half, 1'b1}],
                                        model_data[check_ptr][{check_half, 1'b0}]}) begin
        fail($sformatf("read of line %0d half %0d returned wrong data", check_ptr, check_half));
      end
      check_pending = rd_valid;
      check_ptr = rd_ptr;
      check_half = rd_half;

      if (ptr_gnt != '0) begin
        int expected;
        expected = -1;
        for (int step = 1; step <= NUM_PORTS && expected < 0; step++) begin
          if (ptr_req[(last_port + step) % NUM_PORTS]) begin
            expected = (last_port + step) % NUM_PORTS;
          end
        end
        if (ptr_gnt != NUM_PORTS'(1) << expected) begin
          fail($sformatf("pointer grant %b, round robin expects port %0d", ptr_gnt, expected));
        end
        if (!model_free[ptr_value]) begin
          fail($sformatf("pointer %0d granted while held", ptr_value));
        end
        model_free[ptr_value] = 1'b0;
        want[expected]--;
        last_port = expected;
        owned.push_back(ptr_value);
        grants++;
        starved = 0;
      end else if (ptr_req != '0 && model_free != '0) begin
        starved++;
        if (starved > 1) begin
          fail("pointer request with free pointers and no grant");
        end
      end

      for (int lane = 0; lane < 2; lane++) begin
        logic [NUM_PORTS-1:0] lane_ready;
        logic [NUM_PORTS-1:0] low_beat;
        logic [NUM_PORTS-1:0] high_beat;
        for (int port = 0; port < NUM_PORTS; port++) begin
          lane_ready[port] = beat_ready[port] && beat_num[port][0] == 1'(lane);
          low_beat[port] = beat_valid[port] && beat_num[port] == 2'(lane);
          high_beat[port] = beat_valid[port] && beat_num[port] == 2'(lane + 2);
        end
        if ($countones(lane_ready) > 1) begin
          fail($sformatf("two beats written on lane %0d", lane));
        end
        if (low_beat != '0 && high_beat != '0) begin
          contention_cycles++;
        end
      end
      if (rd_valid && beat_valid != '0) begin
        collision_cycles++;
      end
      if (rd_valid && (beat_valid & ~beat_ready) != '0) begin
        blocked_cycles++;
      end

      for (int port = 0; port < NUM_PORTS; port++) begin
        if (beat_ready[port] && !beat_valid[port]) begin
          fail($sformatf("beat_ready on port %0d without a beat", port));
        end
        if (beat_valid[port] && beat_ready[port]) begin
          model_data[beat_ptr[port]][beat_num[port]] = beat_data[port];
          model_beats[beat_ptr[port]][beat_num[port]] = 1'b1;
          void'(beat_queue[port].pop_front());
        end
      end

      if ((line_whole & ~whole_lines()) != '0) begin
        fail("line_whole set before all four beats were accepted");
      end
      if ((line_whole & model_free) != '0) begin
        fail("line_whole set on a free pointer");
      end

      for (int ptr = 0; ptr < NUM_LINES; ptr++) begin
        if (model_released[ptr] && line_whole[ptr]) begin
          model_released[ptr] = 1'b0;
          model_free[ptr] = 1'b1;
          model_beats[ptr] = '0;
        end
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (release_valid[bank]) begin
          if (line_whole[release_ptr[bank]]) begin
            model_free[release_ptr[bank]] = 1'b1;
            model_beats[release_ptr[bank]] = '0;
          end else begin
            model_released[release_ptr[bank]] = 1'b1;
          end
        end
      end
      if (egress_free_valid) begin
        model_free[egress_free_ptr] = 1'b1;
        model_beats[egress_free_ptr] = '0;
      end
    end
  end

  // steps
  task automatic wait_grants();
    int timeout = 0;
    int pending;
    do begin
      @(posedge clk);
      pending = 0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        pending += want[port];
      end
      timeout++;
    end while (pending > 0 && timeout < 1000);
    if (pending > 0) begin
      fail("pointer requests not granted");
    end
  endtask

  task automatic send_line(int port, logic [PTR_W-1:0] ptr);
    for (int num = 0; num < 4; num++) begin
      beat_queue[port].push_back({ptr, 2'(num), random_flit()});
    end
  endtask

  task automatic wait_whole(logic [PTR_W-1:0] ptr);
    int timeout = 0;
    while (!line_whole[ptr] && timeout < 2000) begin
      @(posedge clk);
      timeout++;
    end
    if (!line_whole[ptr]) begin
      fail($sformatf("line %0d never became whole", ptr));
    end
  endtask

  task automatic wait_beats();
    int timeout = 0;
    int pending;
    do begin
      @(posedge clk);
      pending = 0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        pending += beat_queue[port].size();
      end
      timeout++;
    end while (pending > 0 && timeout < 5000);
    if (pending > 0) begin
      fail("beats not accepted");
    end
  endtask

  task automatic release_line(int bank, logic [PTR_W-1:0] ptr);
    @(negedge clk);
    release_valid[bank] = 1'b1;
    release_ptr[bank] = ptr;
    @(negedge clk);
    release_valid[bank] = 1'b0;
  endtask

  task automatic egress_free(logic [PTR_W-1:0] ptr);
    no_read[ptr] = 1'b1;
    repeat (2) @(negedge clk);
    egress_free_valid = 1'b1;
    egress_free_ptr = ptr;
    @(negedge clk);
    egress_free_valid = 1'b0;
    no_read[ptr] = 1'b0;
  endtask

  task automatic apply_reset(int first_port);
    @(negedge clk);
    rst_n = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      beat_queue[port].delete();
      want[port] = 0;
    end
    @(negedge clk);
    want[first_port] = 1;
    repeat (2) @(negedge clk);
    model_free = '1;
    model_released = '0;
    for (int ptr = 0; ptr < NUM_LINES; ptr++) begin
      model_beats[ptr] = '0;
    end
    owned.delete();
    last_port = NUM_PORTS - 1;
    check_pending = 1'b0;
    rst_n = 1'b1;
  endtask

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [PTR_W-1:0] waiting;
    logic [PTR_W-1:0] whole;
    int start_cycle;

    // access in the first cycle after reset
    apply_reset(3);
    @(posedge clk);
    #0.1;
    if (want[3] != 0 || owned[0] != 0) begin
      fail("no pointer 0 in the first cycle after reset");
    end

    // all 128 pointers, one grant a cycle
    start_cycle = cycle;
    for (int port = 0; port < NUM_PORTS; port++) begin
      want[port] = (port == 7) ? 15 : 16;
    end
    wait_grants();
    if (cycle - start_cycle > 130) begin
      fail($sformatf("127 grants took %0d cycles", cycle - start_cycle));
    end
    want[0] = 1;
    repeat (20) @(posedge clk);
    if (want[0] != 1 || owned.size() != NUM_LINES) begin
      fail("grant from an empty free list");
    end

    // lane contention, beat 2 of port 1 beside beat 0 of port 0
    send_line(1, owned[1]);
    @(negedge clk);
    @(negedge clk);
    send_line(0, owned[0]);
    wait_whole(owned[0]);
    wait_whole(owned[1]);

    // all ports at once, with egress reads
    random_reads = 1'b1;
    beat_gaps = 1'b1;
    for (int index = 2; index < NUM_LINES - 1; index++) begin
      send_line(index % NUM_PORTS, owned[index]);
    end
    wait_beats();
    for (int index = 0; index < NUM_LINES - 1; index++) begin
      wait_whole(owned[index]);
    end
    repeat (50) @(posedge clk);

    // release before line whole holds the pointer until beat 3
    waiting = owned[NUM_LINES-1];
    release_line(2, waiting);
    repeat (10) @(posedge clk);
    if (want[0] != 1 || line_whole[waiting]) begin
      fail("pointer released before its line was whole");
    end
    send_line(5, waiting);
    wait_grants();
    if (owned[NUM_LINES] != waiting) begin
      fail("released pointer not returned after its line became whole");
    end

    // release after line whole frees at once
    whole = owned[5];
    release_line(1, whole);
    want[1] = 1;
    repeat (3) @(posedge clk);
    if (want[1] != 0 || owned[NUM_LINES+1] != whole) begin
      fail("release of a whole line did not free it");
    end

    // four releases in one cycle
    @(negedge clk);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      release_valid[bank] = 1'b1;
      release_ptr[bank] = owned[10 + bank];
    end
    @(negedge clk);
    release_valid = '0;

    // free the rest
    send_line(6, owned[NUM_LINES]);
    send_line(7, owned[NUM_LINES+1]);
    wait_whole(owned[NUM_LINES]);
    wait_whole(owned[NUM_LINES+1]);
    for (int index = 0; index < NUM_LINES + 2; index++) begin
      if (!model_free[owned[index]] && !model_released[owned[index]] && line_whole[owned[index]]) begin
        if (index % 2 == 0) begin
          egress_free(owned[index]);
        end else begin
          release_line(index % NUM_BANKS, owned[index]);
        end
      end
    end
    repeat (5) @(posedge clk);
    if (model_free != '1 || line_whole != '0) begin
      fail("lines not freed");
    end

    // every pointer comes back
    owned.delete();
    for (int port = 0; port < NUM_PORTS; port++) begin
      want[port] = 16;
    end
    wait_grants();
    for (int index = 0; index < 40; index++) begin
      send_line(index % NUM_PORTS, owned[index]);
    end
    repeat (12) @(posedge clk);

    // reset in mid-line
    apply_reset(2);
    @(posedge clk);
    #0.1;
    if (want[2] != 0 || owned[0] != 0) begin
      fail("no pointer 0 in the first cycle after the second reset");
    end
    repeat (20) @(posedge clk);
    if (line_whole != '0) begin
      fail("line_whole set after a reset in mid-line");
    end
    random_reads = 1'b0;
    want[2] = NUM_LINES - 1;
    wait_grants();
    send_line(2, owned[7]);
    wait_whole(owned[7]);
    random_reads = 1'b1;
    repeat (20) @(posedge clk);

    $display("FIGURE pointer_grants %0d", grants);
    $display("FIGURE lane_contention_cycles %0d", contention_cycles);
    $display("FIGURE read_collision_cycles %0d", collision_cycles);
    $display("FIGURE read_blocked_beats %0d", blocked_cycles);
    if (contention_cycles == 0 || collision_cycles == 0 || blocked_cycles == 0) begin
      fail("contention cases not reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
