// Partition output clamp

module srad_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Gate each bit with a kept AND cell, so the clamp survives synthesis
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_L u_gate (
      .A (data_in[i]),
      .B (pass),
      .Y (data_out[i])
    );
  end

endmodule
