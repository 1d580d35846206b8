// Scan output gates

module srad_scan_gate #(
  parameter int WIDTH = 1
) (
  input  logic             scan_en,
  input  logic [WIDTH-1:0] chain_end,
  output logic [WIDTH-1:0] scan_out
);

  // Gate each chain end with a kept AND cell
  // A chain can end on a data register without reset, so outside shift the
  // port would show its unknown power-up state.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_L u_gate (
      .A (chain_end[i]),
      .B (scan_en),
      .Y (scan_out[i])
    );
  end

endmodule
