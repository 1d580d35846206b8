// Partition link receiver

module srad_link_rx #(
  parameter int LANES = srad_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Link
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [12*LANES-1:0]   in_voxels,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [8:0]            in_planes,
  input  logic [7:0]            in_step,
  input  logic [71:0]           in_k1,
  input  logic [71:0]           in_k2,

  // Beats to the plane ring
  output logic                  beat_valid,
  output logic [12*LANES-1:0]   beat_voxels,
  output logic                  beat_first,
  output logic                  beat_last,
  input  logic                  beat_take,
  output logic [8:0]            header_planes,
  output logic [7:0]            header_step,
  output logic [71:0]           header_k1,
  output logic [71:0]           header_k2
);

  localparam int WIDTH = 12 * LANES + 2;

  logic accept;

  assign accept = in_valid && in_ready;

  // Input register
  logic             input_valid;
  logic [WIDTH-1:0] input_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_beat <= {in_first, in_last, in_voxels};
    end
  end

  // Only one first beat can be held at a time, since volumes are hundreds
  // of beats apart, so one header register serves.
  always_ff @(posedge clk) begin
    if (accept && in_first) begin
      header_planes <= in_planes;
      header_step   <= in_step;
      header_k1     <= in_k1;
      header_k2     <= in_k2;
    end
  end

  // Skid buffer of two beats
  logic [WIDTH-1:0] skid [2];
  logic [1:0]       skid_count;
  logic             skid_read;
  logic             skid_write;
  logic             skid_pop;
  logic             skid_push;
  logic [1:0]       skid_count_next;
  logic [1:0]       held_next;

  // Offer the oldest beat, from the buffer or else from the input register
  always_comb begin
    beat_valid = (skid_count != 2'd0) || input_valid;
    {beat_first, beat_last, beat_voxels} = (skid_count != 2'd0) ? skid[skid_read] : input_beat;
  end

  // Move the input register into the buffer unless it was taken directly
  always_comb begin
    skid_pop        = beat_take && (skid_count != 2'd0);
    skid_push       = input_valid && !(beat_take && skid_count == 2'd0);
    skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
    held_next       = skid_count_next + 2'(accept);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      if (skid_push) begin
        skid_write <= !skid_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid[skid_write] <= input_beat;
    end
  end

  // The ready is a register, so it is lowered once two beats are held and
  // a beat accepted in the meantime still finds room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= held_next <= 2'd1;
    end
  end

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  // Checks
  overflow: assert property (@(posedge clk) disable iff (!rst_n)
    settled |-> !(skid_count == 2'd2 && skid_push && !skid_pop));

  take_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    settled && beat_take |-> beat_valid);

endmodule
