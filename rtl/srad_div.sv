// Conductance divider

module srad_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        in_valid,
  input  logic [19:0] nt,
  input  logic [11:0] dt,
  input  logic [17:0] k1,
  input  logic [17:0] k2,
  output logic        out_valid,
  output logic [7:0]  conductance
);

  // Take two restoring division steps. The remainder stays below the
  // divisor whenever the quotient does not saturate, so bit 36 of each
  // trial difference is its sign. Saturated results discard these bits.
  function automatic logic [37:0] divide_step(input logic [35:0] remainder,
                                              input logic [35:0] divisor);
    logic [36:0] trial;
    logic [35:0] partial;
    logic        high;
    logic        low;

    trial   = {remainder, 1'b0} - {1'b0, divisor};
    high    = !trial[36];
    partial = high ? trial[35:0] : {remainder[34:0], 1'b0};

    trial = {partial, 1'b0} - {1'b0, divisor};
    low   = !trial[36];

    return {high, low, low ? trial[35:0] : {partial[34:0], 1'b0}};
  endfunction

  // Scale the numerator and form the denominator. This stage multiplies
  // straight from the ports, so nt, dt, k1 and k2 must be driven from
  // registers of the partition.
  logic [29:0] scaled;
  logic [35:0] denominator;

  always_comb begin
    scaled      = k1 * dt;
    denominator = {1'b0, nt, 15'd0} + k2 * dt;
  end

  logic [29:0] scaled_1;
  logic [35:0] denominator_1;

  always_ff @(posedge clk) begin
    if (en) begin
      scaled_1      <= scaled;
      denominator_1 <= denominator;
    end
  end

  // Test for saturation and find quotient bits 7 and 6
  logic        saturate;
  logic [37:0] step_2;

  always_comb begin
    saturate = 36'(scaled_1) >= denominator_1;
    step_2   = divide_step(36'(scaled_1), denominator_1);
  end

  logic        saturate_2;
  logic [1:0]  quotient_2;
  logic [35:0] remainder_2;
  logic [35:0] denominator_2;

  always_ff @(posedge clk) begin
    if (en) begin
      saturate_2    <= saturate;
      quotient_2    <= step_2[37:36];
      remainder_2   <= step_2[35:0];
      denominator_2 <= denominator_1;
    end
  end

  // Find quotient bits 5 and 4
  logic [37:0] step_3;

  always_comb begin
    step_3 = divide_step(remainder_2, denominator_2);
  end

  logic        saturate_3;
  logic [3:0]  quotient_3;
  logic [35:0] remainder_3;
  logic [35:0] denominator_3;

  always_ff @(posedge clk) begin
    if (en) begin
      saturate_3    <= saturate_2;
      quotient_3    <= {quotient_2, step_3[37:36]};
      remainder_3   <= step_3[35:0];
      denominator_3 <= denominator_2;
    end
  end

  // Find quotient bits 3 and 2
  logic [37:0] step_4;

  always_comb begin
    step_4 = divide_step(remainder_3, denominator_3);
  end

  logic        saturate_4;
  logic [5:0]  quotient_4;
  logic [35:0] remainder_4;
  logic [35:0] denominator_4;

  always_ff @(posedge clk) begin
    if (en) begin
      saturate_4    <= saturate_3;
      quotient_4    <= {quotient_3, step_4[37:36]};
      remainder_4   <= step_4[35:0];
      denominator_4 <= denominator_3;
    end
  end

  // Find quotient bits 1 and 0 and give full conductance on saturation.
  // The last remainder is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] step_5;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    step_5 = divide_step(remainder_4, denominator_4);
  end

  always_ff @(posedge clk) begin
    if (en) begin
      conductance <= saturate_4 ? 8'hff : {quotient_4, step_5[37:36]};
    end
  end

  // Pipeline the valid bits
  logic [4:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      out_valid <= 1'b0;
    end else if (en) begin
      valid     <= {valid[3:1], in_valid};
      out_valid <= valid[4];
    end
  end

endmodule
