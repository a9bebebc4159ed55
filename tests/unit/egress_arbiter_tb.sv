`timescale 1ns/1ps

module egress_arbiter_tb;
  import bistre_sc_pkg::*;

  localparam int FIFO_DEPTH = 64;
  localparam int SOURCES = NUM_BANKS + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic wr_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [NUM_BANKS-1:0]     cq_valid = '0;
  summary_t [NUM_BANKS-1:0] cq_summary = '0;
  logic [NUM_BANKS-1:0]     cq_pop;
  logic [NUM_LINES-1:0]     line_whole = '0;
  logic                     rd_valid;
  logic [PTR_W-1:0]         rd_ptr;
  logic                     rd_half;
  logic [WORD_W-1:0]        rd_data = '0;
  logic                     free_valid;
  logic [PTR_W-1:0]         free_ptr;
  logic                     resp_valid = 1'b0;
  cfg_resp_t                resp = '0;
  logic                     resp_pop;
  logic                     fifo_wr_valid;
  logic [WORD_W-1:0]        fifo_wr_data;
  logic                     fifo_wr_room = 1'b0;

  egress_arbiter dut (.*);

  typedef struct packed {
    int                stamp;
    logic              data;
    logic [WORD_W-1:0] word;
  } expected_t;

  // bench model
  int                   errors = 0;
  int                   cycle = 0;
  summary_t             bank_queue [NUM_BANKS][$];
  cfg_resp_t            resp_queue [$];
  expected_t            expect_queue [$];
  int                   free_stamp = -1;
  logic [PTR_W-1:0]     free_expect;
  logic [NUM_LINES-1:0] in_use = '0;
  int                   whole_delay [NUM_LINES];
  logic [WORD_W-1:0]    line_data [NUM_LINES][2];
  int                   fifo_count = 0;
  int                   last_source = SOURCES - 1;
  logic                 read_pending = 1'b0;
  logic [PTR_W-1:0]     read_ptr;
  logic                 read_half;
  int                   add_percent = 0;
  int                   line_percent = 0;
  int                   drain_percent = 100;
  int                   words = 0;
  int                   pops = 0;
  int                   reset_phase [4];
  logic                 reset_freed = 1'b0;

  function automatic void fail(string message);
    $display("ERROR %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic logic [WORD_W-1:0] summary_word(summary_t summary);
    logic [WORD_W-1:0] word;
    word = '0;
    word[3:0] = 4'd1;
    word[7:4] = summary.epoch;
    word[16:8] = summary.snoop_id;
    word[39:24] = summary.requester;
    word[47:40] = summary.received;
    word[50:48] = summary.state;
    word[51] = summary.line;
    word[55:52] = summary.ack_count;
    return word;
  endfunction

  function automatic logic [WORD_W-1:0] response_word(cfg_resp_t response);
    logic [WORD_W-1:0] word;
    word = '0;
    word[3:0] = 4'd2;
    word[15:8] = response.addr;
    word[31:16] = response.tag;
    word[63:32] = response.data;
    return word;
  endfunction

  function automatic logic [WORD_W-1:0] random_word();
    logic [WORD_W-1:0] word;
    for (int part = 0; part < WORD_W / 32; part++) begin
      word[32*part +: 32] = $urandom;
    end
    return word;
  endfunction

  initial begin
    for (int ptr = 0; ptr < NUM_LINES; ptr++) begin
      whole_delay[ptr] = 0;
    end
    for (int phase = 0; phase < 4; phase++) begin
      reset_phase[phase] = 0;
    end
  end

  // traffic
  task automatic add_record(int bank, logic line);
    summary_t summary;
    logic [PTR_W-1:0] ptr;
    summary = summary_t'({$urandom, $urandom});
    summary.line = 1'b0;
    summary.ptr = '0;
    if (line && in_use != '1) begin
      do begin
        ptr = PTR_W'($urandom_range(NUM_LINES - 1));
      end while (in_use[ptr]);
      in_use[ptr] = 1'b1;
      whole_delay[ptr] = $urandom_range(12);
      line_data[ptr][0] = random_word();
      line_data[ptr][1] = random_word();
      summary.line = 1'b1;
      summary.ptr = ptr;
    end
    bank_queue[bank].push_back(summary);
  endtask

  always @(negedge clk) begin
    if (add_percent > 0) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_queue[bank].size() < 8 && $urandom_range(99) < add_percent) begin
          add_record(bank, $urandom_range(99) < line_percent);
        end
      end
      if (resp_queue.size() < 2 && $urandom_range(99) < add_percent / 4) begin
        resp_queue.push_back(cfg_resp_t'({$urandom, $urandom}));
      end
    end

    for (int ptr = 0; ptr < NUM_LINES; ptr++) begin
      if (in_use[ptr] && !line_whole[ptr]) begin
        if (whole_delay[ptr] == 0) begin
          line_whole[ptr] = 1'b1;
        end else begin
          whole_delay[ptr]--;
        end
      end
    end

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      cq_valid[bank] = bank_queue[bank].size() > 0;
      cq_summary[bank] = cq_valid[bank] ? bank_queue[bank][0] : summary_t'({$urandom, $urandom});
    end
    resp_valid = resp_queue.size() > 0;
    resp = resp_valid ? resp_queue[0] : cfg_resp_t'({$urandom, $urandom});
    // room after the word written in this cycle, as the FIFO reports it
    fifo_wr_room = FIFO_DEPTH - fifo_count - int'(fifo_wr_valid) >= 3;
    if (read_pending) begin
      rd_data = line_data[read_ptr][read_half];
    end
  end

  // monitor, sampled before the edge
  always @(posedge clk) begin
    logic [SOURCES-1:0] eligible;
    int expected;
    int later;
    logic may_start;
    logic popped;

    cycle++;
    read_pending = 1'b0;
    if (rst_n) begin
      if ($isunknown({cq_pop, resp_pop, rd_valid, free_valid, fifo_wr_valid})) begin
        fail("unknown control output");
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        eligible[bank] = cq_valid[bank] && (!cq_summary[bank].line || line_whole[cq_summary[bank].ptr]);
      end
      eligible[NUM_BANKS] = resp_valid;
      expected = -1;
      for (int step = 1; step <= SOURCES && expected < 0; step++) begin
        if (eligible[(last_source + step) % SOURCES]) begin
          expected = (last_source + step) % SOURCES;
        end
      end
      later = 0;
      foreach (expect_queue[index]) begin
        if (expect_queue[index].stamp > cycle) begin
          later++;
        end
      end
      may_start = expected >= 0 && fifo_wr_room && wr_rst_n && later == 0;
      popped = cq_pop != '0 || resp_pop;

      if ($countones({resp_pop, cq_pop}) > 1) begin
        fail("two pops in one cycle");
      end
      if (popped != may_start) begin
        fail($sformatf("pop %b, expected %b (winner %0d)", popped, may_start, expected));
      end
      if (popped && {resp_pop, cq_pop} != SOURCES'(1) << expected) begin
        fail($sformatf("popped %b, round robin expects source %0d", {resp_pop, cq_pop}, expected));
      end

      if (rd_valid) begin
        if (!line_whole[rd_ptr]) begin
          fail($sformatf("read of line %0d before it is whole", rd_ptr));
        end
        read_pending = 1'b1;
        read_ptr = rd_ptr;
        read_half = rd_half;
      end

      // a record in hand at the write-side reset is dropped and its line freed once
      if (!wr_rst_n) begin
        if (fifo_wr_valid) begin
          fail("FIFO write during the write-side reset");
        end
        if (free_valid != (free_stamp >= 0)) begin
          fail("line in hand not freed exactly once by the write-side reset");
        end
        if (free_valid && free_ptr != free_expect) begin
          fail("write-side reset freed the wrong line");
        end
        if (free_valid) begin
          in_use[free_ptr] = 1'b0;
          line_whole[free_ptr] = 1'b0;
          reset_freed = 1'b1;
        end
        if (expect_queue.size() > 0) begin
          int phase;
          if (expect_queue[0].data) begin
            phase = expect_queue.size() == 1 ? 3 : 2;
          end else begin
            phase = free_stamp >= 0 ? 1 : 0;
          end
          reset_phase[phase]++;
        end
        expect_queue.delete();
        free_stamp = -1;
        fifo_count = 0;
      end else begin
        if (fifo_wr_valid) begin
          if (expect_queue.size() == 0 || expect_queue[0].stamp != cycle) begin
            fail("unexpected FIFO write");
          end else if (fifo_wr_data !== expect_queue[0].word) begin
            fail($sformatf("FIFO word %h, expected %h", fifo_wr_data, expect_queue[0].word));
          end
          if (expect_queue.size() > 0) begin
            void'(expect_queue.pop_front());
          end
          if (fifo_count == FIFO_DEPTH) begin
            fail("FIFO overflow");
          end
          fifo_count++;
          words++;
        end else if (expect_queue.size() > 0 && expect_queue[0].stamp <= cycle) begin
          fail("word not written on time");
          void'(expect_queue.pop_front());
        end
        if (free_valid) begin
          if (free_stamp != cycle || free_ptr != free_expect) begin
            fail($sformatf("unexpected free of line %0d", free_ptr));
          end
          in_use[free_ptr] = 1'b0;
          line_whole[free_ptr] = 1'b0;
          free_stamp = -1;
        end else if (free_stamp >= 0 && free_stamp <= cycle) begin
          fail("line not freed on time");
          free_stamp = -1;
        end
      end

      if (popped) begin
        pops++;
        last_source = expected;
        if (resp_pop) begin
          expect_queue.push_back({cycle + 1, 1'b0, response_word(resp_queue.pop_front())});
        end else begin
          summary_t summary;
          summary = bank_queue[expected].pop_front();
          expect_queue.push_back({cycle + 1, 1'b0, summary_word(summary)});
          if (summary.line) begin
            expect_queue.push_back({cycle + 2, 1'b1, line_data[summary.ptr][0]});
            expect_queue.push_back({cycle + 3, 1'b1, line_data[summary.ptr][1]});
            free_stamp = cycle + 3;
            free_expect = summary.ptr;
          end
        end
      end

      if (fifo_count > 0 && $urandom_range(99) < drain_percent) begin
        fifo_count--;
      end
    end
  end

  task automatic run(int count, int add, int line, int drain);
    add_percent = add;
    line_percent = line;
    drain_percent = drain;
    repeat (count) @(posedge clk);
  endtask

  task automatic write_reset(int length);
    @(negedge clk);
    wr_rst_n = 1'b0;
    repeat (length) @(negedge clk);
    wr_rst_n = 1'b1;
  endtask

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int start_words;
    int start_cycle;

    // records wait through reset and leave in the first cycle after it
    repeat (2) @(negedge clk);
    add_record(0, 1'b0);
    add_record(2, 1'b0);
    resp_queue.push_back(cfg_resp_t'({$urandom, $urandom}));
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    wr_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    if (pops != 3) begin
      fail("records not sent after reset");
    end

    // one dataless summary a cycle
    for (int count = 0; count < 8; count++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        add_record(bank, 1'b0);
      end
    end
    start_words = words;
    start_cycle = cycle;
    run(300, 100, 0, 100);
    $display("FIGURE summaries_per_kcycle %0d", (words - start_words) * 1000 / (cycle - start_cycle));
    if ((words - start_words) * 100 < (cycle - start_cycle) * 99) begin
      fail("dataless summaries below one a cycle");
    end

    // lines, responses and a slow reader
    run(1500, 40, 40, 60);
    run(1500, 60, 50, 25);
    run(200, 0, 0, 100);

    // write-side resets in every phase of a record
    for (int count = 0; count < 60; count++) begin
      add_percent = 50;
      line_percent = 70;
      repeat ($urandom_range(20, 5)) @(posedge clk);
      write_reset($urandom_range(3, 1));
    end
    for (int phase = 0; phase < 4; phase++) begin
      $display("FIGURE reset_in_phase_%0d %0d", phase, reset_phase[phase]);
      if (reset_phase[phase] == 0) begin
        fail($sformatf("no write-side reset in record phase %0d", phase));
      end
    end
    if (!reset_freed) begin
      fail("no line freed by a write-side reset");
    end

    // core reset in mid-traffic, then drain
    run(30, 50, 50, 50);
    @(negedge clk);
    rst_n = 1'b0;
    wr_rst_n = 1'b0;
    expect_queue.delete();
    free_stamp = -1;
    fifo_count = 0;
    last_source = SOURCES - 1;
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wr_rst_n = 1'b1;
    run(300, 0, 0, 100);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank_queue[bank].size() != 0) begin
        fail($sformatf("bank %0d not drained", bank));
      end
    end
    if (expect_queue.size() != 0 || free_stamp >= 0) begin
      fail("records left in flight");
    end

    $display("FIGURE records %0d", pops);
    $display("FIGURE words %0d", words);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
