module fakeram_256x64 (
  input  logic [7:0]  addr_in,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // a write replaces the row, and rd_out keeps the last read until the next one
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
