module dirty_buffer
  import bistre_sc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [NUM_PORTS-1:0]             ptr_req,
  output logic [NUM_PORTS-1:0]             ptr_gnt,
  output logic [PTR_W-1:0]                 ptr_value,

  input  logic [NUM_PORTS-1:0]             beat_valid,
  input  logic [NUM_PORTS-1:0][PTR_W-1:0]  beat_ptr,
  input  logic [NUM_PORTS-1:0][1:0]        beat_num,
  input  logic [NUM_PORTS-1:0][FLIT_W-1:0] beat_data,
  output logic [NUM_PORTS-1:0]             beat_ready,

  input  logic [NUM_BANKS-1:0]             release_valid,
  input  logic [NUM_BANKS-1:0][PTR_W-1:0]  release_ptr,
  output logic [NUM_LINES-1:0]             line_whole,

  input  logic                             rd_valid,
  input  logic [PTR_W-1:0]                 rd_ptr,
  input  logic                             rd_half,
  output logic [WORD_W-1:0]                rd_data,

  input  logic                             egress_free_valid,
  input  logic [PTR_W-1:0]                 egress_free_ptr
);

  localparam int GROUPS = NUM_LINES / 8;
  localparam int ROW_W = PTR_W + 1;

  function automatic logic [NUM_PORTS-1:0] round_robin(
    input logic [NUM_PORTS-1:0] request,
    input logic [NUM_PORTS-1:0] last
  );
    logic [NUM_PORTS-1:0] above;
    logic [NUM_PORTS-1:0] masked;
    above = ~(last | (last - NUM_PORTS'(1)));
    masked = request & above;
    if (masked != '0) begin
      return masked & (~masked + NUM_PORTS'(1));
    end
    return request & (~request + NUM_PORTS'(1));
  endfunction

  // free list
  logic [NUM_LINES-1:0] free_map;
  logic                 next_valid;
  logic [PTR_W-1:0]     next_ptr;
  logic [NUM_PORTS-1:0] ptr_last;
  logic                 prefetch;
  logic [GROUPS-1:0]    group_free;
  logic [3:0]           group_index;
  logic [7:0]           group_bits;
  logic [2:0]           bit_index;
  logic [NUM_LINES-1:0] take_bit;

  assign ptr_gnt = next_valid ? round_robin(ptr_req, ptr_last) : '0;
  assign ptr_value = next_ptr;

  // refill the prefetch register when it is empty or handed out
  assign prefetch = ~next_valid | (|ptr_req);

  // lowest free pointer, in two levels
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_free[group] = |free_map[8*group +: 8];
  end

  always_comb begin
    group_index = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_free[group]) begin
        group_index = 4'(group);
      end
    end
  end

  assign group_bits = free_map[8*group_index +: 8];

  always_comb begin
    bit_index = '0;
    for (int position = 7; position >= 0; position--) begin
      if (group_bits[position]) begin
        bit_index = 3'(position);
      end
    end
  end

  assign take_bit = prefetch ? NUM_LINES'(1) << {group_index, bit_index} : '0;

  // frees
  logic [NUM_LINES-1:0] release_hit;
  logic [NUM_LINES-1:0] release_wait;
  logic [NUM_LINES-1:0] egress_hit;
  logic [NUM_LINES-1:0] set_whole;
  logic [NUM_LINES-1:0] free_bits;

  always_comb begin
    release_hit = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (release_valid[bank]) begin
        release_hit[release_ptr[bank]] = 1'b1;
      end
    end
  end

  assign egress_hit = egress_free_valid ? NUM_LINES'(1) << egress_free_ptr : '0;

  // a released line waits here until its last beat is in the SRAM
  assign free_bits = egress_hit | ((release_hit | release_wait) & line_whole);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {{(NUM_LINES-1){1'b1}}, 1'b0};
      next_valid <= 1'b1;
      next_ptr <= '0;
      ptr_last <= NUM_PORTS'(1) << (NUM_PORTS - 1);
      release_wait <= '0;
      line_whole <= '0;
    end else begin
      free_map <= (free_map & ~take_bit) | free_bits;
      if (prefetch) begin
        next_valid <= |group_free;
        next_ptr <= {group_index, bit_index};
      end
      if (|ptr_gnt) begin
        ptr_last <= ptr_gnt;
      end
      release_wait <= (release_wait | release_hit) & ~line_whole;
      line_whole <= (line_whole | set_whole) & ~free_bits;
    end
  end

  // beat lanes
  // a beat is registered beside the SRAMs before its write, because the ports
  // sit about 100 um west of them and the lane select also decides beat_ready
  logic [1:0][NUM_PORTS-1:0] lane_grant;
  logic [1:0]                lane_drain;
  logic [1:0][ROW_W-1:0]     lane_row;
  logic [1:0][FLIT_W-1:0]    lane_data;
  logic [1:0][FLIT_W-1:0]    lane_rdata;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [NUM_PORTS-1:0] request;
    logic [NUM_PORTS-1:0] last;
    logic                 open;
    logic                 wr_valid;
    logic [ROW_W-1:0]     select_row;
    logic [FLIT_W-1:0]    select_data;
    logic [ROW_W-1:0]     address;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_request
      assign request[port] = beat_valid[port] & (beat_num[port][0] == 1'(lane));
    end

    // the lane register takes a beat when it is empty or writes in this cycle
    assign open = ~wr_valid | ~rd_valid;
    assign lane_grant[lane] = open ? round_robin(request, last) : '0;

    always_comb begin
      select_row = '0;
      select_data = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (lane_grant[lane][port]) begin
          select_row = select_row | {beat_ptr[port], beat_num[port][1]};
          select_data = select_data | beat_data[port];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid <= 1'b0;
        last <= NUM_PORTS'(1) << (NUM_PORTS - 1);
      end else begin
        if (open) begin
          wr_valid <= |lane_grant[lane];
        end
        if (|lane_grant[lane]) begin
          last <= lane_grant[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (|lane_grant[lane]) begin
        lane_row[lane] <= select_row;
        lane_data[lane] <= select_data;
      end
    end

    // reads go first, a waiting write holds its register
    assign lane_drain[lane] = wr_valid & ~rd_valid;
    assign address = rd_valid ? {rd_ptr, rd_half} : lane_row[lane];

    dirty_ram u_ram_low (
      .clk   (clk),
      .ce    (rd_valid | wr_valid),
      .we    (lane_drain[lane]),
      .addr  (address),
      .wdata (lane_data[lane][63:0]),
      .rdata (lane_rdata[lane][63:0])
    );

    dirty_ram u_ram_high (
      .clk   (clk),
      .ce    (rd_valid | wr_valid),
      .we    (lane_drain[lane]),
      .addr  (address),
      .wdata (lane_data[lane][127:64]),
      .rdata (lane_rdata[lane][127:64])
    );
  end

  assign beat_ready = lane_grant[0] | lane_grant[1];
  assign rd_data = {lane_rdata[1], lane_rdata[0]};

  // lane 1 row bit 0 marks beat 3
  assign set_whole = (lane_drain[1] & lane_row[1][0]) ? NUM_LINES'(1) << lane_row[1][ROW_W-1:1] : '0;

  // pointer ownership
`ifndef SYNTHESIS
  // The synchronized reset starts at a random value, so the checks wait until it has been low.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_free_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (free_bits & free_map) == '0);
  a_free_not_prefetched: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(next_valid && free_bits[next_ptr]));
  a_release_once: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (release_hit & (release_wait | free_map)) == '0);
  a_egress_whole: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    egress_free_valid |-> line_whole[egress_free_ptr] && !release_wait[egress_free_ptr]);
  a_read_whole: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rd_valid |-> line_whole[rd_ptr]);

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_check
    a_beat_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      beat_ready[port] |-> !free_map[beat_ptr[port]]);
  end
`endif

endmodule
