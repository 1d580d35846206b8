// Per-iteration scale schedule

module srad_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Volume to schedule
  input  logic        start,
  input  logic [8:0]  planes,
  input  logic [7:0]  step,
  input  logic [15:0] scale_init,
  input  logic        fixed_scale,
  input  logic [31:0] sched,
  input  logic [15:0] base,
  input  logic        base_measured,

  // Header of the next volume to leave staging
  output logic        busy,
  output logic        header_valid,
  input  logic        header_taken,
  output logic [8:0]  header_planes,
  output logic [7:0]  header_step,
  output logic [71:0] header_k1,
  output logic [71:0] header_k2
);

  logic [15:0] scale;
  logic [15:0] start_scale;
  logic [23:0] factors;
  logic [1:0]  iteration;
  logic [3:0]  bit_count;
  logic        squaring;
  logic        finishing;
  logic        pass_done;
  logic [15:0] multiplicand;
  logic [31:0] product;
  logic [16:0] partial;
  logic [31:0] product_next;
  logic [16:0] scaled;
  logic [15:0] scale_i;
  logic [16:0] k2_i;
  logic [17:0] k1_i;

  assign start_scale = fixed_scale || !base_measured ? scale_init : base;

  // Multiply by shift and add, one multiplier bit a cycle
  // The first pass of an iteration forms s*SCHED_i, the second s_i*s_i.
  assign partial      = {1'b0, product[31:16]} + (product[0] ? {1'b0, multiplicand} : 17'd0);
  assign product_next = {partial, product[15:1]};
  assign pass_done    = busy && !finishing && bit_count == 4'd15;

  assign scaled  = product_next[23:7];
  assign scale_i = scaled[16] ? 16'hFFFF : scaled[15:0];
  assign k2_i    = product_next[31:15];
  assign k1_i    = 18'(multiplicand) + header_k2[18*iteration +: 18];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy         <= 1'b0;
      header_valid <= 1'b0;
      iteration    <= '0;
      bit_count    <= '0;
      squaring     <= 1'b0;
      finishing    <= 1'b0;
      scale        <= '0;
      factors      <= '0;
      multiplicand <= '0;
      product      <= '0;
    end else if (start) begin
      busy         <= 1'b1;
      scale        <= start_scale;
      factors      <= sched[31:8];
      iteration    <= '0;
      bit_count    <= '0;
      squaring     <= 1'b0;
      finishing    <= 1'b0;
      multiplicand <= {8'd0, sched[7:0]};
      product      <= {16'd0, start_scale};
    end else if (busy && finishing) begin
      // Add K1 a cycle after its square, to keep two sums out of one cycle
      finishing    <= 1'b0;
      bit_count    <= '0;
      iteration    <= iteration + 2'd1;
      factors      <= factors >> 8;
      multiplicand <= {8'd0, factors[7:0]};
      product      <= {16'd0, scale};
      if (iteration == 2'd3) begin
        busy         <= 1'b0;
        header_valid <= 1'b1;
      end
    end else if (busy) begin
      product   <= product_next;
      bit_count <= bit_count + 4'd1;
      if (pass_done && !squaring) begin
        squaring     <= 1'b1;
        multiplicand <= scale_i;
        product      <= {16'd0, scale_i};
      end else if (pass_done) begin
        squaring  <= 1'b0;
        finishing <= 1'b1;
      end
    end else if (header_taken) begin
      header_valid <= 1'b0;
    end
  end

  // Store K1 and K2 as each square completes
  // The header is read only with the first beat of a volume, so it may
  // change while the next volume is scheduled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_planes <= '0;
      header_step   <= '0;
      header_k1     <= '0;
      header_k2     <= '0;
    end else if (start) begin
      header_planes <= planes;
      header_step   <= step;
    end else if (pass_done && squaring) begin
      for (int i = 0; i < 4; i++) begin
        if (iteration == 2'(i))
          header_k2[18*i +: 18] <= 18'(k2_i);
      end
    end else if (busy && finishing) begin
      for (int i = 0; i < 4; i++) begin
        if (iteration == 2'(i))
          header_k1[18*i +: 18] <= k1_i;
      end
    end
  end

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  a_taken_only_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    settled && header_taken |-> header_valid);
  a_start_only_when_free: assert property (@(posedge clk) disable iff (!rst_n)
    settled && start |-> !busy && !header_valid);

endmodule
