// Input stream slice and framing

module srad_axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        accept_enable,
  input  logic        accept_enable_next,
  input  logic        flush,

  // Input stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  // Committed configuration
  input  logic        cfg_fixed_scale,
  input  logic [8:0]  cfg_planes,
  input  logic [7:0]  cfg_step,
  input  logic [15:0] cfg_scale_init,
  input  logic [31:0] cfg_sched,
  input  logic [4:0]  cfg_box_x0,
  input  logic [4:0]  cfg_box_x1,
  input  logic [4:0]  cfg_box_y0,
  input  logic [4:0]  cfg_box_y1,
  input  logic [8:0]  cfg_box_z0,
  input  logic [8:0]  cfg_box_z1,

  // Framed beats
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [47:0] beat_voxels,
  output logic [7:0]  beat_index,
  output logic [8:0]  beat_plane,
  output logic        beat_first,
  output logic        beat_end,
  output logic        beat_pad,
  output logic        beat_drain,

  // Snapshot of the open volume
  output logic        snap_fixed_scale,
  output logic [8:0]  snap_planes,
  output logic [7:0]  snap_step,
  output logic [15:0] snap_scale_init,
  output logic [31:0] snap_sched,
  output logic [4:0]  snap_box_x0,
  output logic [4:0]  snap_box_x1,
  output logic [4:0]  snap_box_y0,
  output logic [4:0]  snap_box_y1,
  output logic [8:0]  snap_box_z0,
  output logic [8:0]  snap_box_z1,

  // Events
  output logic        frame_error,
  output logic        volume_opened
);

  logic        head_valid;
  logic [47:0] head_voxels;
  logic        head_last;
  logic        head_user;
  logic        spare_valid;
  logic [47:0] spare_voxels;
  logic        spare_last;
  logic        spare_user;
  logic [47:0] in_voxels;
  logic        unused_slot_bits;
  logic        accept;
  logic        pop;
  logic [1:0]  entries_next;

  logic        open;
  logic        padding;
  logic [7:0]  count_beat;
  logic [8:0]  count_plane;
  logic        out_free;
  logic        emit;
  logic        emit_pad;
  logic        open_now;
  logic        drop;
  logic        cut_short;
  logic        last_of_plane;
  logic        last_of_volume;
  logic        tlast_wrong;
  logic        draining;
  logic        drain_start;
  logic        drain_end;
  logic        discard;

  // Keep the 12 voxel bits of each slot
  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign in_voxels[12*i +: 12] = s_axis_tdata[16*i +: 12];
  end

  assign unused_slot_bits = ^{s_axis_tdata[63:60], s_axis_tdata[47:44], s_axis_tdata[31:28],
                              s_axis_tdata[15:12]};

  // Decide what the head beat does this cycle
  // A tuser beat that arrives in an open volume stays at the head while the
  // volume is padded with zero beats, and then opens the next volume.
  assign out_free       = !beat_valid || beat_ready;
  assign last_of_plane  = count_beat == 8'd255;
  assign last_of_volume = last_of_plane && count_plane == snap_planes;

  always_comb begin
    emit      = 1'b0;
    emit_pad  = 1'b0;
    open_now  = 1'b0;
    drop      = 1'b0;
    cut_short = 1'b0;
    pop       = 1'b0;
    if (draining) begin
      if (head_valid && !head_user) begin
        emit = out_free;
        pop  = out_free;
      end
    end else if (accept_enable) begin
      if (padding) begin
        emit_pad = out_free;
      end else if (head_valid) begin
        if (!open && !head_user) begin
          drop = 1'b1;
          pop  = 1'b1;
        end else if (!open) begin
          open_now = out_free;
          emit     = out_free;
          pop      = out_free;
        end else if (head_user) begin
          cut_short = 1'b1;
        end else begin
          emit = out_free;
          pop  = out_free;
        end
      end
    end
  end

  assign tlast_wrong = emit && (head_last != (open_now ? 1'b0 : last_of_plane));

  // Drain the open volume into the statistics at power-down
  // Beats that the port accepted before s_axis_tready fell can still sit in
  // the slice when staging is flushed. They are framed for the statistics
  // alone, so a volume whose last beat was accepted is measured. A cut-short
  // or padded volume is never measured and is dropped at once.
  assign drain_start = flush && open && !padding;
  assign drain_end   = draining && !(head_valid && !head_user && open);
  assign discard     = (flush && !drain_start) || drain_end;

  always_ff @(posedge clk) begin
    if (!rst_n)
      draining <= 1'b0;
    else if (drain_start)
      draining <= 1'b1;
    else if (drain_end)
      draining <= 1'b0;
  end

  // Buffer two input beats behind a registered ready
  assign accept       = s_axis_tvalid && s_axis_tready;
  assign entries_next = 2'(head_valid) + 2'(spare_valid) + 2'(accept) - 2'(pop);

  // Drop the ready on the reset pin itself, a cycle before the rest of the
  // top sees its registered copy, so no beat is accepted during rst_n
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n || flush)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= accept_enable_next && entries_next < 2'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid  <= spare_valid || accept;
        spare_valid <= spare_valid && accept;
      end else if (accept) begin
        head_valid  <= 1'b1;
        spare_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_voxels  <= '0;
      head_last    <= 1'b0;
      head_user    <= 1'b0;
      spare_voxels <= '0;
      spare_last   <= 1'b0;
      spare_user   <= 1'b0;
    end else begin
      if (pop && spare_valid) begin
        head_voxels <= spare_voxels;
        head_last   <= spare_last;
        head_user   <= spare_user;
      end else if (accept && (pop || !head_valid)) begin
        head_voxels <= in_voxels;
        head_last   <= s_axis_tlast;
        head_user   <= s_axis_tuser;
      end
      if (accept && head_valid && !(pop && !spare_valid)) begin
        spare_voxels <= in_voxels;
        spare_last   <= s_axis_tlast;
        spare_user   <= s_axis_tuser;
      end
    end
  end

  // Count the volume and take the snapshot at its tuser beat
  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      open        <= 1'b0;
      padding     <= 1'b0;
      count_beat  <= '0;
      count_plane <= '0;
    end else begin
      if (open_now) begin
        open        <= 1'b1;
        count_beat  <= 8'd1;
        count_plane <= '0;
      end else if (emit || emit_pad) begin
        count_beat <= count_beat + 8'd1;
        if (last_of_plane)
          count_plane <= count_plane + 9'd1;
        if (last_of_volume) begin
          open    <= 1'b0;
          padding <= 1'b0;
        end
      end
      if (cut_short)
        padding <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_fixed_scale <= 1'b0;
      snap_planes      <= 9'd15;
      snap_step        <= 8'd32;
      snap_scale_init  <= 16'h2000;
      snap_sched       <= 32'h8080_8080;
      snap_box_x0      <= 5'd0;
      snap_box_x1      <= 5'd31;
      snap_box_y0      <= 5'd0;
      snap_box_y1      <= 5'd31;
      snap_box_z0      <= 9'd0;
      snap_box_z1      <= 9'd511;
    end else if (open_now) begin
      snap_fixed_scale <= cfg_fixed_scale;
      snap_planes      <= cfg_planes;
      snap_step        <= cfg_step;
      snap_scale_init  <= cfg_scale_init;
      snap_sched       <= cfg_sched;
      snap_box_x0      <= cfg_box_x0;
      snap_box_x1      <= cfg_box_x1;
      snap_box_y0      <= cfg_box_y0;
      snap_box_y1      <= cfg_box_y1;
      snap_box_z0      <= cfg_box_z0;
      snap_box_z1      <= cfg_box_z1;
    end
  end

  // Present the framed beat
  // A beat still waiting here at power-down is kept for the drain
  always_ff @(posedge clk) begin
    if (!rst_n || (flush && !drain_start)) begin
      beat_valid  <= 1'b0;
      beat_voxels <= '0;
      beat_index  <= '0;
      beat_plane  <= '0;
      beat_first  <= 1'b0;
      beat_end    <= 1'b0;
      beat_pad    <= 1'b0;
      beat_drain  <= 1'b0;
    end else begin
      if (out_free) begin
        beat_valid  <= emit || emit_pad;
        beat_voxels <= emit ? head_voxels : 48'd0;
        beat_index  <= open_now ? 8'd0 : count_beat;
        beat_plane  <= open_now ? 9'd0 : count_plane;
        beat_first  <= open_now;
        beat_end    <= !open_now && last_of_volume;
        beat_pad    <= emit_pad;
      end
      if (drain_start)
        beat_drain <= 1'b1;
      else if (out_free)
        beat_drain <= draining;
    end
  end

  // Report events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_error   <= 1'b0;
      volume_opened <= 1'b0;
    end else begin
      frame_error   <= drop || tlast_wrong || cut_short;
      volume_opened <= open_now;
    end
  end

endmodule
