// Beat to word plan

module srad_beat_plan #(
  parameter int LANES = 2
) (
  input  logic [4:0]         beat,
  output logic               read,
  output logic [2:0]         word,
  output logic [8*LANES-1:0] lane_select
);

  // Lane l of beat k holds voxel x = k*LANES + l, and the beat reads the
  // word of its last voxel unless an earlier beat of the row already has.
  // A voxel of the word before that comes from the word register. The
  // one-hot select per lane counts slots 0 to 3 of the word just read and
  // then slots 0 to 3 of the word register. A lane past x = 31 selects
  // nothing, so it carries 0.
  logic [5:0] first_x;
  logic [5:0] last_x;
  logic [5:0] before_x;
  logic [2:0] before_word;
  logic [5:0] lane_x [LANES];

  always_comb begin
    first_x  = 6'(beat * LANES);
    last_x   = first_x + 6'(LANES - 1);
    before_x = first_x - 6'd1;
    if (last_x > 6'd31) begin
      last_x = 6'd31;
    end
    before_word = 3'(before_x >> 2);
    word = last_x[4:2];
    read = (beat == 5'd0) || (word != before_word);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0] select;

    assign lane_x[l] = first_x + 6'(l);

    always_comb begin
      select = '0;
      if (lane_x[l] <= 6'd31) begin
        if (read && lane_x[l][4:2] == last_x[4:2]) begin
          select[{1'b0, lane_x[l][1:0]}] = 1'b1;
        end else begin
          select[{1'b1, lane_x[l][1:0]}] = 1'b1;
        end
      end
    end

    assign lane_select[8*l +: 8] = select;
  end

endmodule
