module partial_xbar
  import bistre_sc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           enable,

  input  logic [NUM_PORTS-1:0]           head_valid,
  input  logic [NUM_PORTS-1:0][1:0]      head_bank,
  input  partial_t [NUM_PORTS-1:0]       head_partial,
  output logic [NUM_PORTS-1:0]           head_grant,

  output logic [NUM_BANKS-1:0]           bank_valid,
  output partial_t [NUM_BANKS-1:0]       bank_partial,
  input  logic [NUM_BANKS-1:0]           bank_ready
);

  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] request;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] select;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] grant;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [NUM_PORTS-1:0] priority_mask;
    logic [NUM_PORTS-1:0] masked;
    logic [NUM_PORTS-1:0] masked_first;
    logic [NUM_PORTS-1:0] request_first;

    // requests
    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
      assign request[bank][port] = enable & head_valid[port] & (head_bank[port] == 2'(bank));
    end

    // round robin from the port after the last grant
    assign masked = request[bank] & priority_mask;
    assign masked_first = masked & (~masked + 1'b1);
    assign request_first = request[bank] & (~request[bank] + 1'b1);
    assign select[bank] = (masked != '0) ? masked_first : request_first;

    assign bank_valid[bank] = (request[bank] != '0);
    assign grant[bank] = bank_ready[bank] ? select[bank] : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end else if (grant[bank] != '0) begin
        priority_mask <= ~((grant[bank] - 1'b1) | grant[bank]);
      end
    end

    // crossbar
    always_comb begin
      bank_partial[bank] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        bank_partial[bank] = bank_partial[bank] | (select[bank][port] ? head_partial[port] : '0);
      end
    end
  end

  // a head targets one bank, so at most one bank grants a port
  always_comb begin
    head_grant = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      head_grant = head_grant | grant[bank];
    end
  end

`ifndef SYNTHESIS
  // The synchronized reset starts at a random value, so the checks wait until it has been low.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_check
    one_grant_per_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(grant[bank]));
  end
`endif

endmodule
