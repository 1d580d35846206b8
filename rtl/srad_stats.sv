// Region statistics and measured scale

module srad_stats (
  input  logic        clk,
  input  logic        rst_n,

  // Beats taken into staging
  input  logic        take,
  input  logic [47:0] voxels,
  input  logic [7:0]  index,
  input  logic [8:0]  plane,
  input  logic        first,
  input  logic        last,
  input  logic        pad,

  // Region box of the volume's snapshot
  input  logic [4:0]  box_x0,
  input  logic [4:0]  box_x1,
  input  logic [4:0]  box_y0,
  input  logic [4:0]  box_y1,
  input  logic [8:0]  box_z0,
  input  logic [8:0]  box_z1,

  // Measured scale
  output logic        scale_ready,
  output logic [15:0] measured,
  output logic        measured_valid
);

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    MULTIPLY  = 3'd1,
    SUBTRACT  = 3'd2,
    SATURATE  = 3'd3,
    DIVIDE    = 3'd4
  } state_t;

  logic [4:0]  x [4];
  logic [4:0]  y;
  logic        in_yz;
  logic [3:0]  in_box;

  logic        valid1;
  logic        first1;
  logic        last1;
  logic        pad1;
  logic [11:0] value1 [4];
  logic [2:0]  count1;

  logic        valid2;
  logic        first2;
  logic        last2;
  logic        pad2;
  logic [11:0] high_high2 [4];
  logic [11:0] high_low2 [4];
  logic [11:0] low_low2 [4];
  logic [13:0] sum2;
  logic [2:0]  count2;

  logic        valid3;
  logic        first3;
  logic        last3;
  logic        pad3;
  logic [23:0] square3 [4];
  logic [13:0] sum3;
  logic [2:0]  count3;

  logic        valid4;
  logic        first4;
  logic        last4;
  logic        pad4;
  logic [25:0] square_sum4;
  logic [13:0] sum4;
  logic [2:0]  count4;

  logic        end5;
  logic        cut5;
  logic        count_nonzero;
  logic        sum_nonzero;
  logic [19:0] count_acc;
  logic [30:0] sum_acc;
  logic [25:0] square_low;
  logic        square_carry;
  logic [16:0] square_high;
  logic [26:0] square_low_next;
  logic [42:0] square_total;

  state_t      state;
  logic [5:0]  step;
  logic        phase;
  logic [19:0] multiplicand_n;
  logic [30:0] multiplicand_s1;
  logic [63:0] wide_a;
  logic [62:0] wide_b;
  logic [21:0] sum_a;
  logic [21:0] sum_a_kept;
  logic [16:0] low_b;
  logic [15:0] low_b_kept;
  logic        low_b_carry;
  logic [16:0] high_b;
  logic [62:0] minuend;
  logic [62:0] subtrahend;
  logic [32:0] low_difference;
  logic [31:0] low_kept;
  logic        low_borrow;
  logic [31:0] high_difference;
  logic        no_borrow;
  logic [62:0] difference;
  logic [14:0] quotient;
  logic        double_divisor;
  logic        load_shift;
  logic        load_subtract;
  logic        load_divide;
  logic        start;
  logic        finish;
  logic [15:0] result;

  // Mask the voxels of the beat against the box
  assign y     = index[7:3];
  assign in_yz = y >= box_y0 && y <= box_y1 && plane >= box_z0 && plane <= box_z1;

  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign x[i]      = {index[2:0], 2'(i)};
    assign in_box[i] = in_yz && x[i] >= box_x0 && x[i] <= box_x1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      first1 <= 1'b0;
      last1  <= 1'b0;
      pad1   <= 1'b0;
      count1 <= '0;
      for (int i = 0; i < 4; i++)
        value1[i] <= '0;
    end else begin
      valid1 <= take;
      first1 <= take && first;
      last1  <= take && last;
      pad1   <= take && pad;
      count1 <= take ? 3'(in_box[0]) + 3'(in_box[1]) + 3'(in_box[2]) + 3'(in_box[3]) : 3'd0;
      for (int i = 0; i < 4; i++)
        value1[i] <= take && in_box[i] ? voxels[12*i +: 12] : 12'd0;
    end
  end

  // Square each voxel in two steps, from products of its 6-bit halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      first2 <= 1'b0;
      last2  <= 1'b0;
      pad2   <= 1'b0;
      count2 <= '0;
      sum2   <= '0;
      for (int i = 0; i < 4; i++) begin
        high_high2[i] <= '0;
        high_low2[i]  <= '0;
        low_low2[i]   <= '0;
      end
    end else begin
      valid2 <= valid1;
      first2 <= first1;
      last2  <= last1;
      pad2   <= pad1;
      count2 <= count1;
      sum2   <= 14'(value1[0]) + 14'(value1[1]) + 14'(value1[2]) + 14'(value1[3]);
      for (int i = 0; i < 4; i++) begin
        high_high2[i] <= 12'(value1[i][11:6]) * 12'(value1[i][11:6]);
        high_low2[i]  <= 12'(value1[i][11:6]) * 12'(value1[i][5:0]);
        low_low2[i]   <= 12'(value1[i][5:0]) * 12'(value1[i][5:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      first3 <= 1'b0;
      last3  <= 1'b0;
      pad3   <= 1'b0;
      count3 <= '0;
      sum3   <= '0;
      for (int i = 0; i < 4; i++)
        square3[i] <= '0;
    end else begin
      valid3 <= valid2;
      first3 <= first2;
      last3  <= last2;
      pad3   <= pad2;
      count3 <= count2;
      sum3   <= sum2;
      for (int i = 0; i < 4; i++)
        square3[i] <= {high_high2[i], 12'd0} + {5'd0, high_low2[i], 7'd0} + 24'(low_low2[i]);
    end
  end

  // Add the squares of the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4      <= 1'b0;
      first4      <= 1'b0;
      last4       <= 1'b0;
      pad4        <= 1'b0;
      count4      <= '0;
      sum4        <= '0;
      square_sum4 <= '0;
    end else begin
      valid4      <= valid3;
      first4      <= first3;
      last4       <= last3;
      pad4        <= pad3;
      count4      <= count3;
      sum4        <= sum3;
      square_sum4 <= 26'(square3[0]) + 26'(square3[1]) + 26'(square3[2]) + 26'(square3[3]);
    end
  end

  // Accumulate the volume
  // The sum of squares adds its low 26 bits a cycle ahead of the carry into
  // the high bits. The beats of a volume abandoned at power-down still run
  // through and are never ended; the next first beat restarts the sums.
  assign square_low_next = {1'b0, square_low} + {1'b0, square_sum4};
  assign square_total    = {square_high + 17'(square_carry), square_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end5          <= 1'b0;
      cut5          <= 1'b0;
      count_nonzero <= 1'b0;
      sum_nonzero   <= 1'b0;
      count_acc    <= '0;
      sum_acc      <= '0;
      square_low   <= '0;
      square_carry <= 1'b0;
      square_high  <= '0;
    end else begin
      end5 <= valid4 && last4;
      if (valid4 && first4) begin
        cut5          <= pad4;
        count_nonzero <= count4 != 3'd0;
        sum_nonzero   <= sum4 != 14'd0;
        count_acc    <= 20'(count4);
        sum_acc      <= 31'(sum4);
        square_low   <= square_sum4;
        square_carry <= 1'b0;
        square_high  <= '0;
      end else begin
        if (valid4) begin
          cut5          <= cut5 || pad4;
          count_nonzero <= count_nonzero || count4 != 3'd0;
          sum_nonzero   <= sum_nonzero || sum4 != 14'd0;
          count_acc  <= count_acc + 20'(count4);
          sum_acc    <= sum_acc + 31'(sum4);
          square_low <= square_low_next[25:0];
        end
        square_carry <= valid4 && square_low_next[26];
        square_high  <= square_high + 17'(square_carry);
      end
    end
  end

  assign scale_ready = !last1 && !last2 && !last3 && !last4 && !end5 && state == IDLE;

  // Compute n*S2 - S1*S1 and divide by S1*S1, a bit at a time
  // Both products run side by side by shift and add, a step every two
  // cycles: the sums in the first, the shifts in the second. The 33-bit add
  // of S1*S1 and the 63-bit subtracts of the division are split at bit 16
  // and bit 32, so no carry runs further than 33 bits in a cycle.
  assign start = end5 && !cut5 && count_nonzero && sum_nonzero;

  assign sum_a  = {1'b0, wide_a[63:43]} + (wide_a[0] ? {2'd0, multiplicand_n} : 22'd0);
  assign low_b  = {1'b0, wide_b[46:31]} + (wide_b[0] ? {1'b0, multiplicand_s1[15:0]} : 17'd0);
  assign high_b = {1'b0, wide_b[62:47]} + (wide_b[0] ? {2'd0, multiplicand_s1[30:16]} : 17'd0)
                  + 17'(low_b_carry);

  // The remainder is stored already doubled for the next division step, so
  // only the saturation test needs a shifted operand, under a registered
  // select.
  assign minuend    = wide_a[62:0];
  assign subtrahend = double_divisor ? {wide_b[61:0], 1'b0} : wide_b;

  assign low_difference  = {1'b0, minuend[31:0]} - {1'b0, subtrahend[31:0]};
  assign high_difference = {1'b0, minuend[62:32]} - {1'b0, subtrahend[62:32]} - 32'(low_borrow);
  assign no_borrow       = !high_difference[31];
  assign difference      = {high_difference[30:0], low_kept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      step            <= '0;
      phase           <= 1'b0;
      multiplicand_n  <= '0;
      multiplicand_s1 <= '0;
      wide_b          <= '0;
      sum_a_kept      <= '0;
      low_b_kept      <= '0;
      low_b_carry     <= 1'b0;
      low_kept        <= '0;
      low_borrow      <= 1'b0;
      quotient        <= '0;
      double_divisor  <= 1'b0;
      load_shift      <= 1'b0;
      load_subtract   <= 1'b0;
      load_divide     <= 1'b0;
    end else begin
      // Decode a cycle ahead which word wide_a takes, so that its wide
      // select comes straight from flip-flops
      load_shift    <= state == MULTIPLY && !phase;
      load_subtract <= state == SUBTRACT && !phase;
      load_divide   <= state == DIVIDE && !phase;
      case (state)
        IDLE: begin
          phase <= 1'b0;
          step  <= '0;
          if (start) begin
            multiplicand_n  <= count_acc;
            multiplicand_s1 <= sum_acc;
            wide_b          <= {32'd0, sum_acc};
            state           <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          phase <= !phase;
          if (!phase) begin
            sum_a_kept  <= sum_a;
            low_b_kept  <= low_b[15:0];
            low_b_carry <= low_b[16];
          end else begin
            if (step < 6'd31)
              wide_b <= {high_b, low_b_kept, wide_b[30:1]};
            step <= step + 6'd1;
            if (step == 6'd42) begin
              step  <= '0;
              state <= SUBTRACT;
            end
          end
        end
        SUBTRACT, SATURATE, DIVIDE: begin
          phase <= !phase;
          if (!phase) begin
            low_kept   <= low_difference[31:0];
            low_borrow <= low_difference[32];
          end else if (state == SUBTRACT) begin
            double_divisor <= 1'b1;
            state          <= SATURATE;
          end else if (state == SATURATE) begin
            double_divisor <= 1'b0;
            if (no_borrow)
              state <= IDLE;
            else
              state <= DIVIDE;
          end else begin
            quotient <= {quotient[13:0], no_borrow};
            step     <= step + 6'd1;
            if (step == 6'd15)
              state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Step the wide operand
  always_ff @(posedge clk) begin
    if (!rst_n)
      wide_a <= '0;
    else if (state == IDLE && start)
      wide_a <= {21'd0, square_total};
    else if (load_shift)
      wide_a <= {sum_a_kept, wide_a[42:1]};
    else if (load_subtract)
      wide_a <= {1'b0, difference};
    else if (load_divide)
      wide_a <= no_borrow ? {difference, 1'b0} : {minuend, 1'b0};
  end

  // Keep the measured scale
  // A power-down never touches it, because a volume whose last beat was
  // accepted is measured even when its output is later discarded.
  assign finish = phase && ((state == SATURATE && no_borrow) || (state == DIVIDE && step == 6'd15));
  assign result = state == SATURATE ? 16'hFFFF : {quotient, no_borrow};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measured       <= '0;
      measured_valid <= 1'b0;
    end else if (finish) begin
      measured       <= result;
      measured_valid <= 1'b1;
    end
  end

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  // Check the pacing that keeps one volume in the divider at a time
  a_one_volume_in_divider: assert property (@(posedge clk) disable iff (!rst_n)
    settled && (take && last) |-> scale_ready);
  a_remainder_fits: assert property (@(posedge clk) disable iff (!rst_n)
    settled && state == DIVIDE |-> !wide_a[63]);

endmodule
