// Pass 2 divergence update

module srad_update (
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
  input  logic [7:0]  c_center,
  input  logic [7:0]  c_east,
  input  logic [7:0]  c_south,
  input  logic [7:0]  c_up,
  input  logic [7:0]  step,
  output logic        out_valid,
  output logic [11:0] result
);

  // Form the neighbour differences. The west, north and down terms share
  // the centre conductance, so they are summed before the product. This
  // stage reads the voxel ports without an input register, so they must
  // be driven from registers of the partition.
  logic signed [12:0] east_difference;
  logic signed [12:0] south_difference;
  logic signed [12:0] up_difference;
  logic signed [14:0] centre_difference;

  always_comb begin
    east_difference   = 13'(east) - 13'(center);
    south_difference  = 13'(south) - 13'(center);
    up_difference     = 13'(up) - 13'(center);
    centre_difference = 15'(west) + 15'(north) + 15'(down) - 15'(center) * 15'd3;
  end

  logic signed [12:0] east_difference_1;
  logic signed [12:0] south_difference_1;
  logic signed [12:0] up_difference_1;
  logic signed [14:0] centre_difference_1;
  logic        [11:0] center_1;
  logic        [7:0]  c_center_1;
  logic        [7:0]  c_east_1;
  logic        [7:0]  c_south_1;
  logic        [7:0]  c_up_1;
  logic        [7:0]  step_1;

  always_ff @(posedge clk) begin
    if (en) begin
      east_difference_1   <= east_difference;
      south_difference_1  <= south_difference;
      up_difference_1     <= up_difference;
      centre_difference_1 <= centre_difference;
      center_1            <= center;
      c_center_1          <= c_center;
      c_east_1            <= c_east;
      c_south_1           <= c_south;
      c_up_1              <= c_up;
      step_1              <= step;
    end
  end

  // Weigh the differences by their conductances
  logic signed [23:0] divergence;

  always_comb begin
    divergence = signed'({1'b0, c_east_1}) * east_difference_1
               + signed'({1'b0, c_south_1}) * south_difference_1
               + signed'({1'b0, c_up_1}) * up_difference_1
               + signed'({1'b0, c_center_1}) * centre_difference_1;
  end

  logic signed [23:0] divergence_2;
  logic        [11:0] center_2;
  logic        [7:0]  step_2;

  always_ff @(posedge clk) begin
    if (en) begin
      divergence_2 <= divergence;
      center_2     <= center_1;
      step_2       <= step_1;
    end
  end

  // Scale by the time step, add the centre voxel and round. The voxel goes
  // in at bit 16 and the rounding half at bit 15 of the product sum, which
  // equals adding the voxel after the shift. Bits below 16 only carry into
  // the rounded result, so they are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    total = signed'({1'b0, step_2}) * divergence_2 + signed'({4'd0, center_2, 16'h8000});
  end

  // Clamp to the voxel range
  always_ff @(posedge clk) begin
    if (en) begin
      if (total[31]) begin
        result <= '0;
      end else if (total[30:28] != '0) begin
        result <= '1;
      end else begin
        result <= total[27:16];
      end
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
