module egress_arbiter
  import bistre_sc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        wr_rst_n,

  input  logic [NUM_BANKS-1:0]        cq_valid,
  input  summary_t [NUM_BANKS-1:0]    cq_summary,
  output logic [NUM_BANKS-1:0]        cq_pop,
  input  logic [NUM_LINES-1:0]        line_whole,

  output logic                        rd_valid,
  output logic [PTR_W-1:0]            rd_ptr,
  output logic                        rd_half,
  input  logic [WORD_W-1:0]           rd_data,
  output logic                        free_valid,
  output logic [PTR_W-1:0]            free_ptr,

  input  logic                        resp_valid,
  input  cfg_resp_t                   resp,
  output logic                        resp_pop,

  output logic                        fifo_wr_valid,
  output logic [WORD_W-1:0]           fifo_wr_data,
  input  logic                        fifo_wr_room
);

  localparam int SOURCES = NUM_BANKS + 1;
  localparam int HEADER_W = 64;

  // header words of the candidates
  logic [NUM_BANKS-1:0]               head_ready;
  logic [SOURCES-1:0][HEADER_W-1:0]   candidate_word;
  logic [SOURCES-1:0]                 candidate_line;
  logic [SOURCES-1:0][PTR_W-1:0]      candidate_ptr;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    summary_t head;

    assign head = cq_summary[bank];
    assign head_ready[bank] = cq_valid[bank] & (~head.line | line_whole[head.ptr]);
    assign candidate_word[bank] = {
      8'b0,
      head.ack_count,
      head.line,
      head.state,
      head.received,
      head.requester,
      7'b0,
      head.snoop_id,
      head.epoch,
      KIND_SUMMARY
    };
    assign candidate_line[bank] = head.line;
    assign candidate_ptr[bank] = head.ptr;
  end

  assign candidate_word[NUM_BANKS] = {resp.data, resp.tag, resp.addr, 4'b0, KIND_RESPONSE};
  assign candidate_line[NUM_BANKS] = 1'b0;
  assign candidate_ptr[NUM_BANKS] = '0;

  // round robin over the banks and the register responses
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] last;
  logic [SOURCES-1:0] above;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] grant;

  assign eligible = {resp_valid, head_ready};
  assign above = ~(last | (last - SOURCES'(1)));
  assign masked = eligible & above;
  assign grant = (masked != '0) ? masked & (~masked + SOURCES'(1)) : eligible & (~eligible + SOURCES'(1));

  logic [HEADER_W-1:0] winner_word;
  logic                winner_line;
  logic [PTR_W-1:0]    winner_ptr;

  always_comb begin
    winner_word = '0;
    winner_line = 1'b0;
    winner_ptr = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        winner_word = winner_word | candidate_word[source];
        winner_line = winner_line | candidate_line[source];
        winner_ptr = winner_ptr | candidate_ptr[source];
      end
    end
  end

  // record in hand
  logic                word_valid;
  logic                word_line;
  logic [HEADER_W-1:0] word;
  logic [PTR_W-1:0]    record_ptr;
  logic                first_half;
  logic                second_half;
  logic                busy;
  logic                line_in_hand;
  logic                start;

  assign busy = (word_valid & word_line) | first_half;
  assign line_in_hand = (word_valid & word_line) | first_half | second_half;

  // wr_room already counts the word written in this cycle
  assign start = (|eligible) & fifo_wr_room & wr_rst_n & ~busy;

  assign cq_pop = start ? grant[NUM_BANKS-1:0] : '0;
  assign resp_pop = start & grant[NUM_BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= SOURCES'(1) << (SOURCES - 1);
    end else if (start) begin
      last <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !wr_rst_n) begin
      word_valid <= 1'b0;
      word_line <= 1'b0;
      first_half <= 1'b0;
      second_half <= 1'b0;
    end else begin
      word_valid <= start;
      word_line <= start & winner_line;
      first_half <= word_valid & word_line;
      second_half <= first_half;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word <= winner_word;
      record_ptr <= winner_ptr;
    end
  end

  // summary word, then the two halves straight from the dirty buffer
  assign fifo_wr_valid = wr_rst_n & (word_valid | first_half | second_half);
  assign fifo_wr_data = (first_half | second_half) ? rd_data : {{(WORD_W-HEADER_W){1'b0}}, word};

  assign rd_valid = busy;
  assign rd_half = first_half;
  assign rd_ptr = record_ptr;

  // a line dropped by the write-side reset is freed in the reset's first cycle
  assign free_valid = line_in_hand & (second_half | ~wr_rst_n);
  assign free_ptr = record_ptr;

`ifndef SYNTHESIS
  // The synchronized reset starts at a random value, so the checks wait until it has been low.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_pop_valid: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (cq_pop & ~cq_valid) == '0 && !(resp_pop && !resp_valid));
  a_read_whole: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rd_valid |-> line_whole[rd_ptr]);
`endif

endmodule
