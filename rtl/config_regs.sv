module config_regs
  import bistre_sc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 cfg_valid,
  input  cfg_req_t             cfg_req,
  output logic                 cfg_ready,

  input  logic [NUM_BANKS-1:0] ev_repeat,
  input  logic [NUM_BANKS-1:0] ev_stale,
  input  logic [NUM_BANKS-1:0] ev_freed,
  input  logic [NUM_BANKS-1:0] ev_proto,
  input  logic [NUM_PORTS-1:0] ev_drop,
  input  logic                 rate,

  output logic                 enable,

  output logic                 resp_valid,
  output cfg_resp_t            resp,
  input  logic                 resp_pop
);

  // request register
  // Every access waits here one cycle, so a read takes the register values
  // after every earlier write and counted event, and before any later write.
  logic     access_valid;
  cfg_req_t access;
  logic     accept;

  assign accept = cfg_valid & cfg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      access <= cfg_req;
    end
  end

  // event registers
  logic [NUM_BANKS-1:0] repeat_q;
  logic [NUM_BANKS-1:0] stale_q;
  logic [NUM_BANKS-1:0] freed_q;
  logic [NUM_BANKS-1:0] proto_q;
  logic [3:0]           drop_count;
  logic [3:0]           drop_sum;

  always_comb begin
    drop_sum = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      drop_sum = drop_sum + 4'(ev_drop[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_q <= '0;
      stale_q <= '0;
      freed_q <= '0;
      proto_q <= '0;
      drop_count <= '0;
    end else begin
      repeat_q <= ev_repeat;
      stale_q <= ev_stale;
      freed_q <= ev_freed;
      proto_q <= ev_proto;
      drop_count <= drop_sum;
    end
  end

  // registers and counters
  logic                            write_strobe;
  logic [7:2]                      word_addr;
  logic                            ctrl_enable;
  logic [31:0]                     scratch;
  logic [31:0]                     dropped;
  logic [NUM_BANKS-1:0][3:0][31:0] bank_counter;
  logic [NUM_BANKS-1:0][3:0]       bank_event;

  assign write_strobe = access_valid & access.write;
  assign word_addr = access.addr[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      scratch <= '0;
    end else if (write_strobe) begin
      if (word_addr == ADDR_CTRL[7:2]) begin
        ctrl_enable <= access.wdata[0];
      end
      if (word_addr == ADDR_SCRATCH[7:2]) begin
        scratch <= access.wdata;
      end
    end
  end

  assign enable = ctrl_enable;

  // Counters carry from byte to byte through registered flags, each set
  // while every bit below its byte is one, so that no path ripples through
  // all 32 bits.
  logic [8:0] dropped_low;
  logic [3:2] dropped_full;

  assign dropped_low = {1'b0, dropped[7:0]} + 9'(drop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
      dropped_full <= '0;
    end else begin
      dropped[7:0] <= dropped_low[7:0];
      if (dropped_low[8]) begin
        dropped[15:8] <= dropped[15:8] + 8'd1;
        dropped_full[2] <= (dropped[15:8] == 8'hfe);
        if (dropped_full[2]) begin
          dropped[23:16] <= dropped[23:16] + 8'd1;
        end
        if (dropped_full[3]) begin
          dropped[31:24] <= dropped[31:24] + 8'd1;
          dropped_full[3] <= 1'b0;
        end else begin
          dropped_full[3] <= (dropped[23:8] == 16'hfffe);
        end
      end
    end
  end

  // drop sources
  // A drop in the cycle of the write that clears its bit keeps the bit set.
  logic [NUM_PORTS-1:0] drop_ports;
  logic [NUM_PORTS-1:0] drop_ports_clear;

  assign drop_ports_clear = (write_strobe && (word_addr == ADDR_DROP_PORTS[7:2])) ? access.wdata[NUM_PORTS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_ports <= '0;
    end else begin
      drop_ports <= ev_drop | (drop_ports & ~drop_ports_clear);
    end
  end

  // bits below each byte of a counter
  localparam logic [3:1][31:0] LOW_BITS = '{32'h00ff_ffff, 32'h0000_ffff, 32'h0000_00ff};

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign bank_event[bank][0] = repeat_q[bank];
    assign bank_event[bank][1] = stale_q[bank];
    assign bank_event[bank][2] = freed_q[bank];
    assign bank_event[bank][3] = proto_q[bank];

    for (genvar kind = 0; kind < 4; kind++) begin : g_kind
      logic [31:0] count;
      logic [3:1]  full;

      assign count = bank_counter[bank][kind];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bank_counter[bank][kind] <= '0;
          full <= '0;
        end else if (bank_event[bank][kind]) begin
          bank_counter[bank][kind][7:0] <= count[7:0] + 8'd1;
          for (int part = 1; part < 4; part++) begin
            if (full[part]) begin
              bank_counter[bank][kind][8*part +: 8] <= count[8*part +: 8] + 8'd1;
            end
            full[part] <= ((count & LOW_BITS[part]) == (LOW_BITS[part] - 32'd1));
          end
        end
      end

    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (word_addr)
      ADDR_CTRL[7:2]: read_data = {31'd0, ctrl_enable};
      ADDR_SCRATCH[7:2]: read_data = scratch;
      ADDR_STATUS[7:2]: read_data = {31'd0, rate};
      ADDR_DROPPED[7:2]: read_data = dropped;
      ADDR_DROP_PORTS[7:2]: read_data = {(32 - NUM_PORTS)'(0), drop_ports};
      default: begin
        if ((word_addr[7:4] != 4'd0) && (word_addr[7:4] <= 4'(NUM_BANKS))) begin
          read_data = bank_counter[2'(word_addr[7:4] - 4'd1)][word_addr[3:2]];
        end
      end
    endcase
  end

  // response queue
  logic                 read_strobe;
  logic [1:0]           resp_count;
  logic                 resp_head;
  cfg_resp_t [1:0]      resp_entry;

  assign read_strobe = access_valid & ~access.write;

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      resp_entry[resp_head ^ resp_count[0]] <= '{addr: access.addr, tag: access.tag, data: read_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_count <= '0;
      resp_head <= 1'b0;
    end else begin
      resp_count <= resp_count + 2'(read_strobe) - 2'(resp_pop);
      if (resp_pop) begin
        resp_head <= ~resp_head;
      end
    end
  end

  assign resp_valid = (resp_count != 2'd0);
  assign resp = resp_entry[resp_head];

  // A read is taken only when the queue will have room for it and for the
  // read already in the request register.
  assign cfg_ready = cfg_req.write | (2'(resp_count) + 2'(read_strobe) < 2'd2);

`ifndef SYNTHESIS
  // The synchronized reset starts at a random value, so the checks wait until it has been low.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_check_bank
    for (genvar kind = 0; kind < 4; kind++) begin : g_check_kind
      for (genvar part = 1; part < 4; part++) begin : g_check_part
        carry_flag: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
          g_bank[bank].g_kind[kind].full[part] == ((bank_counter[bank][kind] & LOW_BITS[part]) == LOW_BITS[part]));
      end

      counter_step: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !$past(rst_n) || (bank_counter[bank][kind] == $past(bank_counter[bank][kind]) + 32'($past(bank_event[bank][kind]))));
    end
  end

  dropped_flag_2: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    dropped_full[2] == (dropped[15:8] == 8'hff));
  dropped_flag_3: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    dropped_full[3] == (dropped[23:8] == 16'hffff));
  dropped_step: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !$past(rst_n) || (dropped == $past(dropped) + 32'($past(drop_count))));

  response_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !read_strobe || (resp_count < 2'd2) || resp_pop);
  pop_only_valid: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !resp_pop || resp_valid);
`endif

endmodule
