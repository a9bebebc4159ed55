module record_bank_tb;
  import bistre_sc_pkg::*;

  localparam int BANK = 2;
  localparam int LATENCY = 4;
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic          repeat_hit;
    logic          stale;
    logic          proto;
    logic          freed;
    logic [6:0]    ptr;
    logic          complete;
  } outcome_t;

  typedef struct {
    partial_t p;
    int       gap;
  } stimulus_t;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic             in_valid = 1'b0;
  partial_t         in_partial = '0;
  logic             in_ready;
  logic             cq_valid;
  summary_t         cq_summary;
  logic             cq_pop = 1'b0;
  logic             release_valid;
  logic [PTR_W-1:0] release_ptr;
  logic             ev_repeat;
  logic             ev_stale;
  logic             ev_freed;
  logic             ev_proto;
  logic             init_done;

  record_bank #(
    .BANK (BANK)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_partial    (in_partial),
    .in_ready      (in_ready),
    .cq_valid      (cq_valid),
    .cq_summary    (cq_summary),
    .cq_pop        (cq_pop),
    .release_valid (release_valid),
    .release_ptr   (release_ptr),
    .ev_repeat     (ev_repeat),
    .ev_stale      (ev_stale),
    .ev_freed      (ev_freed),
    .ev_proto      (ev_proto),
    .init_done     (init_done)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reference records, after Bistre-SC interface, Merge rules
  record_t model [128];
  int tally [5] = '{0, 0, 0, 0, 0};
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    $display("cycle %0d: %s", cycle, what);
  endtask

  function automatic outcome_t judge(input partial_t p, output summary_t s);
    record_t r;
    logic [7:0] bit_of_die;
    int step;
    outcome_t o;
    logic merges;
    r = model[p.index];
    bit_of_die = 8'b1 << p.die;
    step = (int'(p.epoch) - int'(r.epoch) + 16) % 16;
    o = '0;
    merges = 1'b0;
    s = '0;
    if (r.status == REC_IDLE || (step >= 1 && step <= 7)) begin
      if ((p.expected & bit_of_die) == 0) begin
        o.proto = 1'b1;
      end else begin
        if (r.status == REC_OPEN && r.line) begin
          o.freed = 1'b1;
          o.ptr = r.ptr;
        end
        r.status = REC_OPEN;
        r.epoch = p.epoch;
        r.requester = p.requester;
        r.expected = p.expected;
        r.received = bit_of_die;
        r.state = p.state;
        r.line = p.line;
        r.ptr = p.ptr;
        merges = 1'b1;
      end
    end else if (step >= 8) begin
      o.stale = 1'b1;
    end else if ((r.expected & bit_of_die) == 0) begin
      o.proto = 1'b1;
    end else if ((r.received & bit_of_die) != 0) begin
      o.repeat_hit = 1'b1;
    end else begin
      merges = 1'b1;
      r.received = r.received | bit_of_die;
      if (p.state > r.state) begin
        r.state = p.state;
      end
      if (p.expected != r.expected) begin
        o.proto = 1'b1;
      end
      if (p.line && r.line) begin
        o.proto = 1'b1;
        o.freed = 1'b1;
        o.ptr = p.ptr;
      end else if (p.line) begin
        r.line = 1'b1;
        r.ptr = p.ptr;
      end
    end
    if (!merges && p.line) begin
      o.freed = 1'b1;
      o.ptr = p.ptr;
    end
    if (merges && r.received == r.expected) begin
      o.complete = 1'b1;
      s.epoch = r.epoch;
      s.snoop_id = {p.index, 2'(BANK)};
      s.requester = r.requester;
      s.received = r.received;
      s.state = r.state;
      s.line = r.line;
      s.ptr = r.line ? r.ptr : '0;
      s.ack_count = 4'($countones(r.received));
      r.status = REC_DONE;
      r.line = 1'b0;
    end
    model[p.index] = r;
    tally[0] += o.repeat_hit;
    tally[1] += o.stale;
    tally[2] += o.proto;
    tally[3] += o.freed;
    tally[4] += o.complete;
    return o;
  endfunction

  // each directed case must produce the outcomes it was written for
  task automatic expect_tally(input string name, input int repeats, input int stales, input int protos,
                              input int freed, input int completes);
    int want [5];
    want = '{repeats, stales, protos, freed, completes};
    if (tally != want) begin
      fail($sformatf("%s: reference gave repeat %0d stale %0d proto %0d freed %0d complete %0d", name,
                     tally[0], tally[1], tally[2], tally[3], tally[4]));
    end
    tally = '{0, 0, 0, 0, 0};
  endtask

  // expectations
  outcome_t expected_event [int];
  summary_t summary_queue [$];
  int       summary_due [$];
  int       flight_due [$];
  stimulus_t stimulus [$];
  int       wait_cycles = 0;
  int       pop_mode = 0;
  int       accepted = 0;
  int       summaries = 0;
  int       init_cycles = 0;
  int       ready_low_full = 0;

  function automatic void clear_model();
    for (int index = 0; index < 128; index++) begin
      model[index] = '0;
    end
    expected_event.delete();
    summary_queue.delete();
    summary_due.delete();
    flight_due.delete();
    stimulus.delete();
    wait_cycles = 0;
  endfunction

  function automatic logic summary_match(input summary_t got, input summary_t want);
    summary_t masked;
    masked = got;
    if (!want.line) begin
      masked.ptr = '0;
    end
    return masked == want;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // output checks and driving at the falling edge
  always @(negedge clk) begin
    outcome_t want;
    int queued;
    partial_t next;
    logic [63:0] noise;

    if (!rst_n) begin
      if (in_ready !== 1'b0) fail("in_ready high in reset");
      if (cq_valid !== 1'b0 || release_valid !== 1'b0) fail("output valid in reset");
      in_valid <= 1'b0;
      cq_pop <= 1'b0;
      init_cycles = 0;
    end else begin
      // events of the partial judged at the last edge
      want = '0;
      if (expected_event.exists(cycle)) begin
        want = expected_event[cycle];
        expected_event.delete(cycle);
      end
      if (ev_repeat !== want.repeat_hit) fail($sformatf("ev_repeat %b, expected %b", ev_repeat, want.repeat_hit));
      if (ev_stale !== want.stale) fail($sformatf("ev_stale %b, expected %b", ev_stale, want.stale));
      if (ev_proto !== want.proto) fail($sformatf("ev_proto %b, expected %b", ev_proto, want.proto));
      if (release_valid !== want.freed || ev_freed !== want.freed) fail($sformatf("release %b, expected %b", release_valid, want.freed));
      if (want.freed && release_ptr !== want.ptr) fail($sformatf("release_ptr %0d, expected %0d", release_ptr, want.ptr));

      // queue head
      queued = due_summaries();
      if (cq_valid !== (queued > 0)) fail($sformatf("cq_valid %b with %0d summaries due", cq_valid, queued));
      if (queued > 0 && !summary_match(cq_summary, summary_queue[0])) begin
        fail($sformatf("summary %h, expected %h", cq_summary, summary_queue[0]));
      end
      if (!init_done) begin
        init_cycles++;
      end

      // pop
      case (pop_mode)
        0: cq_pop <= cq_valid;
        1: cq_pop <= 1'b0;
        2: cq_pop <= cq_valid && $urandom_range(1) == 1;
        default: cq_pop <= cq_valid && $urandom_range(7) == 0;
      endcase

      // next partial, with noise on the bus while idle
      noise = {$urandom, $urandom};
      next = noise[$bits(partial_t)-1:0];
      if (stimulus.size() > 0 && wait_cycles == 0) begin
        next = stimulus[0].p;
        in_valid <= 1'b1;
      end else begin
        in_valid <= 1'b0;
        if (wait_cycles > 0) wait_cycles--;
      end
      in_partial <= next;
    end
  end

  function automatic int due_summaries();
    int count;
    count = 0;
    foreach (summary_due[k]) begin
      if (summary_due[k] <= cycle) count++;
    end
    return count;
  endfunction

  // admission, transfers and pops, sampled just before the rising edge
  always @(posedge clk) begin
    int queued;
    int in_flight;
    logic pop;
    logic ready_expected;
    outcome_t o;
    summary_t s;

    if (rst_n) begin
      queued = due_summaries();
      in_flight = 0;
      foreach (flight_due[k]) begin
        if (flight_due[k] > cycle) in_flight++;
      end
      while (flight_due.size() > 0 && flight_due[0] <= cycle) begin
        void'(flight_due.pop_front());
      end
      pop = cq_pop && cq_valid;
      if (cq_pop && !cq_valid) fail("bench popped an empty queue");

      // room for this partial and every partial ahead of the queue write
      ready_expected = init_done && (queued - int'(pop) + in_flight < QUEUE_DEPTH);
      if (in_ready !== ready_expected) begin
        fail($sformatf("in_ready %b, expected %b (queued %0d, pop %b, in flight %0d)", in_ready, ready_expected, queued, pop, in_flight));
      end
      if (!in_ready && queued == QUEUE_DEPTH) ready_low_full++;

      if (pop) begin
        void'(summary_queue.pop_front());
        void'(summary_due.pop_front());
        summaries++;
      end

      if (in_valid && in_ready) begin
        o = judge(in_partial, s);
        expected_event[cycle + LATENCY] = o;
        flight_due.push_back(cycle + LATENCY);
        if (o.complete) begin
          summary_queue.push_back(s);
          summary_due.push_back(cycle + LATENCY);
        end
        accepted++;
        void'(stimulus.pop_front());
        wait_cycles = (stimulus.size() > 0) ? stimulus[0].gap - 1 : 0;
      end
    end
  end

  // scenario helpers
  function automatic partial_t make(input int index, input int die, input int epoch, input logic [7:0] mask,
                                    input int state = 1, input logic line = 1'b0, input int ptr = 0);
    partial_t p;
    p = '0;
    p.index = 7'(index);
    p.die = 3'(die);
    p.epoch = 4'(epoch);
    p.expected = mask;
    p.state = 3'(state);
    p.line = line;
    p.ptr = 7'(ptr);
    p.requester = 16'(32'h1000 + index * 16 + epoch);
    return p;
  endfunction

  task automatic send(input partial_t p, input int gap = 1);
    stimulus_t item;
    item.p = p;
    item.gap = gap;
    stimulus.push_back(item);
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((stimulus.size() > 0 || flight_due.size() > 0 || summary_queue.size() > 0) && limit < 2000) begin
      @(posedge clk);
      limit++;
    end
    repeat (3) @(posedge clk);
    if (limit >= 2000) fail("drain timed out");
  endtask

  task automatic reset_bank(input int hold);
    @(negedge clk);
    #(period_ns / 4.0) rst_n = 1'b0;
    repeat (hold) @(negedge clk);
    clear_model();
    #(period_ns / 4.0) rst_n = 1'b1;
    wait (init_done === 1'b1);
    @(negedge clk);
    if (init_cycles + 1 != 128) fail($sformatf("init_done after %0d edges", init_cycles + 1));
  endtask

  // directed cases
  task automatic spacing_case(input int gap);
    int index;
    index = 10 + gap;
    send(make(index, 0, 3, 8'h0F, 1, 1'b1, 40 + gap));
    send(make(index, 1, 3, 8'h0F, 4), gap);
    send(make(index, 1, 3, 8'h0F, 2, 1'b1, 50 + gap), gap);
    send(make(index, 2, 3, 8'h0F, 2, 1'b1, 60 + gap), gap);
    send(make(index, 3, 3, 8'h0F, 0), gap);
    send(make(index, 3, 3, 8'h0F, 0), gap);
    send(make(index, 2, 4, 8'h04, 3), gap);
    drain();
  endtask

  task automatic directed_cases();
    tally = '{0, 0, 0, 0, 0};
    for (int gap = 1; gap <= 5; gap++) begin
      spacing_case(gap);
      expect_tally($sformatf("spacing %0d", gap), 2, 0, 1, 2, 2);
    end

    // reopen with and without an open line, and of a done record
    send(make(20, 0, 5, 8'h07, 1, 1'b1, 30));
    send(make(20, 2, 6, 8'h07, 2));
    send(make(20, 1, 7, 8'h03, 3), 3);
    send(make(20, 0, 7, 8'h03, 1, 1'b1, 31), 2);
    send(make(20, 1, 7, 8'h03, 1), 5);
    send(make(20, 4, 8, 8'h30, 4, 1'b1, 32), 1);
    send(make(20, 5, 8, 8'h30, 1), 6);
    drain();
    expect_tally("reopen", 1, 0, 0, 1, 2);

    // repeat and stale, with lines
    send(make(21, 0, 3, 8'h03, 1, 1'b1, 20));
    send(make(21, 0, 3, 8'h03, 4, 1'b1, 21), 2);
    send(make(21, 1, 2, 8'h03, 4, 1'b1, 22), 2);
    send(make(21, 1, 3, 8'h03, 2), 2);
    send(make(21, 1, 3, 8'h03, 2, 1'b1, 23), 1);
    send(make(21, 0, 2, 8'h03, 2, 1'b1, 24), 1);
    drain();
    expect_tally("repeat and stale", 2, 2, 0, 4, 1);

    // dies outside the mask, second line, differing mask
    send(make(22, 6, 9, 8'h03, 1, 1'b1, 70));
    send(make(22, 0, 9, 8'h07, 1, 1'b1, 71), 2);
    send(make(22, 5, 9, 8'h07, 1, 1'b1, 72), 1);
    send(make(22, 1, 9, 8'h07, 3, 1'b1, 73), 1);
    send(make(22, 2, 9, 8'h0F, 2), 4);
    drain();
    expect_tally("protocol errors", 0, 0, 4, 3, 1);

    // single-die completion, with and without a line
    send(make(23, 3, 1, 8'h08, 4, 1'b1, 80));
    send(make(24, 6, 1, 8'h40, 0), 1);
    send(make(23, 3, 1, 8'h08, 4, 1'b1, 81), 1);
    drain();
    expect_tally("single die", 1, 0, 0, 1, 2);

    // epoch wrap
    send(make(25, 0, 15, 8'h03, 1));
    send(make(25, 0, 0, 8'h03, 2), 2);
    send(make(25, 1, 8, 8'h03, 2, 1'b1, 90), 2);
    send(make(25, 1, 0, 8'h03, 3), 3);
    send(make(26, 2, 2, 8'h06, 1));
    send(make(26, 1, 10, 8'h06, 1), 1);
    send(make(26, 1, 9, 8'h06, 1), 1);
    send(make(26, 2, 9, 8'h06, 1), 1);
    drain();
    expect_tally("epoch wrap", 0, 2, 0, 1, 2);
  endtask

  // admission with the pop stalled
  task automatic stalled_case();
    pop_mode = 1;
    for (int k = 0; k < 12; k++) begin
      send(make(40 + k, k % 8, 2, 8'(1 << (k % 8)), 1));
    end
    send(make(60, 0, 2, 8'h03, 1));
    repeat (40) @(posedge clk);
    if (summary_queue.size() != QUEUE_DEPTH) fail($sformatf("%0d summaries held with the pop stalled", summary_queue.size()));
    if (in_ready !== 1'b0) fail("in_ready high with the queue full");
    if (ready_low_full == 0) fail("queue never seen full");
    pop_mode = 2;
    drain();

    // one entry short of full, partials that do not complete still pass
    pop_mode = 1;
    for (int k = 0; k < 7; k++) begin
      send(make(70 + k, 7 - k, 3, 8'(1 << (7 - k)), 2));
    end
    for (int k = 0; k < 4; k++) begin
      send(make(80, 0, 1, 8'h03, 1));
    end
    repeat (40) @(posedge clk);
    if (stimulus.size() != 0) fail($sformatf("%0d partials held back with one entry free", stimulus.size()));
    if (summary_queue.size() != QUEUE_DEPTH - 1) fail($sformatf("%0d summaries held, expected 7", summary_queue.size()));
    pop_mode = 2;
    drain();
    pop_mode = 0;
  endtask

  // one completing partial every cycle must keep the bank ready
  task automatic streaming_case();
    int start;
    for (int k = 0; k < 40; k++) begin
      send(make(64 + k, k % 8, 5, 8'(1 << (k % 8)), 2));
    end
    start = cycle;
    drain();
    if (cycle - start > 40 + 12) fail($sformatf("40 single-die snoops took %0d cycles", cycle - start));
  endtask

  // random traffic on a few records, so that partials meet at every spacing
  task automatic random_case(input int count, input int mode);
    partial_t p;
    logic [63:0] noise;
    int slot;
    int live_epoch [4];
    logic [7:0] live_mask [4];
    pop_mode = mode;
    foreach (live_epoch[k]) live_epoch[k] = $urandom_range(15);
    foreach (live_mask[k]) live_mask[k] = 8'h03;
    for (int k = 0; k < count; k++) begin
      noise = {$urandom, $urandom};
      p = noise[$bits(partial_t)-1:0];
      slot = $urandom_range(3);
      p.index = 7'(100 + slot);
      if ($urandom_range(3) == 0) begin
        live_epoch[slot] = (live_epoch[slot] + $urandom_range(3) + 1) % 16;
        case ($urandom_range(4))
          0, 1: live_mask[slot] = 8'h03;
          2: live_mask[slot] = 8'h07;
          3: live_mask[slot] = 8'(1 << $urandom_range(7));
          default: live_mask[slot] = 8'($urandom);
        endcase
      end
      p.epoch = 4'(live_epoch[slot]);
      if ($urandom_range(11) == 0) p.epoch = 4'(live_epoch[slot] - $urandom_range(8) - 1);
      p.expected = ($urandom_range(15) == 0) ? 8'($urandom) : live_mask[slot];
      p.die = 3'($urandom_range(7));
      while ($urandom_range(7) != 0 && !p.expected[p.die]) p.die = 3'($urandom_range(7));
      p.state = 3'($urandom_range(4));
      p.line = ($urandom_range(3) == 0);
      send(p, $urandom_range(4) == 0 ? $urandom_range(6) + 1 : 1);
    end
    drain();
    pop_mode = 0;
  endtask

  initial begin
    clear_model();
    repeat (3) @(negedge clk);
    #(period_ns / 4.0) rst_n = 1'b1;
    wait (init_done === 1'b1);
    @(negedge clk);
    if (init_cycles + 1 != 128) fail($sformatf("init_done after %0d edges", init_cycles + 1));

    directed_cases();
    stalled_case();
    streaming_case();
    random_case(600, 2);
    random_case(300, 3);

    // reset in mid-traffic, then the records must read idle again
    pop_mode = 0;
    for (int k = 0; k < 20; k++) begin
      send(make(100 + k % 4, k % 8, 1, 8'hFF, 1, k[0], k));
    end
    repeat (12) @(posedge clk);
    reset_bank(2);
    send(make(100, 0, 9, 8'h03, 1));
    send(make(101, 0, 9, 8'h01, 1));
    drain();
    random_case(400, 2);

    $display("accepted %0d partials, %0d summaries", accepted, summaries);
    if (errors == 0 && accepted > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 40000.0);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
