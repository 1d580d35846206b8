// Word gather for memory writes

module srad_gather #(
  parameter int LANES      = 2,
  parameter int VALUE_BITS = 12,
  parameter int SLOT_BITS  = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [LANES*VALUE_BITS-1:0] in_values,
  input  logic [4:0]                  in_beat,
  input  logic [4:0]                  in_row,
  output logic                        write_valid,
  output logic [7:0]                  write_addr,
  output logic [4*SLOT_BITS-1:0]      write_data
);

  // Place the lanes in their slots. A beat holds at most one voxel of each
  // slot, and it completes the word of the lane that lands in slot 3. Its
  // voxels after that lane start the next word.
  logic [5:0]            lane_x [LANES];
  logic [3:0]            slot_hit;
  logic [3:0]            slot_done;
  logic [VALUE_BITS-1:0] slot_value [4];
  logic                  complete;
  logic [2:0]            complete_word;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_x[l] = 6'(in_beat * LANES + l);
  end

  always_comb begin
    slot_hit      = '0;
    slot_done     = '0;
    complete      = 1'b0;
    complete_word = '0;
    for (int s = 0; s < 4; s++) begin
      slot_value[s] = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_x[l] <= 6'd31 && lane_x[l][1:0] == 2'd3) begin
        complete      = 1'b1;
        complete_word = lane_x[l][4:2];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_x[l] <= 6'd31) begin
        slot_hit[lane_x[l][1:0]]   = 1'b1;
        slot_value[lane_x[l][1:0]] = in_values[VALUE_BITS*l +: VALUE_BITS];
        if (lane_x[l][4:2] == complete_word) begin
          slot_done[lane_x[l][1:0]] = 1'b1;
        end
      end
    end
  end

  // Hold the open word
  logic [VALUE_BITS-1:0] partial [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (in_valid && slot_hit[s]) begin
        partial[s] <= slot_value[s];
      end
    end
  end

  // Register the finished word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_valid && complete;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && complete) begin
      write_addr <= {in_row, complete_word};
      for (int s = 0; s < 4; s++) begin
        write_data[SLOT_BITS*s +: SLOT_BITS] <= SLOT_BITS'(slot_done[s] ? slot_value[s] : partial[s]);
      end
    end
  end

endmodule
