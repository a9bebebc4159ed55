module config_regs_tb;

  import bistre_sc_pkg::*;

  localparam int END_CYCLE = 6000;
  localparam int RESET_AT = 2500;

  logic                 clk;
  logic                 rst_n;
  logic                 cfg_valid;
  cfg_req_t             cfg_req;
  logic                 cfg_ready;
  logic [NUM_BANKS-1:0] ev_repeat;
  logic [NUM_BANKS-1:0] ev_stale;
  logic [NUM_BANKS-1:0] ev_freed;
  logic [NUM_BANKS-1:0] ev_proto;
  logic [NUM_PORTS-1:0] ev_drop;
  logic                 rate;
  logic                 enable;
  logic                 resp_valid;
  cfg_resp_t            resp;
  logic                 resp_pop;

  config_regs dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_req    (cfg_req),
    .cfg_ready  (cfg_ready),
    .ev_repeat  (ev_repeat),
    .ev_stale   (ev_stale),
    .ev_freed   (ev_freed),
    .ev_proto   (ev_proto),
    .ev_drop    (ev_drop),
    .rate       (rate),
    .enable     (enable),
    .resp_valid (resp_valid),
    .resp       (resp),
    .resp_pop   (resp_pop)
  );

  // reference model
  logic        model_ctrl;
  logic        applied_ctrl;
  logic        pending_ctrl_write;
  logic        pending_ctrl;
  logic [31:0] model_scratch;
  logic [31:0] model_dropped;
  logic [7:0]  model_drop_ports;
  logic [7:0]  pending_drop_clear;
  logic [31:0] model_bank[NUM_BANKS][4];
  cfg_resp_t   expected[$];

  int unsigned rng;
  int          cycle;
  int          errors;
  int          event_percent;
  int          pop_percent;
  int          reads_done[32];
  int          full_stalls;
  int          writes_while_full;
  int          multi_drops;
  logic        pop_willing;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic logic chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  logic status_rate;

  function automatic logic [31:0] model_read(input logic [7:0] addr);
    int word;
    word = int'(addr[7:2]);
    case (word)
      0: return {31'd0, model_ctrl};
      1: return model_scratch;
      2: return {31'd0, status_rate};
      3: return model_dropped;
      20: return {24'd0, model_drop_ports};
      default: begin
        if ((word >= 4) && (word < 4 + 4 * NUM_BANKS)) return model_bank[(word - 4) / 4][word % 4];
        return '0;
      end
    endcase
  endfunction

  task automatic model_reset();
    model_ctrl = 1'b1;
    applied_ctrl = 1'b1;
    pending_ctrl_write = 1'b0;
    pending_ctrl = 1'b0;
    model_scratch = '0;
    model_dropped = '0;
    model_drop_ports = '0;
    pending_drop_clear = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int kind = 0; kind < 4; kind++) model_bank[bank][kind] = '0;
    end
    expected.delete();
  endtask

  function automatic cfg_req_t new_request();
    cfg_req_t request;
    int       draw;
    request.write = chance(40);
    draw = int'(next_random() % 100);
    if (draw < 15) request.addr = 8'h00;
    else if (draw < 30) request.addr = 8'h04;
    else if (draw < 35) request.addr = 8'h08;
    else if (draw < 45) request.addr = 8'h0C;
    else if (draw < 90) request.addr = 8'h10 + 8'(4 * (next_random() % 16));
    else request.addr = 8'(next_random());
    request.addr[1:0] = 2'(next_random());
    request.wdata = next_random();
    request.tag = 16'(next_random());
    return request;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("cycle %0d: %s", cycle, what);
  endtask

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 32'h1234567 ^ (seed * 32'h9e3779b9);
    if (rng == 0) rng = 1;
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_req = '0;
    ev_repeat = '0;
    ev_stale = '0;
    ev_freed = '0;
    ev_proto = '0;
    ev_drop = '0;
    rate = 1'b0;
    pop_willing = 1'b0;
    event_percent = 20;
    pop_percent = 50;
    full_stalls = 0;
    writes_while_full = 0;
    multi_drops = 0;
    for (int word = 0; word < 32; word++) reads_done[word] = 0;
    model_reset();
  end

  always @(posedge clk) begin
    logic accepted;
    logic rate_next;
    cycle <= cycle + 1;

    // the status read samples the rate one edge after the request is taken
    rate_next = rate;
    if ((cycle >= 6) && (cycle < END_CYCLE - 50) && chance(2)) rate_next = ~rate;

    // checks on the values before this edge
    if (rst_n) begin
      if ($isunknown({enable, cfg_ready, resp_valid})) fail("control output unknown");
      if (enable !== applied_ctrl) fail("enable does not follow CTRL");
      if (cfg_valid && cfg_req.write && !cfg_ready) fail("write refused");
      if (cfg_valid && !cfg_req.write && !cfg_ready && (expected.size() == 0)) fail("read refused with an empty queue");
      if (cfg_valid && !cfg_ready) full_stalls++;
      if (cfg_valid && cfg_req.write && (expected.size() >= 2)) writes_while_full++;
      if (resp_valid && (expected.size() == 0)) fail("response with no read outstanding");
      if (resp_pop) begin
        if (resp !== expected[0]) begin
          fail($sformatf("response addr %h tag %h data %h, expected addr %h tag %h data %h",
                         resp.addr, resp.tag, resp.data, expected[0].addr, expected[0].tag, expected[0].data));
        end
        void'(expected.pop_front());
      end

      // model of this edge
      if (pending_ctrl_write) applied_ctrl = pending_ctrl;
      pending_ctrl_write = 1'b0;
      // a drop sets its bit at this edge and wins over a clear written one edge earlier
      model_drop_ports = ev_drop | (model_drop_ports & ~pending_drop_clear);
      pending_drop_clear = '0;
      accepted = cfg_valid & cfg_ready;
      status_rate = rate_next;
      if (accepted && !cfg_req.write) begin
        expected.push_back('{addr: cfg_req.addr, tag: cfg_req.tag, data: model_read(cfg_req.addr)});
        reads_done[cfg_req.addr[7:2]]++;
      end
      if (accepted && cfg_req.write) begin
        if (cfg_req.addr[7:2] == 6'd0) begin
          model_ctrl = cfg_req.wdata[0];
          pending_ctrl_write = 1'b1;
          pending_ctrl = cfg_req.wdata[0];
        end
        if (cfg_req.addr[7:2] == 6'd1) model_scratch = cfg_req.wdata;
        if (cfg_req.addr[7:2] == 6'd20) pending_drop_clear = cfg_req.wdata[7:0];
      end
      model_dropped = model_dropped + 32'($countones(ev_drop));
      if ($countones(ev_drop) > 1) multi_drops++;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        model_bank[bank][0] = model_bank[bank][0] + 32'(ev_repeat[bank]);
        model_bank[bank][1] = model_bank[bank][1] + 32'(ev_stale[bank]);
        model_bank[bank][2] = model_bank[bank][2] + 32'(ev_freed[bank]);
        model_bank[bank][3] = model_bank[bank][3] + 32'(ev_proto[bank]);
      end
      if (expected.size() > 3) fail("more reads taken than the queue holds");
    end else begin
      accepted = 1'b0;
      model_reset();
    end

    // reset, once at the start and once in mid-traffic
    rst_n <= !((cycle < 4) || ((cycle >= RESET_AT) && (cycle < RESET_AT + 3)));

    // next stimulus
    if (cycle % 101 == 0) begin
      event_percent = int'(next_random() % 60);
      pop_percent = int'(next_random() % 101);
    end
    if ((cycle < 6) || ((cycle >= RESET_AT - 1) && (cycle < RESET_AT + 4)) || (cycle > END_CYCLE - 50)) begin
      cfg_valid <= 1'b0;
      ev_repeat <= '0;
      ev_stale <= '0;
      ev_freed <= '0;
      ev_proto <= '0;
      ev_drop <= '0;
    end else begin
      if (!cfg_valid || accepted) begin
        cfg_valid <= chance(60);
        cfg_req <= new_request();
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        ev_repeat[bank] <= chance(event_percent);
        ev_stale[bank] <= chance(event_percent);
        ev_freed[bank] <= chance(event_percent);
        ev_proto[bank] <= chance(event_percent);
      end
      for (int port = 0; port < NUM_PORTS; port++) ev_drop[port] <= chance(event_percent);
    end
    if (cycle > END_CYCLE - 50) begin
      cfg_valid <= 1'b0;
    end
    rate <= rate_next;
    pop_willing <= (cycle > END_CYCLE - 50) || chance(pop_percent);

    if (cycle == END_CYCLE) begin
      if (expected.size() != 0) fail($sformatf("%0d responses never returned", expected.size()));
      for (int word = 0; word < 20; word++) begin
        if (reads_done[word] == 0) fail($sformatf("register at 0x%h never read", 8'(word * 4)));
      end
      if (full_stalls == 0) fail("response queue never full");
      if (writes_while_full == 0) fail("no write while the queue was full");
      if (multi_drops == 0) fail("no cycle with several drops");
      $display("%0d stalls, %0d writes while full, %0d multi-drop cycles", full_stalls, writes_while_full, multi_drops);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end
    if (cycle > END_CYCLE + 100) begin
      $display("watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // responses are popped combinationally from a drawn willingness

  assign resp_pop = resp_valid & pop_willing & rst_n;

endmodule
