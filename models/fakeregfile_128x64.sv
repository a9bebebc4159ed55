module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_word;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic        write_done;
  time         read_time;
  time         write_time;

  // random power-up contents, so that a missed initialization shows
  initial begin
    for (int row = 0; row < 128; row++) begin
      memory[row] = {$urandom, $urandom};
    end
    read_time = 0;
    write_time = 0;
    write_done = 1'b0;
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    write_done <= wen_in;
    write_address <= waddr_in;
    write_time <= $time;
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
      read_address <= raddr_in;
      read_time <= $time;
    end
  end

  // a read of a row written at the same edge is undefined
  assign rdata_out = (write_done && read_time == write_time && read_address == write_address) ? 'x : read_word;

endmodule
