// Output staging

module srad_stage_out
  import srad_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  // Link from the last partition
  input  logic                link_valid,
  output logic                link_ready,
  input  logic [12*LANES-1:0] link_voxels,
  input  logic                link_first,
  input  logic                link_last,
  input  logic [8:0]          link_planes,

  // Words for the output slice
  output logic                word_valid,
  input  logic                word_ready,
  output logic [63:0]         word_data,
  output logic                word_first,
  output logic                word_last,
  output logic                word_volume_end
);

  localparam int BEATS_PER_ROW   = (32 + LANES - 1) / LANES;
  localparam int BEATS_PER_PLANE = 32 * BEATS_PER_ROW;
  localparam bit ROW_SPLIT       = (32 % LANES) != 0;
  localparam int GATHER_SLOTS    = LANES + 3;
  localparam int FIFO_DEPTH      = 4;
  localparam int LANE_BITS       = LANES > 1 ? $clog2(LANES) : 1;

  // Beat side
  logic        accept;
  logic [5:0]  row_left;
  logic [10:0] plane_beat;
  logic [10:0] plane_beat_next;
  logic        beat_select;
  logic        beat_select_next;
  logic        plane_end;
  logic [3:0]  voxel_count;
  logic [1:0]  taken;
  logic [1:0]  taken_next;
  logic [8:0]  volume_planes;
  logic [8:0]  plane_index;
  logic [8:0]  current_planes;
  logic [8:0]  current_index;
  logic [1:0]  volume_first;
  logic [1:0]  volume_last;

  // Gather and write side
  logic [11:0] link_lane [2**LANE_BITS];
  logic [11:0] gather [GATHER_SLOTS];
  logic [3:0]  gather_count;
  logic [3:0]  kept_count;
  logic        emit;
  logic [63:0] emit_word;
  logic        word_select;
  logic [7:0]  word_index;
  logic [1:0]  filled;

  // Macro ports
  logic        ram_ce [2];
  logic        ram_we [2];
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_rdata [2];
  logic [1:0]  write_hit;
  logic [1:0]  read_hit;

  // Reader
  logic        read_select;
  logic        read_active;
  logic [7:0]  read_address;
  logic        read_issue;
  logic        read_done;
  logic        data_valid;
  logic        data_buffer;
  logic        data_first;
  logic        data_last;
  logic        data_volume_end;

  // Word FIFO
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic        fifo_first [FIFO_DEPTH];
  logic        fifo_last [FIFO_DEPTH];
  logic        fifo_volume_end [FIFO_DEPTH];
  logic [1:0]  fifo_write_ptr;
  logic [1:0]  fifo_read_ptr;
  logic [2:0]  fifo_count;
  logic        fifo_pop;

  // Count the beats of each row and plane
  assign accept      = link_valid && link_ready;
  assign voxel_count = ROW_SPLIT && row_left < 6'(LANES) ? 4'(row_left) : 4'(LANES);
  assign plane_end   = plane_beat == 11'(BEATS_PER_PLANE - 1);

  assign current_planes = link_first ? link_planes : volume_planes;
  assign current_index  = link_first ? 9'd0 : plane_index;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      row_left      <= 6'd32;
      plane_beat    <= '0;
      beat_select   <= 1'b0;
      volume_planes <= '0;
      plane_index   <= '0;
      volume_first  <= '0;
      volume_last   <= '0;
    end else if (accept) begin
      row_left    <= row_left == 6'(voxel_count) ? 6'd32 : row_left - 6'(voxel_count);
      plane_beat  <= plane_beat_next;
      beat_select <= beat_select_next;
      if (plane_beat == 11'd0) begin
        volume_planes             <= current_planes;
        plane_index               <= current_index + 9'd1;
        volume_first[beat_select] <= link_first;
        volume_last[beat_select]  <= current_index == current_planes;
      end
    end
  end

  // Offer a beat only where the plane it belongs to has a buffer
  assign plane_beat_next  = accept ? (plane_end ? 11'd0 : plane_beat + 11'd1) : plane_beat;
  assign beat_select_next = accept && plane_end ? !beat_select : beat_select;

  for (genvar b = 0; b < 2; b++) begin : g_taken
    assign taken_next[b] = (taken[b] || (accept && plane_beat == 11'd0 && beat_select == 1'(b)))
                           && !(read_done && read_select == 1'(b));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      taken      <= '0;
      link_ready <= 1'b0;
    end else begin
      taken      <= taken_next;
      link_ready <= plane_beat_next != 11'd0 || !taken_next[beat_select_next];
    end
  end

  // Gather voxels into words of four
  assign emit       = gather_count >= 4'd4;
  assign kept_count = emit ? gather_count - 4'd4 : gather_count;

  for (genvar l = 0; l < 2**LANE_BITS; l++) begin : g_lane
    if (l < LANES) begin : g_used
      assign link_lane[l] = link_voxels[12*l +: 12];
    end else begin : g_spare
      assign link_lane[l] = 12'd0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign emit_word[16*i +: 16] = {4'd0, gather[i]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      gather_count <= '0;
      for (int i = 0; i < GATHER_SLOTS; i++)
        gather[i] <= '0;
    end else begin
      for (int i = 0; i < GATHER_SLOTS; i++) begin
        if (accept && 4'(i) >= kept_count && 4'(i) < kept_count + voxel_count)
          gather[i] <= link_lane[LANE_BITS'(4'(i) - kept_count)];
        else if (emit && i + 4 < GATHER_SLOTS)
          gather[i] <= gather[i + 4];
      end
      gather_count <= kept_count + (accept ? voxel_count : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      word_select <= 1'b0;
      word_index  <= '0;
      filled      <= '0;
    end else begin
      if (emit) begin
        word_index <= word_index + 8'd1;
        if (word_index == 8'd255) begin
          filled[word_select] <= 1'b1;
          word_select         <= !word_select;
        end
      end
      if (read_done)
        filled[read_select] <= 1'b0;
    end
  end

  // Read each filled plane out in order
  assign read_issue = read_active && fifo_count + 3'(data_valid) < 3'(FIFO_DEPTH);
  assign read_done  = read_issue && read_address == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_select     <= 1'b0;
      read_active     <= 1'b0;
      read_address    <= '0;
      data_valid      <= 1'b0;
      data_buffer     <= 1'b0;
      data_first      <= 1'b0;
      data_last       <= 1'b0;
      data_volume_end <= 1'b0;
    end else begin
      if (!read_active && filled[read_select]) begin
        read_active  <= 1'b1;
        read_address <= '0;
      end else if (read_issue) begin
        read_address <= read_address + 8'd1;
        if (read_done) begin
          read_active <= 1'b0;
          read_select <= !read_select;
        end
      end
      data_valid      <= read_issue;
      data_buffer     <= read_select;
      data_first      <= read_address == 8'd0 && volume_first[read_select];
      data_last       <= read_address == 8'd255;
      data_volume_end <= read_address == 8'd255 && volume_last[read_select];
    end
  end

  // Drive the two macros, written and read by plane in turn
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign write_hit[b] = emit && word_select == 1'(b);
    assign read_hit[b]  = read_issue && read_select == 1'(b);
    assign ram_ce[b]    = write_hit[b] || read_hit[b];
    assign ram_we[b]    = write_hit[b];
    assign ram_addr[b]  = write_hit[b] ? word_index : read_address;
  end

  srad_sram_256x64 u_buffer0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (emit_word),
    .rdata (ram_rdata[0])
  );

  srad_sram_256x64 u_buffer1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (emit_word),
    .rdata (ram_rdata[1])
  );

  // Queue the read words for the output slice
  assign fifo_pop        = word_valid && word_ready;
  assign word_valid      = fifo_count != 3'd0;
  assign word_data       = fifo_data[fifo_read_ptr];
  assign word_first      = fifo_first[fifo_read_ptr];
  assign word_last       = fifo_last[fifo_read_ptr];
  assign word_volume_end = fifo_volume_end[fifo_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
      fifo_count     <= '0;
    end else begin
      if (data_valid)
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      if (fifo_pop)
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      fifo_count <= fifo_count + 3'(data_valid) - 3'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_data[i]       <= '0;
        fifo_first[i]      <= 1'b0;
        fifo_last[i]       <= 1'b0;
        fifo_volume_end[i] <= 1'b0;
      end
    end else if (data_valid) begin
      fifo_data[fifo_write_ptr]       <= ram_rdata[data_buffer];
      fifo_first[fifo_write_ptr]      <= data_first;
      fifo_last[fifo_write_ptr]       <= data_last;
      fifo_volume_end[fifo_write_ptr] <= data_volume_end;
    end
  end

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  // Check single access, the gather bound and the partition's framing
  for (genvar b = 0; b < 2; b++) begin : g_check
    a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
      settled |-> !(write_hit[b] && read_hit[b]));
  end
  a_gather_bound: assert property (@(posedge clk) disable iff (!rst_n)
    settled |-> gather_count <= 4'(GATHER_SLOTS));
  a_last_where_counted: assert property (@(posedge clk) disable iff (!rst_n)
    settled && accept |-> link_last == plane_end);
  a_first_at_plane_start: assert property (@(posedge clk) disable iff (!rst_n)
    settled && (accept && link_first) |-> plane_beat == 11'd0);
  a_write_buffer_free: assert property (@(posedge clk) disable iff (!rst_n)
    settled && emit |-> !filled[word_select] && taken[word_select]);

endmodule
