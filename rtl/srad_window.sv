// Pass windows

module srad_window #(
  parameter int LANES = srad_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                en,

  // Fetched beat
  input  logic                f_valid,
  input  logic [5:0]          f_row,
  input  logic [4:0]          f_beat,
  input  logic                f_step_first,
  input  logic                f_window_first,
  input  logic [12*LANES-1:0] f_c1,
  input  logic [12*LANES-1:0] f_c2,
  input  logic [12*LANES-1:0] f_u1,
  input  logic [12*LANES-1:0] f_d2,

  // Step configuration
  input  logic                step_pass1,
  input  logic                step_a_first,
  input  logic                step_a_last,
  input  logic [1:0]          step_set1,
  input  logic                step_pass2,
  input  logic                step_b_first,
  input  logic                step_b_last,
  input  logic [1:0]          step_set2,

  // Pass 1 window and its parameter load
  output logic                w1_valid,
  output logic [12*LANES-1:0] w1_center,
  output logic [12*LANES-1:0] w1_west,
  output logic [12*LANES-1:0] w1_east,
  output logic [12*LANES-1:0] w1_north,
  output logic [12*LANES-1:0] w1_south,
  output logic [12*LANES-1:0] w1_down,
  output logic [12*LANES-1:0] w1_up,
  output logic                k_load,
  output logic [1:0]          k_load_set,

  // Pass 2 beat three stages ahead of its window, for the conductance reads
  output logic                p2_valid,
  output logic                p2_step_first,
  output logic [5:0]          p2_row,
  output logic [4:0]          p2_beat,

  // Pass 2 window, its flags and its parameter load
  output logic                w2_valid,
  output logic [12*LANES-1:0] w2_center,
  output logic [12*LANES-1:0] w2_west,
  output logic [12*LANES-1:0] w2_east,
  output logic [12*LANES-1:0] w2_north,
  output logic [12*LANES-1:0] w2_south,
  output logic [12*LANES-1:0] w2_down,
  output logic [12*LANES-1:0] w2_up,
  output logic                w2_first,
  output logic                w2_last,
  output logic                w2_row_end,
  output logic                lambda_load,
  output logic [1:0]          lambda_load_set
);

  localparam int BEATS   = (32 + LANES - 1) / LANES;
  localparam int PASS1   = srad_pkg::CV_LATENCY + srad_pkg::DIV_LATENCY;
  // Pass 2 sees a beat DELAY enabled cycles after pass 1, one stage after
  // the conductance of that beat leaves the divider. The conductance read
  // is issued three stages ahead of the window, so DELAY is at least 3.
  localparam int DELAY   = (PASS1 + 1 > 3) ? PASS1 + 1 : 3;
  localparam int AHEAD   = DELAY - 3;
  localparam logic [4:0] LAST_BEAT = 5'(BEATS - 1);

  // Pass 1 configuration, taken at the first window beat of a step, which
  // comes after the start decision of pass 1
  logic       pass1_q;
  logic       a_first_q;
  logic       a_last_q;
  logic       pass1_now;
  logic       a_first_now;
  logic       a_last_now;

  always_comb begin
    pass1_now   = f_window_first ? step_pass1 : pass1_q;
    a_first_now = f_window_first ? step_a_first : a_first_q;
    a_last_now  = f_window_first ? step_a_last : a_last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass1_q   <= 1'b0;
      a_first_q <= 1'b0;
      a_last_q  <= 1'b0;
    end else if (en && f_valid) begin
      pass1_q   <= pass1_now;
      a_first_q <= a_first_now;
      a_last_q  <= a_last_now;
    end
  end

  // Row y of plane z-1 below pass 1
  logic [12*LANES-1:0] below [BEATS];

  always_ff @(posedge clk) begin
    if (en && f_valid) begin
      below[0] <= f_c2;
      for (int i = 1; i < BEATS; i++) begin
        below[i] <= below[i-1];
      end
    end
  end

  // Pass 1 window
  logic [12*LANES-1:0] pass1_row;

  srad_window_pass #(
    .LANES (LANES)
  ) u_pass1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (en),
    .shift      (f_valid),
    .window     (f_valid && f_row != 6'd0 && pass1_now),
    .centre_in  (f_c1),
    .up_in      (f_u1),
    .down_in    (below[BEATS-1]),
    .first_row  (f_row == 6'd1),
    .last_row   (f_row == 6'd32),
    .first_beat (f_beat == 5'd0),
    .last_beat  (f_beat == LAST_BEAT),
    .down_face  (a_first_now),
    .up_face    (a_last_now),
    .row_tap    (pass1_row),
    .out_valid  (w1_valid),
    .center     (w1_center),
    .west       (w1_west),
    .east       (w1_east),
    .north      (w1_north),
    .south      (w1_south),
    .down       (w1_down),
    .up         (w1_up)
  );

  // Load the pass 1 scales when the first beat of a volume reaches the
  // divider, CV_LATENCY stages behind the window
  logic       k_first;
  logic [1:0] k_first_set;

  assign k_first     = f_valid && f_window_first && step_pass1 && step_a_first;
  assign k_first_set = step_set1;

  if (srad_pkg::CV_LATENCY == 0) begin : g_k_now
    assign k_load     = k_first;
    assign k_load_set = k_first_set;
  end else begin : g_k_line
    logic [srad_pkg::CV_LATENCY:1] k_line;
    logic [1:0]                    k_line_set [1:srad_pkg::CV_LATENCY];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        k_line <= '0;
      end else if (en) begin
        k_line[1] <= k_first;
        for (int i = 2; i <= srad_pkg::CV_LATENCY; i++) begin
          k_line[i] <= k_line[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (en) begin
        k_line_set[1] <= k_first_set;
        for (int i = 2; i <= srad_pkg::CV_LATENCY; i++) begin
          k_line_set[i] <= k_line_set[i-1];
        end
      end
    end

    assign k_load     = k_line[srad_pkg::CV_LATENCY];
    assign k_load_set = k_line_set[srad_pkg::CV_LATENCY];
  end

  // Delay what pass 2 reads: plane z-1 row y+1, plane z-2 row y and
  // plane z row y from the pass 1 line buffer
  logic [12*LANES-1:0] late_c2 [DELAY];
  logic [12*LANES-1:0] late_d2 [DELAY];
  logic [12*LANES-1:0] late_u2 [DELAY];

  always_ff @(posedge clk) begin
    if (en) begin
      late_c2[0] <= f_c2;
      late_d2[0] <= f_d2;
      late_u2[0] <= pass1_row;
      for (int i = 1; i < DELAY; i++) begin
        late_c2[i] <= late_c2[i-1];
        late_d2[i] <= late_d2[i-1];
        late_u2[i] <= late_u2[i-1];
      end
    end
  end

  // Beat valid and step start along the delay
  logic [DELAY:1] line_valid;
  logic [DELAY:1] line_first;
  logic [DELAY:0] stage_valid;
  logic [DELAY:0] stage_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_first <= '0;
    end else if (en) begin
      line_valid <= stage_valid[DELAY-1:0];
      line_first <= stage_first[DELAY-1:0];
    end
  end

  assign stage_valid = {line_valid, f_valid};
  assign stage_first = {line_first, f_valid && f_step_first};

  // Count the beat position AHEAD stages behind the fetch. Every step
  // issues all of its beats in order, so the count restarts at each step.
  logic [5:0] ahead_row;
  logic [4:0] ahead_beat;

  if (AHEAD == 0) begin : g_position_now
    assign ahead_row  = f_row;
    assign ahead_beat = f_beat;
  end else begin : g_position_count
    logic [5:0] next_row;
    logic [4:0] next_beat;

    assign ahead_row  = stage_first[AHEAD] ? 6'd0 : next_row;
    assign ahead_beat = stage_first[AHEAD] ? 5'd0 : next_beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_row  <= '0;
        next_beat <= '0;
      end else if (en && stage_valid[AHEAD]) begin
        if (ahead_beat == LAST_BEAT) begin
          next_beat <= '0;
          next_row  <= ahead_row + 6'd1;
        end else begin
          next_beat <= ahead_beat + 5'd1;
          next_row  <= ahead_row;
        end
      end
    end
  end

  assign p2_valid      = stage_valid[AHEAD];
  assign p2_step_first = stage_first[AHEAD];
  assign p2_row        = ahead_row;
  assign p2_beat       = ahead_beat;

  // Carry the position to the window
  logic [5:0] late_row [AHEAD+1:DELAY];
  logic [4:0] late_beat [AHEAD+1:DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = AHEAD + 1; i <= DELAY; i++) begin
        late_row[i]  <= '0;
        late_beat[i] <= '0;
      end
    end else if (en) begin
      late_row[AHEAD+1]  <= ahead_row;
      late_beat[AHEAD+1] <= ahead_beat;
      for (int i = AHEAD + 2; i <= DELAY; i++) begin
        late_row[i]  <= late_row[i-1];
        late_beat[i] <= late_beat[i-1];
      end
    end
  end

  // Pass 2 configuration, taken at the step start in its own frame
  logic       pass2_q;
  logic       b_first_q;
  logic       b_last_q;
  logic [1:0] set2_q;
  logic       pass2_now;
  logic       b_first_now;
  logic       b_last_now;
  logic [1:0] set2_now;
  logic       late_valid;
  logic [5:0] late_row_now;
  logic [4:0] late_beat_now;

  assign late_valid    = stage_valid[DELAY];
  assign late_row_now  = late_row[DELAY];
  assign late_beat_now = late_beat[DELAY];

  always_comb begin
    pass2_now   = stage_first[DELAY] ? step_pass2 : pass2_q;
    b_first_now = stage_first[DELAY] ? step_b_first : b_first_q;
    b_last_now  = stage_first[DELAY] ? step_b_last : b_last_q;
    set2_now    = stage_first[DELAY] ? step_set2 : set2_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass2_q   <= 1'b0;
      b_first_q <= 1'b0;
      b_last_q  <= 1'b0;
      set2_q    <= '0;
    end else if (en && late_valid) begin
      pass2_q   <= pass2_now;
      b_first_q <= b_first_now;
      b_last_q  <= b_last_now;
      set2_q    <= set2_now;
    end
  end

  // Pass 2 window
  logic w2_window;

  assign w2_window = late_valid && late_row_now != 6'd0 && pass2_now;

  // The row tap of pass 2 has no reader
  /* verilator lint_off PINCONNECTEMPTY */
  srad_window_pass #(
    .LANES (LANES)
  ) u_pass2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (en),
    .shift      (late_valid),
    .window     (w2_window),
    .centre_in  (late_c2[DELAY-1]),
    .up_in      (late_u2[DELAY-1]),
    .down_in    (late_d2[DELAY-1]),
    .first_row  (late_row_now == 6'd1),
    .last_row   (late_row_now == 6'd32),
    .first_beat (late_beat_now == 5'd0),
    .last_beat  (late_beat_now == LAST_BEAT),
    .down_face  (b_first_now),
    .up_face    (b_last_now),
    .row_tap    (),
    .out_valid  (w2_valid),
    .center     (w2_center),
    .west       (w2_west),
    .east       (w2_east),
    .north      (w2_north),
    .south      (w2_south),
    .down       (w2_down),
    .up         (w2_up)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Output flags and the time step load of the first window beat
  logic plane_first;

  assign plane_first = late_row_now == 6'd1 && late_beat_now == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_first   <= 1'b0;
      w2_last    <= 1'b0;
      w2_row_end <= 1'b0;
    end else if (en) begin
      w2_first   <= w2_window && plane_first && b_first_now;
      w2_last    <= w2_window && late_row_now == 6'd32 && late_beat_now == LAST_BEAT;
      w2_row_end <= w2_window && late_beat_now == LAST_BEAT;
    end
  end

  assign lambda_load     = w2_window && plane_first && b_first_now;
  assign lambda_load_set = set2_now;

endmodule
