module die_ingress
  import bistre_sc_pkg::*;
#(
  parameter int PORT = 0,
  parameter int SKID_DEPTH = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [FLIT_W-1:0] in_data,
  output logic              in_ready,
  input  logic              ports_open,

  output logic              ptr_req,
  input  logic              ptr_gnt,
  input  logic [PTR_W-1:0]  ptr_value,

  output logic              head_valid,
  output logic [1:0]        head_bank,
  output partial_t          head_partial,
  input  logic              head_grant,

  output logic              beat_valid,
  output logic [PTR_W-1:0]  beat_ptr,
  output logic [1:0]        beat_num,
  output logic [FLIT_W-1:0] beat_data,
  input  logic              beat_ready,

  output logic              cfg_valid,
  output cfg_req_t          cfg_req,
  input  logic              cfg_ready,

  output logic              drop_event
);

  localparam int SLOT_W = $clog2(SKID_DEPTH);
  localparam int COUNT_W = $clog2(SKID_DEPTH + 1);
  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(SKID_DEPTH - 1);
  localparam logic [COUNT_W:0] DEPTH = (COUNT_W + 1)'(SKID_DEPTH);
  localparam int ENTRY_W = FLIT_W + 2;

  // header class, decoded ahead of the pin register
  // Two class bits travel with every flit, so the grant loop through the
  // allocator starts from registered bits and not from a type compare.
  logic [3:0] in_type;
  logic       in_partial;
  logic       in_config;

  assign in_type = in_data[3:0];
  assign in_partial = (in_type == TYPE_PARTIAL) & (in_data[50:48] <= STATE_M);
  assign in_config = ((in_type == TYPE_CFG_WRITE) | (in_type == TYPE_CFG_READ)) & (PORT == 0);

  // pin register
  logic               i0_valid;
  logic [ENTRY_W-1:0] i0_data;
  logic               ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= in_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    i0_data <= {in_config, in_partial, in_data};
  end

  assign in_ready = ready_q;

  // skid buffer
  logic [SKID_DEPTH-1:0]              slot_load;
  logic [SKID_DEPTH-1:0]              slot_clk;
  logic [SKID_DEPTH-1:0][ENTRY_W-1:0] slot_data;
  logic [SLOT_W-1:0]                  write_slot;
  logic [SLOT_W-1:0]                  read_slot;
  logic [COUNT_W-1:0]                 skid_count;
  logic                               skid_empty;
  logic                               head_pop;
  logic                               bypass;
  logic                               push;
  logic                               skid_pop;

  // The I0 flit is written into the free slot at write_slot whenever it is
  // valid, and the slot is kept only when the flit was not taken from I0.
  // This keeps the late grant out of the clock gate enables. The ready rule
  // leaves a free slot whenever I0 is valid.
  for (genvar slot = 0; slot < SKID_DEPTH; slot++) begin : g_slot
    logic [ENTRY_W-1:0] entry;

    assign slot_load[slot] = i0_valid & (write_slot == SLOT_W'(slot));

    clock_gate u_slot_gate (
      .clk     (clk),
      .en      (slot_load[slot]),
      .test_en (scan_en),
      .gclk    (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      entry <= i0_data;
    end

    assign slot_data[slot] = entry;
  end

  assign skid_empty = (skid_count == '0);
  assign bypass = skid_empty & head_pop;
  assign push = i0_valid & ~bypass;
  assign skid_pop = ~skid_empty & head_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      skid_count <= '0;
    end else begin
      if (push) begin
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
      end
      if (skid_pop) begin
        read_slot <= (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;
      end
      skid_count <= skid_count + COUNT_W'(push) - COUNT_W'(skid_pop);
    end
  end

  // ready rule
  // Ready for the next edge is raised only when the flits held after this
  // edge, plus one more, still fit the skid buffer with nothing taken.
  logic [COUNT_W:0] held_next;

  assign held_next = (COUNT_W + 1)'(skid_count) + (COUNT_W + 1)'(i0_valid) + (COUNT_W + 1)'(in_valid & ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (head_pop) begin
      ready_q <= ports_open & (held_next <= DEPTH);
    end else begin
      ready_q <= ports_open & (held_next < DEPTH);
    end
  end

  // port head
  logic               head_present;
  logic [ENTRY_W-1:0] head_entry;
  logic [FLIT_W-1:0]  head_flit;
  logic [ENTRY_W-1:0] oldest;

  always_comb begin
    oldest = slot_data[0];
    for (int slot = 1; slot < SKID_DEPTH; slot++) begin
      if (read_slot == SLOT_W'(slot)) begin
        oldest = slot_data[slot];
      end
    end
  end

  assign head_present = skid_empty ? i0_valid : 1'b1;
  assign head_entry = skid_empty ? i0_data : oldest;
  assign head_flit = head_entry[FLIT_W-1:0];

  // header decode
  logic       head_line;
  logic       is_partial;
  logic       config_here;
  logic       reserved;

  assign head_line = head_flit[51];
  assign is_partial = head_entry[FLIT_W];
  assign config_here = head_entry[FLIT_W+1];
  assign reserved = ~is_partial & ~config_here;

  // line state
  logic             in_beats;
  logic [1:0]       beat_count;
  logic             have_ptr;
  logic [PTR_W-1:0] line_ptr;
  logic             header_at_head;

  assign header_at_head = head_present & ~in_beats;

  assign ptr_req = header_at_head & is_partial & head_line & ~have_ptr;
  assign head_valid = header_at_head & is_partial & (~head_line | have_ptr);
  assign cfg_valid = header_at_head & config_here;
  assign drop_event = header_at_head & reserved;
  assign beat_valid = head_present & in_beats;

  assign head_pop = (head_valid & head_grant) | (beat_valid & beat_ready) | (cfg_valid & cfg_ready) | drop_event;

  always_ff @(posedge clk) begin
    if (ptr_req & ptr_gnt) begin
      line_ptr <= ptr_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_ptr <= 1'b0;
      in_beats <= 1'b0;
      beat_count <= '0;
    end else begin
      if (ptr_req & ptr_gnt) begin
        have_ptr <= 1'b1;
      end else if (head_valid & head_grant) begin
        have_ptr <= 1'b0;
      end

      if (head_valid & head_grant & head_line) begin
        in_beats <= 1'b1;
      end else if (beat_valid & beat_ready & (beat_count == 2'd3)) begin
        in_beats <= 1'b0;
      end

      if (beat_valid & beat_ready) begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  // toward the allocator
  assign head_bank = head_flit[9:8];
  assign head_partial.epoch = head_flit[7:4];
  assign head_partial.index = head_flit[16:10];
  assign head_partial.requester = head_flit[39:24];
  assign head_partial.expected = head_flit[47:40];
  assign head_partial.state = head_flit[50:48];
  assign head_partial.die = 3'(PORT);
  assign head_partial.line = head_line;
  assign head_partial.ptr = head_line ? line_ptr : '0;

  // toward the dirty buffer
  assign beat_ptr = line_ptr;
  assign beat_num = beat_count;
  assign beat_data = head_flit;

  // toward the registers
  assign cfg_req.write = (head_flit[3:0] == TYPE_CFG_WRITE);
  assign cfg_req.addr = head_flit[15:8];
  assign cfg_req.wdata = head_flit[63:32];
  assign cfg_req.tag = head_flit[31:16];

  // checks
`ifndef SYNTHESIS
  // The synchronized reset starts at a random value, so the checks wait until it has been low.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  skid_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) skid_count <= COUNT_W'(SKID_DEPTH));
  skid_room_for_i0: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !i0_valid || (skid_count < COUNT_W'(SKID_DEPTH)));
  ready_leaves_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !ready_q || ((COUNT_W + 1)'(skid_count) + (COUNT_W + 1)'(i0_valid) < DEPTH));
  grant_only_offered: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !head_grant || head_valid);
`endif

endmodule
