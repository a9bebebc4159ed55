// simulation models of the library cells that the RTL instantiates by name

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module OR2x2_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule

module OR2x6_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule

module OR2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule
