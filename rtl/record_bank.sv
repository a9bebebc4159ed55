module record_bank
  import bistre_sc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  partial_t         in_partial,
  output logic             in_ready,

  output logic             cq_valid,
  output summary_t         cq_summary,
  input  logic             cq_pop,

  output logic             release_valid,
  output logic [PTR_W-1:0] release_ptr,
  output logic             ev_repeat,
  output logic             ev_stale,
  output logic             ev_freed,
  output logic             ev_proto,

  output logic             init_done
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [1:0] BANK_ID = BANK[1:0];

  // record initialization
  logic [INDEX_W-1:0] init_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_index <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_index <= init_index + 1'b1;
      init_done <= &init_index;
    end
  end

  // admission
  // reserved counts the queue entries and every partial that may still need
  // one (B0, the read stage, B1, and a B2 partial that did not complete). the
  // B2 partial leaves the count one cycle late, to keep the merge result off
  // this path, and is credited in in_ready instead, like an entry popped in the
  // same cycle. reserved never exceeds the queue depth, so bit 3 means full.
  logic       accept;
  logic [3:0] reserved;
  logic       b2_valid;
  logic       b2_queued;
  logic       b2_spent;

  assign in_ready = init_done & (~reserved[3] | cq_pop | b2_spent);
  assign accept = in_valid & in_ready;
  assign b2_spent = b2_valid & ~b2_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(accept) - 4'(cq_pop) - 4'(b2_spent);
    end
  end

  // B0
  logic     b0_valid;
  partial_t b0_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    b0_partial <= in_partial;
  end

  // record SRAM
  logic [INDEX_W-1:0] b2_index;
  record_t            b2_record;
  record_t            ram_rdata;
  logic               ram_wen;
  logic [INDEX_W-1:0] ram_waddr;
  record_t            ram_wdata;

  assign ram_wen = b2_valid | ~init_done;
  assign ram_waddr = init_done ? b2_index : init_index;
  assign ram_wdata = init_done ? b2_record : '0;

  record_ram u_ram (
    .clk     (clk),
    .rd_en   (b0_valid),
    .rd_addr (b0_partial.index),
    .rd_data (ram_rdata),
    .wr_en   (ram_wen),
    .wr_addr (ram_waddr),
    .wr_data (ram_wdata)
  );

  // read stage
  logic     rd_valid;
  partial_t rd_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= b0_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_partial <= b0_partial;
  end

  // B1 capture
  // the B2 register goes ahead of the W register because it is newer. a read
  // of the row that B2 writes at the same edge returns unknown data, which the
  // W forward then replaces.
  logic               w_valid;
  logic [INDEX_W-1:0] w_index;
  record_t            w_record;
  logic               forward_b2;
  logic               forward_w;
  logic               b1_valid;
  logic               b1_hit;
  partial_t           b1_partial;
  record_t            b1_record;

  assign forward_b2 = b2_valid & (b2_index == rd_partial.index);
  assign forward_w = w_valid & (w_index == rd_partial.index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= rd_valid;
    end
  end

  // b1_hit is the self-forward select, compared one cycle early
  always_ff @(posedge clk) begin
    b1_partial <= rd_partial;
    b1_hit <= b1_valid & (b1_partial.index == rd_partial.index);
    if (forward_b2) begin
      b1_record <= b2_record;
    end else if (forward_w) begin
      b1_record <= w_record;
    end else begin
      b1_record <= ram_rdata;
    end
  end

  // merge
  record_t    current;
  logic [7:0] die_bit;
  logic [3:0] epoch_step;
  logic       record_idle;
  logic       same_epoch;
  logic       older;
  logic       opens;
  logic       in_own_mask;
  logic       in_record_mask;
  logic       seen;
  logic       open_take;
  logic       joins;
  logic       repeat_hit;
  logic       stale;
  logic       outside;
  logic       line_conflict;
  logic       mask_conflict;
  logic       takes_line;
  logic       frees_line;
  logic [7:0] joined_received;
  logic       complete;
  record_t    merged;
  record_t    stored;

  assign current = b1_hit ? b2_record : b1_record;

  assign die_bit = 8'b1 << b1_partial.die;
  assign epoch_step = b1_partial.epoch - current.epoch;
  assign record_idle = current.status == REC_IDLE;
  assign same_epoch = epoch_step == 4'd0;
  assign older = epoch_step[3];
  assign opens = record_idle | (~same_epoch & ~older);
  assign in_own_mask = |(b1_partial.expected & die_bit);
  assign in_record_mask = |(current.expected & die_bit);
  assign seen = |(current.received & die_bit);

  assign open_take = opens & in_own_mask;
  assign joins = ~record_idle & same_epoch & in_record_mask & ~seen;
  assign repeat_hit = ~record_idle & same_epoch & seen;
  assign stale = ~record_idle & older;
  assign outside = opens ? ~in_own_mask : (same_epoch & ~in_record_mask);

  assign line_conflict = joins & b1_partial.line & current.line;
  assign mask_conflict = joins & (b1_partial.expected != current.expected);
  assign takes_line = b1_partial.line & (open_take | (joins & ~current.line));
  assign frees_line = (b1_partial.line & ~takes_line) | (open_take & current.line);

  assign joined_received = current.received | die_bit;
  assign complete = (open_take & (b1_partial.expected == die_bit))
                  | (joins & (joined_received == current.expected));

  always_comb begin
    merged = current;
    if (open_take) begin
      merged.status = REC_OPEN;
      merged.epoch = b1_partial.epoch;
      merged.requester = b1_partial.requester;
      merged.expected = b1_partial.expected;
      merged.received = die_bit;
      merged.state = b1_partial.state;
      merged.line = b1_partial.line;
    end else if (joins) begin
      merged.received = joined_received;
      if (b1_partial.state > current.state) begin
        merged.state = b1_partial.state;
      end
      merged.line = current.line | b1_partial.line;
    end
    if (takes_line) begin
      merged.ptr = b1_partial.ptr;
    end
    merged.unused = '0;
  end

  // a done record gives its line to the summary, so only the egress frees it
  always_comb begin
    stored = merged;
    if (complete) begin
      stored.status = REC_DONE;
      stored.line = 1'b0;
    end
  end

  // summary
  logic [3:0] ack_count;
  summary_t   summary;

  always_comb begin
    ack_count = '0;
    for (int die = 0; die < NUM_PORTS; die++) begin
      ack_count = ack_count + 4'(merged.received[die]);
    end
  end

  assign summary.epoch = merged.epoch;
  assign summary.snoop_id = {b1_partial.index, BANK_ID};
  assign summary.requester = merged.requester;
  assign summary.received = merged.received;
  assign summary.state = merged.state;
  assign summary.line = merged.line;
  assign summary.ptr = merged.ptr;
  assign summary.ack_count = ack_count;

  // B2 and W
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
      w_valid <= b2_valid;
    end
  end

  always_ff @(posedge clk) begin
    b2_queued <= complete;
    b2_index <= b1_partial.index;
    b2_record <= stored;
    w_index <= b2_index;
    w_record <= b2_record;
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      ev_repeat <= 1'b0;
      ev_stale <= 1'b0;
      ev_proto <= 1'b0;
    end else begin
      release_valid <= b1_valid & frees_line;
      ev_repeat <= b1_valid & repeat_hit;
      ev_stale <= b1_valid & stale;
      ev_proto <= b1_valid & (outside | line_conflict | mask_conflict);
    end
  end

  always_ff @(posedge clk) begin
    release_ptr <= open_take ? current.ptr : b1_partial.ptr;
  end

  assign ev_freed = release_valid;

  // completion queue
  // the entry at the tail is written by every valid B1 partial and kept only
  // when it completes, so the wide write enable does not wait for the merge.
  summary_t   queue [QUEUE_DEPTH];
  logic [3:0] queue_head;
  logic [3:0] queue_tail;

  always_ff @(posedge clk) begin
    if (b1_valid) begin
      queue[queue_tail[2:0]] <= summary;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (b1_valid & complete) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (cq_pop) begin
        queue_head <= queue_head + 1'b1;
      end
    end
  end

  assign cq_valid = queue_head != queue_tail;
  assign cq_summary = queue[queue_head[2:0]];

  // checks
`ifndef SYNTHESIS
  // The synchronized reset starts at a random value, so the checks wait until it has been low.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) cq_pop |-> cq_valid);
  reserve_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) reserved <= 4'd8);
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 4'(queue_tail - queue_head) <= 4'(QUEUE_DEPTH));
`endif

endmodule
