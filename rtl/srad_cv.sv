// Pass 1 coefficient of variation

module srad_cv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        in_valid,
  input  logic [11:0] center,
  input  logic [11:0] west,
  input  logic [11:0] east,
  input  logic [11:0] north,
  input  logic [11:0] south,
  input  logic [11:0] down,
  input  logic [11:0] up,
  output logic        out_valid,
  output logic [19:0] nt,
  output logic [11:0] dt
);

  // Form the neighbour differences, the sum and the Laplacian. This stage
  // reads the ports without an input register, so every input must be
  // driven from a register of the partition.
  logic signed [12:0] difference [6];
  logic        [14:0] sum;
  logic signed [15:0] laplacian;

  always_comb begin
    difference[0] = 13'(west) - 13'(center);
    difference[1] = 13'(east) - 13'(center);
    difference[2] = 13'(north) - 13'(center);
    difference[3] = 13'(south) - 13'(center);
    difference[4] = 13'(down) - 13'(center);
    difference[5] = 13'(up) - 13'(center);
    sum       = 15'(west) + 15'(east) + 15'(north) + 15'(south) + 15'(down) + 15'(up);
    laplacian = 16'(west) + 16'(east) + 16'(north) + 16'(south) + 16'(down) + 16'(up)
              - 16'(center) * 16'd6;
  end

  logic signed [12:0] difference_1 [6];
  logic        [14:0] sum_1;
  logic signed [15:0] laplacian_1;

  always_ff @(posedge clk) begin
    if (en) begin
      difference_1 <= difference;
      sum_1        <= sum;
      laplacian_1  <= laplacian;
    end
  end

  // Square the differences, the Laplacian and the sum
  logic [26:0] gradient_square;
  logic [29:0] laplacian_square;
  logic [29:0] sum_square;

  always_comb begin
    gradient_square  = difference_1[0] * difference_1[0] + difference_1[1] * difference_1[1]
                     + difference_1[2] * difference_1[2] + difference_1[3] * difference_1[3]
                     + difference_1[4] * difference_1[4] + difference_1[5] * difference_1[5];
    laplacian_square = laplacian_1 * laplacian_1;
    sum_square       = sum_1 * sum_1;
  end

  logic [26:0] gradient_square_2;
  logic [29:0] laplacian_square_2;
  logic [29:0] sum_square_2;

  always_ff @(posedge clk) begin
    if (en) begin
      gradient_square_2  <= gradient_square;
      laplacian_square_2 <= laplacian_square;
      sum_square_2       <= sum_square;
    end
  end

  // Form the numerator without the clamp at zero. The Laplacian is the sum
  // of the six differences, so its square never exceeds six times G2 and
  // the numerator is at least 12*G2.
  logic [30:0] numerator;

  always_comb begin
    numerator = (31'(gradient_square_2) << 4) + (31'(gradient_square_2) << 1) - 31'(laplacian_square_2);
  end

  // Find the normalising shift
  logic [4:0] shift;

  always_comb begin
    shift = '0;
    for (int b = 12; b < 30; b++) begin
      if (sum_square_2[b]) begin
        shift = 5'(b - 11);
      end
    end
  end

  // Shift both terms and saturate Nt
  logic [30:0] numerator_shifted;
  logic [11:0] sum_shifted;

  always_comb begin
    numerator_shifted = numerator >> shift;
    sum_shifted       = 12'(sum_square_2 >> shift);
  end

  always_ff @(posedge clk) begin
    if (en) begin
      nt <= (numerator_shifted[30:20] != '0) ? '1 : numerator_shifted[19:0];
      dt <= sum_shifted;
    end
  end

  // Pipeline the valid bits
  logic [2:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= '0;
      out_valid <= 1'b0;
    end else if (en) begin
      valid     <= {valid[1], in_valid};
      out_valid <= valid[2];
    end
  end

endmodule
