/* verilator lint_off BLKSEQ */
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];
  logic [63:0] read_data;

  // The two ports run on their own clocks. Each read gets a number, and a
  // write at the same time to the address being read marks that read, so the
  // collision gives X whichever clock process runs first.
  realtime     write_time [64];
  realtime     read_time;
  logic [5:0]  read_addr;
  int unsigned read_count;
  int unsigned clash_count;
  logic        read_clash;

  initial begin
    for (int i = 0; i < 64; i++) begin
      write_time[i] = -1.0;
    end
    read_time = -1.0;
    read_count = 0;
    clash_count = 0;
    read_clash = 1'b0;
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time[waddr_in] = $realtime;
      if (read_time == $realtime && read_addr == waddr_in) begin
        clash_count = read_count;
      end
    end
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
      read_count = read_count + 1;
      read_time = $realtime;
      read_addr = raddr_in;
      read_clash = write_time[raddr_in] == $realtime;
      read_data <= mem[raddr_in];
    end
  end

  assign rdata_out = read_clash || clash_count == read_count ? 'x : read_data;

endmodule
