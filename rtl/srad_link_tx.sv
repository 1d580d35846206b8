// Partition link transmitter

module srad_link_tx #(
  parameter int LANES = srad_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Pipeline enable
  output logic                  en,

  // Pass 2 results, with the flags of the beat as it entered the update
  input  logic                  result_valid,
  input  logic [12*LANES-1:0]   result_voxels,
  input  logic                  flag_first,
  input  logic                  flag_last,
  input  logic                  flag_row_end,

  // Header of the next volume to leave
  input  logic [8:0]            next_planes,
  input  logic [7:0]            next_step,
  input  logic [53:0]           next_k1,
  input  logic [53:0]           next_k2,
  output logic                  header_taken,

  // Link
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [12*LANES-1:0]   out_voxels,
  output logic                  out_first,
  output logic                  out_last,
  output logic [8:0]            out_planes,
  output logic [7:0]            out_step,
  output logic [71:0]           out_k1,
  output logic [71:0]           out_k2
);

  localparam int BEATS   = (32 + LANES - 1) / LANES;
  localparam int LATENCY = srad_pkg::UPDATE_LATENCY;
  localparam int WIDTH   = 12 * LANES + 2;

  // Carry the flags through the update
  logic first_now;
  logic last_now;
  logic row_end_now;

  if (LATENCY == 0) begin : g_flags_now
    assign first_now   = flag_first;
    assign last_now    = flag_last;
    assign row_end_now = flag_row_end;
  end else begin : g_flags_line
    logic [LATENCY-1:0] first_line;
    logic [LATENCY-1:0] last_line;
    logic [LATENCY-1:0] row_end_line;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_line   <= '0;
        last_line    <= '0;
        row_end_line <= '0;
      end else if (en) begin
        first_line[0]   <= flag_first;
        last_line[0]    <= flag_last;
        row_end_line[0] <= flag_row_end;
        for (int i = 1; i < LATENCY; i++) begin
          first_line[i]   <= first_line[i-1];
          last_line[i]    <= last_line[i-1];
          row_end_line[i] <= row_end_line[i-1];
        end
      end
    end

    assign first_now   = first_line[LATENCY-1];
    assign last_now    = last_line[LATENCY-1];
    assign row_end_now = row_end_line[LATENCY-1];
  end

  // Clear a lane past x = 31
  logic [12*LANES-1:0] voxels_now;

  always_comb begin
    voxels_now = result_voxels;
    for (int l = 0; l < LANES; l++) begin
      if ((BEATS - 1) * LANES + l > 31 && row_end_now) begin
        voxels_now[12*l +: 12] = '0;
      end
    end
  end

  // Output register and one skid entry. The enable is a register too and
  // falls once both hold a beat, so a beat pushed under the old enable
  // still finds room.
  logic             push;
  logic             head_free;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_beat;
  logic [WIDTH-1:0] push_beat;
  logic             head_load;
  logic [WIDTH-1:0] head_beat;
  logic             out_valid_next;
  logic             skid_valid_next;

  always_comb begin
    push            = en && result_valid;
    push_beat       = {first_now, last_now, voxels_now};
    head_free       = !out_valid || out_ready;
    head_load       = head_free && (skid_valid || push);
    head_beat       = skid_valid ? skid_beat : push_beat;
    out_valid_next  = head_free ? (skid_valid || push) : 1'b1;
    skid_valid_next = head_free ? (skid_valid && push) : (skid_valid || push);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      en         <= 1'b0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      out_voxels <= '0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      en         <= !(out_valid_next && skid_valid_next);
      if (head_load) begin
        {out_first, out_last, out_voxels} <= head_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && !(head_free && !skid_valid)) begin
      skid_beat <= push_beat;
    end
  end

  // Take the header of a volume when its first beat is pushed. The header
  // ports may change under a held beat that is not a first beat, and two
  // first beats are never in the buffer together, so out_ready stays off
  // these enables.
  assign header_taken = push && first_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_planes <= '0;
      out_step   <= '0;
      out_k1     <= '0;
      out_k2     <= '0;
    end else if (header_taken) begin
      out_planes <= next_planes;
      out_step   <= next_step;
      out_k1     <= {18'd0, next_k1};
      out_k2     <= {18'd0, next_k2};
    end
  end

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  // Checks
  overflow: assert property (@(posedge clk) disable iff (!rst_n)
    settled |-> !(push && out_valid && !out_ready && skid_valid));

endmodule
