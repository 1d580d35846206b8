// Line buffers and window of one pass

module srad_window_pass #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                en,

  // Beat of row y+1 with the upper and lower neighbours of row y
  input  logic                shift,
  input  logic                window,
  input  logic [12*LANES-1:0] centre_in,
  input  logic [12*LANES-1:0] up_in,
  input  logic [12*LANES-1:0] down_in,
  input  logic                first_row,
  input  logic                last_row,
  input  logic                first_beat,
  input  logic                last_beat,
  input  logic                down_face,
  input  logic                up_face,

  // Row y at this beat, before the shift
  output logic [12*LANES-1:0] row_tap,

  // Window
  output logic                out_valid,
  output logic [12*LANES-1:0] center,
  output logic [12*LANES-1:0] west,
  output logic [12*LANES-1:0] east,
  output logic [12*LANES-1:0] north,
  output logic [12*LANES-1:0] south,
  output logic [12*LANES-1:0] down,
  output logic [12*LANES-1:0] up
);

  localparam int BEATS     = (32 + LANES - 1) / LANES;
  localparam int EAST_EDGE = 31 - (BEATS - 1) * LANES;

  // Line buffers of rows y and y-1. Entry 0 is the last beat shifted in,
  // so row y at the beat in hand sits at BEATS-1 and row y-1 at 2*BEATS-1.
  logic [12*LANES-1:0] line [2*BEATS];

  always_ff @(posedge clk) begin
    if (en && shift) begin
      line[0] <= centre_in;
      for (int i = 1; i < 2 * BEATS; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  assign row_tap = line[BEATS-1];

  // Form the window with face replication
  logic [11:0] centre_value [LANES];
  logic [11:0] west_value   [LANES];
  logic [11:0] east_value   [LANES];
  logic [11:0] north_value  [LANES];
  logic [11:0] south_value  [LANES];
  logic [11:0] down_value   [LANES];
  logic [11:0] up_value     [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [11:0] west_next;
    logic [11:0] east_next;

    // Take west and east from this beat, or from the beats on either side
    if (l == 0) begin : g_west_before
      assign west_next = line[BEATS][12*(LANES-1) +: 12];
    end else begin : g_west_here
      assign west_next = line[BEATS-1][12*(l-1) +: 12];
    end

    if (l == LANES - 1) begin : g_east_after
      assign east_next = line[BEATS-2][11:0];
    end else begin : g_east_here
      assign east_next = line[BEATS-1][12*(l+1) +: 12];
    end

    always_comb begin
      centre_value[l] = line[BEATS-1][12*l +: 12];
      west_value[l]   = (l == 0 && first_beat) ? centre_value[l] : west_next;
      east_value[l]   = (l == EAST_EDGE && last_beat) ? centre_value[l] : east_next;
      north_value[l]  = first_row ? centre_value[l] : line[2*BEATS-1][12*l +: 12];
      south_value[l]  = last_row ? centre_value[l] : centre_in[12*l +: 12];
      down_value[l]   = down_face ? centre_value[l] : down_in[12*l +: 12];
      up_value[l]     = up_face ? centre_value[l] : up_in[12*l +: 12];
    end

    always_ff @(posedge clk) begin
      if (en) begin
        center[12*l +: 12] <= centre_value[l];
        west[12*l +: 12]   <= west_value[l];
        east[12*l +: 12]   <= east_value[l];
        north[12*l +: 12]  <= north_value[l];
        south[12*l +: 12]  <= south_value[l];
        down[12*l +: 12]   <= down_value[l];
        up[12*l +: 12]     <= up_value[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (en) begin
      out_valid <= window;
    end
  end

endmodule
