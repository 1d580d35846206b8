// Conductance ring

module srad_cond_ring #(
  parameter int LANES = srad_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               en,

  // Pass 1 conductance
  input  logic               c_valid,
  input  logic [8*LANES-1:0] c_values,

  // Pass 2 beat three stages ahead of its window
  input  logic               p2_valid,
  input  logic               p2_step_first,
  input  logic [5:0]         p2_row,
  input  logic [4:0]         p2_beat,

  // Step configuration
  input  logic               step_pass2,
  input  logic               step_b_last,
  input  logic               step_cond_read,

  // Conductances of the pass 2 window
  output logic [8*LANES-1:0] c_center,
  output logic [8*LANES-1:0] c_east,
  output logic [8*LANES-1:0] c_south,
  output logic [8*LANES-1:0] c_up
);

  localparam int BEATS     = (32 + LANES - 1) / LANES;
  localparam int PASS1     = srad_pkg::CV_LATENCY + srad_pkg::DIV_LATENCY;
  localparam int DELAY     = (PASS1 + 1 > 3) ? PASS1 + 1 : 3;
  localparam int LATE      = DELAY - 1 - PASS1;
  localparam int EAST_EDGE = 31 - (BEATS - 1) * LANES;
  localparam logic [4:0] LAST_BEAT = 5'(BEATS - 1);

  // Bring the conductance into the frame of the pass 2 window
  logic               late_valid;
  logic [8*LANES-1:0] late_values;

  if (LATE == 0) begin : g_late_none
    assign late_valid  = c_valid;
    assign late_values = c_values;
  end else begin : g_late_line
    logic [LATE-1:0]    valid_line;
    logic [8*LANES-1:0] value_line [LATE];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_line <= '0;
      end else if (en) begin
        valid_line[0] <= c_valid;
        for (int i = 1; i < LATE; i++) begin
          valid_line[i] <= valid_line[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (en) begin
        value_line[0] <= c_values;
        for (int i = 1; i < LATE; i++) begin
          value_line[i] <= value_line[i-1];
        end
      end
    end

    assign late_valid  = valid_line[LATE-1];
    assign late_values = value_line[LATE-1];
  end

  // Count the conductance beats of a plane
  logic       write_take;
  logic [4:0] write_beat;
  logic [4:0] write_row;
  logic       write_select;

  assign write_take = en && late_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_beat   <= '0;
      write_row    <= '0;
      write_select <= 1'b0;
    end else if (write_take) begin
      if (write_beat == LAST_BEAT) begin
        write_beat <= '0;
        write_row  <= write_row + 5'd1;
        if (write_row == 5'd31) begin
          write_select <= !write_select;
        end
      end else begin
        write_beat <= write_beat + 5'd1;
      end
    end
  end

  // Gather and write
  logic        gather_valid;
  logic [7:0]  gather_addr;
  logic [31:0] gather_data;
  logic        gather_select;

  srad_gather #(
    .LANES      (LANES),
    .VALUE_BITS (8),
    .SLOT_BITS  (8)
  ) u_gather (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (write_take),
    .in_values   (late_values),
    .in_beat     (write_beat),
    .in_row      (write_row),
    .write_valid (gather_valid),
    .write_addr  (gather_addr),
    .write_data  (gather_data)
  );

  always_ff @(posedge clk) begin
    if (write_take) begin
      gather_select <= write_select;
    end
  end

  // Keep row 0 of each plane, which pass 2 takes from here in the next step
  // instead of reading it. That read would meet the last writes of the same
  // macro at the step boundary.
  logic [8*LANES-1:0] capture [BEATS];
  logic               capture_in;
  logic               capture_out;

  assign capture_in = write_take && write_row == 5'd0;

  always_ff @(posedge clk) begin
    if (capture_in || capture_out) begin
      capture[0] <= late_values;
      for (int i = 1; i < BEATS; i++) begin
        capture[i] <= capture[i-1];
      end
    end
  end

  // Plan the reads of row y+1
  logic               plan_read;
  logic [2:0]         plan_word;
  logic [8*LANES-1:0] plan_lanes;

  srad_beat_plan #(
    .LANES (LANES)
  ) u_plan (
    .beat        (p2_beat),
    .read        (plan_read),
    .word        (plan_word),
    .lane_select (plan_lanes)
  );

  // Configuration of the step in this frame
  logic pass2_q;
  logic b_last_q;
  logic select_q;
  logic pass2_now;
  logic b_last_now;
  logic select_now;

  always_comb begin
    pass2_now  = p2_step_first ? step_pass2 : pass2_q;
    b_last_now = p2_step_first ? step_b_last : b_last_q;
    select_now = p2_step_first ? step_cond_read : select_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass2_q  <= 1'b0;
      b_last_q <= 1'b0;
      select_q <= 1'b0;
    end else if (en && p2_valid) begin
      pass2_q  <= pass2_now;
      b_last_q <= b_last_now;
      select_q <= select_now;
    end
  end

  // Request stage
  logic               request;
  logic               rq_valid;
  logic [1:0]         rq_ce;
  logic [7:0]         rq_addr;
  logic               rq_select;
  logic [8*LANES-1:0] rq_lanes;
  logic [5:0]         rq_row;
  logic [4:0]         rq_beat;
  logic               rq_pass2;
  logic               rq_b_last;

  assign request = p2_valid && pass2_now && plan_read && p2_row != 6'd0 && p2_row != 6'd32;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid  <= 1'b0;
      rq_ce     <= '0;
      rq_select <= 1'b0;
      rq_row    <= '0;
      rq_beat   <= '0;
      rq_pass2  <= 1'b0;
      rq_b_last <= 1'b0;
    end else if (en) begin
      rq_valid  <= p2_valid;
      rq_ce     <= {request && select_now, request && !select_now};
      rq_select <= select_now;
      rq_row    <= p2_row;
      rq_beat   <= p2_beat;
      rq_pass2  <= pass2_now;
      rq_b_last <= b_last_now;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      rq_addr  <= {p2_row[4:0], plan_word};
      rq_lanes <= plan_lanes;
    end
  end

  // Read stage, repeated while the pipeline stands
  logic               s_valid;
  logic [1:0]         s_ce;
  logic [7:0]         s_addr;
  logic               s_select;
  logic [8*LANES-1:0] s_lanes;
  logic [5:0]         s_row;
  logic [4:0]         s_beat;
  logic               s_pass2;
  logic               s_b_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid  <= 1'b0;
      s_ce     <= '0;
      s_select <= 1'b0;
      s_row    <= '0;
      s_beat   <= '0;
      s_pass2  <= 1'b0;
      s_b_last <= 1'b0;
    end else if (en) begin
      s_valid  <= rq_valid;
      s_ce     <= rq_ce;
      s_select <= rq_select;
      s_row    <= rq_row;
      s_beat   <= rq_beat;
      s_pass2  <= rq_pass2;
      s_b_last <= rq_b_last;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s_addr  <= rq_addr;
      s_lanes <= rq_lanes;
    end
  end

  // Macros
  logic [1:0]  read_ce;
  logic [1:0]  write_ce;
  logic [31:0] read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [7:0] read_addr;
    logic       macro_ce;
    logic [7:0] macro_addr;

    assign read_ce[m]  = en ? rq_ce[m] : s_ce[m];
    assign read_addr   = en ? rq_addr : s_addr;
    assign write_ce[m] = gather_valid && gather_select == 1'(m);
    assign macro_ce    = read_ce[m] || write_ce[m];
    assign macro_addr  = write_ce[m] ? gather_addr : read_addr;

    srad_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (write_ce[m]),
      .addr  (macro_addr),
      .wdata (gather_data),
      .rdata (read_data[m])
    );
  end

  // Select the lanes from the word just read and the word before it
  logic [31:0]        read_word;
  logic [31:0]        word_reg;
  logic [8*LANES-1:0] lane_data;

  always_comb begin
    read_word = s_select ? read_data[1] : read_data[0];
    lane_data = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 4; p++) begin
        lane_data[8*l +: 8] = lane_data[8*l +: 8]
                            | ({8{s_lanes[8*l + p]}} & read_word[8*p +: 8])
                            | ({8{s_lanes[8*l + 4 + p]}} & word_reg[8*p +: 8]);
      end
    end
  end

  logic               fc_valid;
  logic [8*LANES-1:0] fc_data;
  logic [5:0]         fc_row;
  logic [4:0]         fc_beat;
  logic               fc_pass2;
  logic               fc_b_last;

  always_ff @(posedge clk) begin
    if (en) begin
      if (s_ce != 2'b00) begin
        word_reg <= read_word;
      end
      fc_data <= lane_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fc_valid  <= 1'b0;
      fc_row    <= '0;
      fc_beat   <= '0;
      fc_pass2  <= 1'b0;
      fc_b_last <= 1'b0;
    end else if (en) begin
      fc_valid  <= s_valid;
      fc_row    <= s_row;
      fc_beat   <= s_beat;
      fc_pass2  <= s_pass2;
      fc_b_last <= s_b_last;
    end
  end

  // Line buffer of row y. Row 0 comes from the capture, rows 1 to 31 from
  // the macro as they are read for the south neighbour.
  logic [8*LANES-1:0] line [BEATS];
  logic [8*LANES-1:0] line_in;

  assign capture_out = en && fc_valid && fc_pass2 && fc_row == 6'd0;
  assign line_in     = (fc_row == 6'd0) ? capture[BEATS-1] : fc_data;

  always_ff @(posedge clk) begin
    if (en && fc_valid) begin
      line[0] <= line_in;
      for (int i = 1; i < BEATS; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // Conductances with face replication
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0] centre_value;
    logic [7:0] east_next;
    logic [7:0] east_value;

    if (l == LANES - 1) begin : g_east_after
      assign east_next = line[BEATS-2][7:0];
    end else begin : g_east_here
      assign east_next = line[BEATS-1][8*(l+1) +: 8];
    end

    always_comb begin
      centre_value = line[BEATS-1][8*l +: 8];
      east_value   = (l == EAST_EDGE && fc_beat == LAST_BEAT) ? centre_value : east_next;
    end

    always_ff @(posedge clk) begin
      if (en) begin
        c_center[8*l +: 8] <= centre_value;
        c_east[8*l +: 8]   <= east_value;
        c_south[8*l +: 8]  <= (fc_row == 6'd32) ? centre_value : fc_data[8*l +: 8];
        c_up[8*l +: 8]     <= fc_b_last ? centre_value : late_values[8*l +: 8];
      end
    end
  end

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  // Checks
  for (genvar m = 0; m < 2; m++) begin : g_check
    one_access: assert property (@(posedge clk) disable iff (!rst_n)
      settled |-> !(read_ce[m] && write_ce[m]));
  end

  capture_order: assert property (@(posedge clk) disable iff (!rst_n)
    settled |-> !(capture_in && capture_out));

  conductance_ready: assert property (@(posedge clk) disable iff (!rst_n)
    settled && en && fc_valid && fc_pass2 && fc_row != 6'd0 && !fc_b_last |-> late_valid);

endmodule
