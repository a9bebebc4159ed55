`timescale 1ns / 1ps

module egress_fifo_tb;

  localparam realtime PERIOD_XS = 8.0 / 9.0;

  realtime period_core = 1.0;
  logic clk_core = 1'b0;
  logic clk_xs = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_xs_n = 1'b1;

  logic         wr_valid = 1'b0;
  logic [255:0] wr_data = '0;
  logic         wr_room;
  logic         egr_valid;
  logic [255:0] egr_data;
  logic         egr_credit = 1'b0;
  logic         egr_reset;
  logic         a_rst_n;
  logic         b_rst_n;
  logic         core_rst_n;
  logic         egr_wr_rst_n;
  logic         egr_rd_rst_n;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // clocks at random phases
  initial begin
    int core_ps;
    if ($value$plusargs("core_ps=%d", core_ps)) period_core = core_ps * 0.001;
    #($urandom_range(1000, 1) * 0.001 * period_core);
    forever #(period_core / 2) clk_core = ~clk_core;
  end

  initial begin
    #($urandom_range(1000, 1) * 0.001 * PERIOD_XS);
    forever #(PERIOD_XS / 2) clk_xs = ~clk_xs;
  end

  // design
  reset_ctrl u_reset_ctrl (
    .clk_a        (clk_core),
    .clk_b        (clk_core),
    .clk_core     (clk_core),
    .clk_xs       (clk_xs),
    .rst_core_n   (rst_core_n),
    .rst_xs_n     (rst_xs_n),
    .a_rst_n      (a_rst_n),
    .b_rst_n      (b_rst_n),
    .core_rst_n   (core_rst_n),
    .egr_wr_rst_n (egr_wr_rst_n),
    .egr_rd_rst_n (egr_rd_rst_n)
  );

  egress_fifo dut (
    .clk_core   (clk_core),
    .clk_xs     (clk_xs),
    .wr_rst_n   (egr_wr_rst_n),
    .rd_rst_n   (egr_rd_rst_n),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_room    (wr_room),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .egr_credit (egr_credit),
    .egr_reset  (egr_reset)
  );

  // writer, as the egress arbiter: records of one or three words
  int write_percent = 0;
  int record_id = 0;
  int room_low_cycles = 0;
  int first_cycle_writes = 0;
  bit wr_was_reset = 1'b0;
  logic [255:0] pending[$];
  logic [255:0] expected[$];

  function automatic logic [255:0] make_word(int id, int index, bit line);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32*i +: 32] = $urandom;
    word[3:0] = index == 0 ? 4'd1 : 4'd0;
    word[5:4] = 2'(index);
    word[6] = line;
    word[31:8] = 24'(id);
    return word;
  endfunction

  always @(negedge clk_core) begin
    if (egr_wr_rst_n !== 1'b1) begin
      pending.delete();
      wr_valid <= 1'b0;
      wr_was_reset = 1'b1;
    end else begin
      wr_valid = pending.size() > 0;
      if (wr_valid) wr_data = pending.pop_front();
      #0.001;
      if (!wr_room) room_low_cycles++;
      if (pending.size() == 0 && wr_room && $urandom_range(99, 0) < write_percent) begin
        automatic bit line = $urandom_range(2, 0) == 0;
        record_id++;
        for (int i = 0; i < (line ? 3 : 1); i++) pending.push_back(make_word(record_id, i, line));
        // either at once or, as the arbiter does, from the next cycle
        if (!wr_valid && (wr_was_reset || $urandom_range(1, 0) == 0)) begin
          wr_valid = 1'b1;
          wr_data = pending.pop_front();
        end
      end
      if (wr_was_reset && wr_valid) first_cycle_writes++;
      wr_was_reset = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (egr_wr_rst_n !== 1'b1) begin
      expected.delete();
    end else if (wr_valid) begin
      expected.push_back(wr_data);
    end
  end

  // home: a buffer of 64 words, one credit per free entry
  int credit_percent = 100;
  int drain_percent = 100;
  int home_free = 0;
  int credits_out = 0;
  int buffered = 0;
  int received = 0;
  int first_cycle_credits = 0;
  bit home_was_reset = 1'b0;

  always @(posedge egr_reset) expected.delete();

  always @(posedge clk_xs) begin
    if (egr_reset !== 1'b0) begin
      home_free = 64;
      credits_out = 0;
      buffered = 0;
      if (egr_valid !== 1'b0) fail("egr_valid during egr_reset");
    end else begin
      if (egr_credit) begin
        credits_out++;
        home_free--;
        if (credits_out + buffered > 64) fail("home gave more credits than its buffer holds");
      end
      if (egr_valid === 1'b1) begin
        credits_out--;
        buffered++;
        received++;
        if (credits_out < 0) fail("word sent without a credit");
        if (expected.size() == 0) begin
          fail("word with none expected");
        end else if (egr_data !== expected[0]) begin
          fail($sformatf("word %h, expected %h", egr_data[31:0], expected[0][31:0]));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
      end else if (egr_valid !== 1'b0) begin
        fail("egr_valid unknown");
      end
      if (buffered > 0 && $urandom_range(99, 0) < drain_percent) begin
        buffered--;
        home_free++;
      end
    end
  end

  always @(negedge clk_xs) begin
    egr_credit <= egr_reset === 1'b0 && home_free > 0 && $urandom_range(99, 0) < credit_percent;
    if (home_was_reset && egr_reset === 1'b0) begin
      if (home_free > 0 && credit_percent == 100) first_cycle_credits++;
    end
    home_was_reset = egr_reset !== 1'b0;
  end

  // latency of a lone word with credits in hand
  task automatic measure_latency();
    int edges;
    write_percent = 0;
    credit_percent = 100;
    drain_percent = 100;
    repeat (200) @(posedge clk_core);
    if (expected.size() != 0) fail("FIFO not drained before the latency check");
    @(negedge clk_core);
    pending.push_back(make_word(++record_id, 0, 1'b0));
    do @(posedge clk_core); while (wr_valid !== 1'b1);
    edges = 0;
    do begin
      @(posedge clk_xs);
      edges++;
    end while (egr_valid !== 1'b1 && edges < 20);
    // the edge that sampled the word is one after the edge that drove it
    $display("latency %0d clk_xs cycles", edges - 1);
    if (edges - 1 > 5) fail($sformatf("word appeared %0d clk_xs cycles after its write", edges - 1));
  endtask

  task automatic traffic(int cycles, int writes, int credits, int drains);
    write_percent = writes;
    credit_percent = credits;
    drain_percent = drains;
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic reset_pulse(bit core, realtime width);
    #($urandom_range(1000, 0) * 0.001);
    if (core) rst_core_n = 1'b0;
    else rst_xs_n = 1'b0;
    #width;
    rst_core_n = 1'b1;
    rst_xs_n = 1'b1;
    wait (egr_reset === 1'b0);
  endtask

  initial begin
    #0.001;
    rst_core_n = 1'b0;
    rst_xs_n = 1'b0;
    #10.0;
    rst_core_n = 1'b1;
    rst_xs_n = 1'b1;
    wait (egr_reset === 1'b0);
    repeat (2) @(posedge clk_core);
    if ($isunknown({wr_room, egr_valid, egr_reset})) fail("control output unknown after reset");

    // sustained writes with credits in hand never run out of room
    room_low_cycles = 0;
    traffic(400, 100, 100, 100);
    if (room_low_cycles != 0) fail($sformatf("room low in %0d cycles of free-flowing traffic", room_low_cycles));

    // back-pressure fills the FIFO
    room_low_cycles = 0;
    traffic(600, 100, 30, 20);
    if (room_low_cycles == 0) fail("FIFO never filled under back-pressure");
    traffic(300, 60, 70, 50);

    // each reset alone, in mid-traffic, short and long
    for (int i = 0; i < 4; i++) begin
      first_cycle_writes = 0;
      first_cycle_credits = 0;
      write_percent = 100;
      credit_percent = 100;
      drain_percent = 40;
      reset_pulse(i[0], i[1] ? 6.0 : $urandom_range(900, 50) * 0.001);
      traffic(200, 100, 100, 40);
      if (first_cycle_writes == 0) fail("no write in the first cycle after the write side reset");
      if (first_cycle_credits == 0) fail("no credit in the first cycle after egr_reset");
      traffic(200, 100, 40, 30);
    end

    repeat (4) measure_latency();

    // drain
    traffic(200, 0, 100, 100);
    if (expected.size() != 0) fail($sformatf("%0d words never arrived", expected.size()));
    $display("%0d records written, %0d words received", record_id, received);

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
