module partial_xbar_tb;

  import bistre_sc_pkg::*;

  localparam int END_CYCLE = 4000;

  logic                           clk;
  logic                           rst_n;
  logic                           enable;
  logic [NUM_PORTS-1:0]           head_valid;
  logic [NUM_PORTS-1:0][1:0]      head_bank;
  partial_t [NUM_PORTS-1:0]       head_partial;
  logic [NUM_PORTS-1:0]           head_grant;
  logic [NUM_BANKS-1:0]           bank_valid;
  partial_t [NUM_BANKS-1:0]       bank_partial;
  logic [NUM_BANKS-1:0]           bank_ready;

  partial_xbar dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (enable),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .head_partial (head_partial),
    .head_grant   (head_grant),
    .bank_valid   (bank_valid),
    .bank_partial (bank_partial),
    .bank_ready   (bank_ready)
  );

  int unsigned rng;
  int          cycle;
  int          errors;
  int          last_grant[NUM_BANKS];
  int          four_grant_cycles;
  int          disabled_cycles;
  int          offer_percent;
  int          ready_percent;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic logic chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic partial_t random_partial(input int port);
    partial_t partial;
    partial = partial_t'({next_random(), next_random()});
    partial.die = 3'(port);
    return partial;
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
    rng = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (rng == 0) rng = 1;
    cycle = 0;
    errors = 0;
    rst_n = 1'b0;
    enable = 1'b1;
    head_valid = '0;
    head_bank = '0;
    head_partial = '0;
    bank_ready = '0;
    four_grant_cycles = 0;
    disabled_cycles = 0;
    offer_percent = 50;
    ready_percent = 70;
    for (int bank = 0; bank < NUM_BANKS; bank++) last_grant[bank] = NUM_PORTS - 1;
  end

  always @(posedge clk) begin
    int grants;
    int expected_port;
    cycle <= cycle + 1;

    if (rst_n) begin
      grants = 0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        // round robin from the port after the last grant
        expected_port = -1;
        for (int step = 1; step <= NUM_PORTS; step++) begin
          int port;
          port = (last_grant[bank] + step) % NUM_PORTS;
          if ((expected_port < 0) && enable && head_valid[port] && (head_bank[port] == 2'(bank))) expected_port = port;
        end
        if (bank_valid[bank] != (expected_port >= 0)) fail($sformatf("bank %0d valid", bank));
        if ((expected_port >= 0) && (bank_partial[bank] !== head_partial[expected_port])) begin
          fail($sformatf("bank %0d carries port %0d, expected port %0d", bank, bank_partial[bank].die, expected_port));
        end
        for (int port = 0; port < NUM_PORTS; port++) begin
          if (head_grant[port] && (head_bank[port] == 2'(bank))) begin
            grants++;
            if (port != expected_port) fail($sformatf("bank %0d granted port %0d, expected %0d", bank, port, expected_port));
            if (!bank_ready[bank]) fail($sformatf("bank %0d granted while not ready", bank));
          end
        end
        if ((expected_port >= 0) && bank_ready[bank] && !head_grant[expected_port]) fail($sformatf("bank %0d idle", bank));
        if ((expected_port >= 0) && bank_ready[bank]) last_grant[bank] = expected_port;
      end
      if ($isunknown({head_grant, bank_valid})) fail("control output unknown");
      if ((head_grant & ~head_valid) != '0) fail("grant without a head");
      if (grants == NUM_BANKS) four_grant_cycles++;
      if (!enable && (head_valid != '0)) disabled_cycles++;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) last_grant[bank] = NUM_PORTS - 1;
    end

    rst_n <= !((cycle < 4) || ((cycle >= 2000) && (cycle < 2003)));

    // heads stay until granted, as at a port
    if (cycle % 89 == 0) begin
      offer_percent = 20 + int'(next_random() % 81);
      ready_percent = 30 + int'(next_random() % 71);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!head_valid[port] || head_grant[port] || !rst_n) begin
        head_valid[port] <= (cycle > 6) && chance(offer_percent);
        head_bank[port] <= 2'(next_random());
        head_partial[port] <= random_partial(port);
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) bank_ready[bank] <= chance(ready_percent);
    if (cycle % 200 == 150) enable <= 1'b0;
    if (cycle % 200 == 160) enable <= 1'b1;

    // eight heads spread over the four banks
    if ((cycle >= 3000) && (cycle < 3010)) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        head_valid[port] <= 1'b1;
        head_bank[port] <= 2'(port % NUM_BANKS);
        head_partial[port] <= random_partial(port);
      end
      bank_ready <= '1;
    end

    if (cycle == END_CYCLE) begin
      if (four_grant_cycles == 0) fail("never four grants in one cycle");
      if (disabled_cycles == 0) fail("enable never tested");
      $display("%0d cycles with four grants", four_grant_cycles);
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

endmodule
