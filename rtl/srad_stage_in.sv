// Input staging

module srad_stage_in
  import srad_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,

  // Framed beats
  input  logic                   beat_valid,
  output logic                   beat_ready,
  input  logic [47:0]            beat_voxels,
  input  logic [7:0]             beat_index,
  input  logic                   beat_first,
  input  logic                   beat_end,

  // Snapshot of the open volume
  input  logic                   snap_fixed_scale,
  input  logic [8:0]             snap_planes,
  input  logic [7:0]             snap_step,
  input  logic [15:0]            snap_scale_init,
  input  logic [31:0]            snap_sched,

  // Measured scale
  input  logic                   scale_ready,
  input  logic [15:0]            measured,
  input  logic                   measured_valid,

  // Schedule
  output logic                   sched_start,
  output logic [8:0]             sched_planes,
  output logic [7:0]             sched_step,
  output logic [15:0]            sched_scale_init,
  output logic                   sched_fixed_scale,
  output logic [31:0]            sched_sched,
  output logic [15:0]            sched_base,
  output logic                   sched_base_measured,
  input  logic                   sched_busy,
  input  logic                   header_valid,
  output logic                   header_taken,

  // Link to the first partition
  output logic                   link_valid,
  input  logic                   link_ready,
  output logic [12*LANES-1:0]    link_voxels,
  output logic                   link_first,
  output logic                   link_last
);

  localparam int BEATS_PER_ROW   = (32 + LANES - 1) / LANES;
  localparam int BEATS_PER_PLANE = 32 * BEATS_PER_ROW;
  localparam bit ROW_SPLIT       = (32 % LANES) != 0;
  localparam int QUEUE_SLOTS     = LANES + 3;
  localparam int FIFO_DEPTH      = 4;
  localparam int QUEUE_BITS      = $clog2(QUEUE_SLOTS);

  // Buffer state and the snapshot of each staged plane
  logic        write_select;
  logic        read_select;
  logic [1:0]  occupied;
  logic [1:0]  filled;
  logic [1:0]  volume_first;
  logic [1:0]  header_started;
  logic [1:0]  base_known;
  logic [8:0]  meta_planes [2];
  logic [7:0]  meta_step [2];
  logic [15:0] meta_scale_init [2];
  logic        meta_fixed_scale [2];
  logic [31:0] meta_sched [2];
  logic [15:0] meta_base [2];
  logic        meta_base_measured [2];

  logic        take;
  logic [1:0]  header_pending;
  logic        start_older;
  logic        start_newer;
  logic        sched_select;

  // Macro ports
  logic        ram_ce [2];
  logic        ram_we [2];
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_rdata [2];
  logic [1:0]  write_hit;
  logic [1:0]  read_hit;

  // Reader
  logic        read_active;
  logic [7:0]  read_address;
  logic        read_volume_first;
  logic        read_start;
  logic        read_issue;
  logic        data_valid;
  logic        data_buffer;
  logic        data_first_word;
  logic        data_volume_first;

  // Word FIFO
  logic [47:0] fifo_voxels [FIFO_DEPTH];
  logic        fifo_first_word [FIFO_DEPTH];
  logic        fifo_volume_first [FIFO_DEPTH];
  logic [1:0]  fifo_write_ptr;
  logic [1:0]  fifo_read_ptr;
  logic [2:0]  fifo_count;
  logic        fifo_pop;

  // Voxel queue and beat former
  logic [11:0] queue [QUEUE_SLOTS];
  logic [11:0] word_voxel [4];
  logic [3:0]  queue_count;
  logic [3:0]  take_count;
  logic [3:0]  kept_count;
  logic [5:0]  row_left;
  logic [10:0] plane_beat;
  logic        next_volume_first;
  logic        form;
  logic [12*LANES-1:0] formed_voxels;
  logic        formed_first;
  logic        formed_last;

  // Link slice
  logic        spare_valid;
  logic [12*LANES-1:0] spare_voxels;
  logic        spare_first;
  logic        spare_last;

  // Write a beat into the plane being filled
  // The last beat of a volume waits for the divider to be free, so that the
  // next volume's base scale is never lost.
  assign beat_ready = !filled[write_select] && (scale_ready || !beat_end);
  assign take       = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_select <= 1'b0;
      occupied     <= '0;
      filled       <= '0;
      volume_first <= '0;
      base_known   <= '0;
    end else begin
      if (take && beat_index == 8'd0) begin
        occupied[write_select]     <= 1'b1;
        volume_first[write_select] <= beat_first;
      end
      if (take && beat_index == 8'd255) begin
        filled[write_select] <= 1'b1;
        write_select         <= !write_select;
      end
      if (read_issue && read_address == 8'd255) begin
        occupied[read_select] <= 1'b0;
        filled[read_select]   <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (take && beat_first && write_select == 1'(b))
          base_known[b] <= scale_ready;
        else if (volume_first[b] && scale_ready)
          base_known[b] <= 1'b1;
      end
    end
  end

  // Capture the snapshot and the base scale of a volume's first plane
  // A base that is not ready yet is taken when the divider finishes the
  // volume before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        meta_planes[b]        <= '0;
        meta_step[b]          <= '0;
        meta_scale_init[b]    <= '0;
        meta_fixed_scale[b]   <= 1'b0;
        meta_sched[b]         <= '0;
        meta_base[b]          <= '0;
        meta_base_measured[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (take && beat_first && write_select == 1'(b)) begin
          meta_planes[b]      <= snap_planes;
          meta_step[b]        <= snap_step;
          meta_scale_init[b]  <= snap_scale_init;
          meta_fixed_scale[b] <= snap_fixed_scale;
          meta_sched[b]       <= snap_sched;
        end
        if ((take && beat_first && write_select == 1'(b)) || (volume_first[b] && !base_known[b])) begin
          meta_base[b]          <= measured;
          meta_base_measured[b] <= measured_valid;
        end
      end
    end
  end

  // Start the schedule of the oldest volume still without one
  for (genvar b = 0; b < 2; b++) begin : g_pending
    assign header_pending[b] = occupied[b] && volume_first[b] && !header_started[b];
  end

  assign start_older  = header_pending[read_select] && base_known[read_select];
  assign start_newer  = !header_pending[read_select] && header_pending[!read_select]
                        && base_known[!read_select];
  assign sched_start  = !sched_busy && !header_valid && (start_older || start_newer);
  assign sched_select = start_older ? read_select : !read_select;

  assign sched_planes        = meta_planes[sched_select];
  assign sched_step          = meta_step[sched_select];
  assign sched_scale_init    = meta_scale_init[sched_select];
  assign sched_fixed_scale   = meta_fixed_scale[sched_select];
  assign sched_sched         = meta_sched[sched_select];
  assign sched_base          = meta_base[sched_select];
  assign sched_base_measured = meta_base_measured[sched_select];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      header_started <= '0;
    end else begin
      if (sched_start)
        header_started[sched_select] <= 1'b1;
      if (take && beat_index == 8'd0)
        header_started[write_select] <= 1'b0;
    end
  end

  // Read a filled plane once its volume's header is ready
  assign read_start = !read_active && filled[read_select]
                      && (!volume_first[read_select]
                          || (header_valid && header_started[read_select]));
  assign read_issue = read_active && fifo_count + 3'(data_valid) < 3'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_select       <= 1'b0;
      read_active       <= 1'b0;
      read_address      <= '0;
      read_volume_first <= 1'b0;
      data_valid        <= 1'b0;
      data_buffer       <= 1'b0;
      data_first_word   <= 1'b0;
      data_volume_first <= 1'b0;
    end else begin
      if (read_start) begin
        read_active       <= 1'b1;
        read_address      <= '0;
        read_volume_first <= volume_first[read_select];
      end else if (read_issue) begin
        read_address <= read_address + 8'd1;
        if (read_address == 8'd255) begin
          read_active <= 1'b0;
          read_select <= !read_select;
        end
      end
      data_valid        <= read_issue;
      data_buffer       <= read_select;
      data_first_word   <= read_address == 8'd0;
      data_volume_first <= read_volume_first;
    end
  end

  // Drive the two macros, written and read by plane in turn
  for (genvar b = 0; b < 2; b++) begin : g_port
    assign write_hit[b] = take && write_select == 1'(b);
    assign read_hit[b]  = read_issue && read_select == 1'(b);
    assign ram_ce[b]    = write_hit[b] || read_hit[b];
    assign ram_we[b]    = write_hit[b];
    assign ram_addr[b]  = write_hit[b] ? beat_index : read_address;
  end

  srad_sram_256x64 u_buffer0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata ({16'd0, beat_voxels}),
    .rdata (ram_rdata[0])
  );

  srad_sram_256x64 u_buffer1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata ({16'd0, beat_voxels}),
    .rdata (ram_rdata[1])
  );

  // Queue the read words
  // A read is issued only with room for it counted, so the FIFO never
  // refuses the data that comes back a cycle later.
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
        fifo_voxels[i]       <= '0;
        fifo_first_word[i]   <= 1'b0;
        fifo_volume_first[i] <= 1'b0;
      end
    end else if (data_valid) begin
      fifo_voxels[fifo_write_ptr]       <= ram_rdata[data_buffer][47:0];
      fifo_first_word[fifo_write_ptr]   <= data_first_word;
      fifo_volume_first[fifo_write_ptr] <= data_volume_first;
    end
  end

  // Form link beats of LANES voxels from the four voxels of each word
  // A row of 32 voxels ends on a short beat when LANES does not divide it.
  assign take_count    = ROW_SPLIT && row_left < 6'(LANES) ? 4'(row_left) : 4'(LANES);
  assign form          = queue_count >= take_count && !spare_valid;
  assign kept_count    = form ? queue_count - take_count : queue_count;
  assign fifo_pop      = fifo_count != 3'd0 && kept_count + 4'd4 <= 4'(QUEUE_SLOTS);
  assign formed_first  = plane_beat == 11'd0 && next_volume_first;
  assign formed_last   = plane_beat == 11'(BEATS_PER_PLANE - 1);

  for (genvar j = 0; j < 4; j++) begin : g_word
    assign word_voxel[j] = fifo_voxels[fifo_read_ptr][12*j +: 12];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign formed_voxels[12*l +: 12] = 4'(l) < take_count ? queue[l] : 12'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_count       <= '0;
      row_left          <= 6'd32;
      plane_beat        <= '0;
      next_volume_first <= 1'b0;
      for (int i = 0; i < QUEUE_SLOTS; i++)
        queue[i] <= '0;
    end else begin
      for (int i = 0; i < QUEUE_SLOTS; i++) begin
        if (fifo_pop && 4'(i) >= kept_count && 4'(i) < kept_count + 4'd4)
          queue[i] <= word_voxel[2'(4'(i) - kept_count)];
        else if (form && 4'(i) + take_count < 4'(QUEUE_SLOTS))
          queue[i] <= queue[QUEUE_BITS'(4'(i) + take_count)];
      end
      queue_count <= kept_count + (fifo_pop ? 4'd4 : 4'd0);
      if (fifo_pop && fifo_first_word[fifo_read_ptr])
        next_volume_first <= fifo_volume_first[fifo_read_ptr];
      if (form) begin
        row_left   <= row_left == 6'(take_count) ? 6'd32 : row_left - 6'(take_count);
        plane_beat <= formed_last ? 11'd0 : plane_beat + 11'd1;
      end
    end
  end

  // Present beats to the link through a two-entry slice
  // link_ready only steers the slice, so its path from the partition stays
  // short.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      link_valid   <= 1'b0;
      link_voxels  <= '0;
      link_first   <= 1'b0;
      link_last    <= 1'b0;
      spare_valid  <= 1'b0;
      spare_voxels <= '0;
      spare_first  <= 1'b0;
      spare_last   <= 1'b0;
    end else if (link_ready || !link_valid) begin
      if (spare_valid) begin
        link_valid  <= 1'b1;
        link_voxels <= spare_voxels;
        link_first  <= spare_first;
        link_last   <= spare_last;
        spare_valid <= 1'b0;
      end else begin
        link_valid  <= form;
        link_voxels <= formed_voxels;
        link_first  <= formed_first;
        link_last   <= formed_last;
      end
    end else if (form) begin
      spare_valid  <= 1'b1;
      spare_voxels <= formed_voxels;
      spare_first  <= formed_first;
      spare_last   <= formed_last;
    end
  end

  assign header_taken = link_valid && link_ready && link_first;

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  // Check single access, header timing and the link rules
  for (genvar b = 0; b < 2; b++) begin : g_check
    a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
      settled |-> !(write_hit[b] && read_hit[b]));
  end
  a_header_with_first: assert property (@(posedge clk) disable iff (!rst_n)
    settled && (link_valid && link_first) |-> header_valid);
  a_link_held: assert property (@(posedge clk) disable iff (!rst_n)
    settled && (link_valid && !link_ready && !flush) |=> (link_valid && $stable({link_voxels, link_first, link_last})));
  a_fifo_bound: assert property (@(posedge clk) disable iff (!rst_n)
    settled |-> fifo_count + 3'(data_valid) <= 3'(FIFO_DEPTH));
  a_queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
    settled |-> queue_count <= 4'(QUEUE_SLOTS));
  a_write_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    settled && take |-> (beat_index == 8'd0 || occupied[write_select]));

endmodule
