module egress_fifo
  import bistre_sc_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_xs,
  input  logic              wr_rst_n,
  input  logic              rd_rst_n,

  input  logic              wr_valid,
  input  logic [WORD_W-1:0] wr_data,
  output logic              wr_room,

  output logic              egr_valid,
  output logic [WORD_W-1:0] egr_data,
  input  logic              egr_credit,
  output logic              egr_reset
);

  localparam int DEPTH = 64;
  localparam int ADDR_W = 6;
  localparam int POINTER_W = ADDR_W + 1;

  // write side (clk_core)
  logic [POINTER_W-1:0] wr_bin;
  logic [POINTER_W-1:0] wr_bin_next;
  logic [POINTER_W-1:0] wr_gray;
  logic [POINTER_W-1:0] rd_gray_at_wr;
  logic [POINTER_W-1:0] rd_bin_at_wr;
  logic [POINTER_W-1:0] rd_bin_seen;
  logic [POINTER_W-1:0] used;

  // read side (clk_xs)
  logic [POINTER_W-1:0] rd_bin;
  logic [POINTER_W-1:0] rd_bin_next;
  logic [POINTER_W-1:0] rd_gray;
  logic [POINTER_W-1:0] wr_gray_at_rd;
  logic [6:0]           credits;
  logic [6:0]           credits_up;
  logic [6:0]           credits_down;
  logic                 empty;
  logic                 read;
  logic                 read_q;
  logic                 valid_q;
  logic [WORD_W-1:0]    ram_rdata;

  // write side
  sync_2ff #(
    .WIDTH (POINTER_W)
  ) u_rd_gray_sync (
    .clk   (clk_core),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  always_comb begin
    rd_bin_at_wr[POINTER_W-1] = rd_gray_at_wr[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      rd_bin_at_wr[i] = rd_bin_at_wr[i+1] ^ rd_gray_at_wr[i];
    end
  end

  assign wr_bin_next = wr_bin + POINTER_W'(wr_valid);
  assign used = wr_bin - rd_bin_seen;

  // four free words leave room for a record after this cycle's write
  // The converted read pointer is registered to keep the room path short. It
  // is one cycle older, which only delays the room.
  always_ff @(posedge clk_core) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      rd_bin_seen <= '0;
      wr_room <= 1'b1;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      rd_bin_seen <= rd_bin_at_wr;
      if (wr_valid) begin
        wr_room <= used <= POINTER_W'(DEPTH - 5);
      end else begin
        wr_room <= used <= POINTER_W'(DEPTH - 4);
      end
    end
  end

  // read side
  sync_2ff #(
    .WIDTH (POINTER_W)
  ) u_wr_gray_sync (
    .clk   (clk_xs),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign empty = rd_gray == wr_gray_at_rd;
  assign read = !empty && credits != '0;
  assign rd_bin_next = rd_bin + POINTER_W'(read);
  assign credits_up = credits + 7'd1;
  assign credits_down = credits - 7'd1;

  always_ff @(posedge clk_xs) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      credits <= '0;
      read_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      if (egr_credit && !read) begin
        credits <= credits_up;
      end else if (!egr_credit && read) begin
        credits <= credits_down;
      end
      read_q <= read;
      valid_q <= read_q;
    end
  end

  // output register at the port
  always_ff @(posedge clk_xs) begin
    if (read_q) begin
      egr_data <= ram_rdata;
    end
  end

  assign egr_valid = valid_q & rd_rst_n;
  assign egr_reset = ~rd_rst_n;

  // storage
  for (genvar lane = 0; lane < 4; lane++) begin : g_ram
    egress_ram u_ram (
      .wclk  (clk_core),
      .wen   (wr_valid),
      .waddr (wr_bin[ADDR_W-1:0]),
      .wdata (wr_data[64*lane +: 64]),
      .rclk  (clk_xs),
      .ren   (read),
      .raddr (rd_bin[ADDR_W-1:0]),
      .rdata (ram_rdata[64*lane +: 64])
    );
  end

  // checks
`ifndef SYNTHESIS
  // The synchronized reset starts at a random value, so the checks wait until it has been low.
  bit reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!wr_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge clk_core) disable iff (!wr_rst_n || !reset_seen)
    wr_valid |-> used < POINTER_W'(DEPTH));
`endif

endmodule
