// Simulation models of the kit cells named in the RTL

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module AND2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule

module DHLx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_latch begin
    if (CLK)
      Q = D;
  end

endmodule
