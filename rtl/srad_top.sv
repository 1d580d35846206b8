// Gutteron-SRAD top

module srad_top
  import srad_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Input stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  // Output stream
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Power handshake
  input  logic        pm_pwr_req,
  input  logic        pm_rail_good,
  output logic        pm_rail_en,
  output logic        pm_pwr_ack,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [36:0] scan_in,
  output logic [36:0] scan_out
);

  localparam int VOXEL_WIDTH = 12 * LANES;

  // Registered reset of the clk domain
  logic        clk_rst_n;

  // Ring-side configuration and status
  logic        commit_request;
  logic        commit_busy;
  logic        powered;
  logic [15:0] ring_scale_meas;
  logic [15:0] ring_volumes;
  logic        frame_error_seen;
  logic        abandoned_seen;
  logic        shadow_fixed_scale;
  logic [8:0]  shadow_planes;
  logic [7:0]  shadow_step;
  logic [15:0] shadow_scale_init;
  logic [31:0] shadow_sched;
  logic [4:0]  shadow_box_x0;
  logic [4:0]  shadow_box_x1;
  logic [4:0]  shadow_box_y0;
  logic [4:0]  shadow_box_y1;
  logic [8:0]  shadow_box_z0;
  logic [8:0]  shadow_box_z1;

  // Committed configuration
  logic        cfg_fixed_scale;
  logic [8:0]  cfg_planes;
  logic [7:0]  cfg_step;
  logic [15:0] cfg_scale_init;
  logic [31:0] cfg_sched;
  logic [4:0]  cfg_box_x0;
  logic [4:0]  cfg_box_x1;
  logic [4:0]  cfg_box_y0;
  logic [4:0]  cfg_box_y1;
  logic [8:0]  cfg_box_z0;
  logic [8:0]  cfg_box_z1;

  // Sequencer
  logic        partition_clock_enable;
  logic        partition_rst_n;
  logic        clamp_pass;
  logic        engine_on;
  logic        engine_on_next;
  logic        abandon;

  // Framed beats and their snapshot
  logic        beat_valid;
  logic        beat_ready;
  logic [47:0] beat_voxels;
  logic [7:0]  beat_index;
  logic [8:0]  beat_plane;
  logic        beat_first;
  logic        beat_end;
  logic        beat_pad;
  logic        beat_drain;
  logic        stage_beat_valid;
  logic        snap_fixed_scale;
  logic [8:0]  snap_planes;
  logic [7:0]  snap_step;
  logic [15:0] snap_scale_init;
  logic [31:0] snap_sched;
  logic [4:0]  snap_box_x0;
  logic [4:0]  snap_box_x1;
  logic [4:0]  snap_box_y0;
  logic [4:0]  snap_box_y1;
  logic [8:0]  snap_box_z0;
  logic [8:0]  snap_box_z1;
  logic        frame_error;
  logic        volume_opened;

  // Scale and schedule
  logic        scale_ready;
  logic [15:0] measured;
  logic        measured_valid;
  logic        sched_start;
  logic [8:0]  sched_planes;
  logic [7:0]  sched_step;
  logic [15:0] sched_scale_init;
  logic        sched_fixed_scale;
  logic [31:0] sched_sched;
  logic [15:0] sched_base;
  logic        sched_base_measured;
  logic        sched_busy;
  logic        header_valid;
  logic        header_taken;

  // Output words
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic        word_volume_end;
  logic [15:0] volumes;
  logic        abandoned;

  // Links, link p entering u_iter<p> and link 4 entering output staging
  logic                   link_valid  [5];
  logic                   link_ready  [5];
  logic [VOXEL_WIDTH-1:0] link_voxels [5];
  logic                   link_first  [5];
  logic                   link_last   [4];
  logic [8:0]             link_planes [5];
  logic [7:0]             link_step   [4];
  logic [71:0]            link_k1     [4];
  logic [71:0]            link_k2     [4];

  // Partition outputs ahead of the clamps
  logic                   partition_clk       [4];
  logic                   partition_in_ready  [4];
  logic                   partition_out_valid [4];
  logic [VOXEL_WIDTH-1:0] partition_out_voxels [4];
  logic                   partition_out_first [4];
  logic                   partition_out_last  [4];
  logic [8:0]             partition_out_planes [4];
  logic [7:0]             partition_out_step  [3];
  logic [71:0]            partition_out_k1    [3];
  logic [71:0]            partition_out_k2    [3];
  logic [7:0]             partition_scan_out  [4];
  logic [7:0]             unused_last_step;
  logic [71:0]            unused_last_k1;
  logic [71:0]            unused_last_k2;

  // Scan chain ends ahead of the scan_en gates
  logic [36:0]            chain_end;
  logic [4:0]             scan_tail;
  logic                   unused_scan_in;

  // Register the reset pin once before it fans out
  // The pin is far from the output strip, so the clk domain takes this copy
  // and gets a whole cycle for its reset tree. The sequencer and the
  // s_axis_tready and m_axis_tvalid flip-flops also take the pin itself,
  // because they must answer in the first cycle of rst_n.
  always_ff @(posedge clk) begin
    if (!rst_n)
      clk_rst_n <= 1'b0;
    else
      clk_rst_n <= 1'b1;
  end

  // Register ring
  srad_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .commit_request     (commit_request),
    .shadow_fixed_scale (shadow_fixed_scale),
    .shadow_planes      (shadow_planes),
    .shadow_step        (shadow_step),
    .shadow_scale_init  (shadow_scale_init),
    .shadow_sched       (shadow_sched),
    .shadow_box_x0      (shadow_box_x0),
    .shadow_box_x1      (shadow_box_x1),
    .shadow_box_y0      (shadow_box_y0),
    .shadow_box_y1      (shadow_box_y1),
    .shadow_box_z0      (shadow_box_z0),
    .shadow_box_z1      (shadow_box_z1),
    .commit_busy        (commit_busy),
    .powered            (powered),
    .ring_scale_meas    (ring_scale_meas),
    .ring_volumes       (ring_volumes),
    .frame_error_seen   (frame_error_seen),
    .abandoned_seen     (abandoned_seen)
  );

  // Crossings between ring_clk and clk
  srad_cfg_sync u_cfg_sync (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .commit_request     (commit_request),
    .shadow_fixed_scale (shadow_fixed_scale),
    .shadow_planes      (shadow_planes),
    .shadow_step        (shadow_step),
    .shadow_scale_init  (shadow_scale_init),
    .shadow_sched       (shadow_sched),
    .shadow_box_x0      (shadow_box_x0),
    .shadow_box_x1      (shadow_box_x1),
    .shadow_box_y0      (shadow_box_y0),
    .shadow_box_y1      (shadow_box_y1),
    .shadow_box_z0      (shadow_box_z0),
    .shadow_box_z1      (shadow_box_z1),
    .commit_busy        (commit_busy),
    .ring_scale_meas    (ring_scale_meas),
    .ring_volumes       (ring_volumes),
    .frame_error_seen   (frame_error_seen),
    .abandoned_seen     (abandoned_seen),
    .powered            (powered),
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .cfg_fixed_scale    (cfg_fixed_scale),
    .cfg_planes         (cfg_planes),
    .cfg_step           (cfg_step),
    .cfg_scale_init     (cfg_scale_init),
    .cfg_sched          (cfg_sched),
    .cfg_box_x0         (cfg_box_x0),
    .cfg_box_x1         (cfg_box_x1),
    .cfg_box_y0         (cfg_box_y0),
    .cfg_box_y1         (cfg_box_y1),
    .cfg_box_z0         (cfg_box_z0),
    .cfg_box_z1         (cfg_box_z1),
    .frame_error_event  (frame_error),
    .abandoned_event    (abandoned),
    .scale_meas         (measured),
    .volumes            (volumes),
    .pwr_ack            (pm_pwr_ack)
  );

  // Power sequencer and test-mode gates, reset from the pin itself
  srad_pwr_seq u_pwr_seq (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .pm_pwr_req             (pm_pwr_req),
    .pm_rail_good           (pm_rail_good),
    .pm_rail_en             (pm_rail_en),
    .pm_pwr_ack             (pm_pwr_ack),
    .partition_clock_enable (partition_clock_enable),
    .partition_rst_n        (partition_rst_n),
    .clamp_pass             (clamp_pass),
    .engine_on              (engine_on),
    .engine_on_next         (engine_on_next),
    .abandon                (abandon)
  );

  // Input stream and framing
  srad_axis_in u_axis_in (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .port_rst_n         (rst_n),
    .accept_enable      (engine_on),
    .accept_enable_next (engine_on_next),
    .flush              (abandon),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .cfg_fixed_scale    (cfg_fixed_scale),
    .cfg_planes         (cfg_planes),
    .cfg_step           (cfg_step),
    .cfg_scale_init     (cfg_scale_init),
    .cfg_sched          (cfg_sched),
    .cfg_box_x0         (cfg_box_x0),
    .cfg_box_x1         (cfg_box_x1),
    .cfg_box_y0         (cfg_box_y0),
    .cfg_box_y1         (cfg_box_y1),
    .cfg_box_z0         (cfg_box_z0),
    .cfg_box_z1         (cfg_box_z1),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_voxels        (beat_voxels),
    .beat_index         (beat_index),
    .beat_plane         (beat_plane),
    .beat_first         (beat_first),
    .beat_end           (beat_end),
    .beat_pad           (beat_pad),
    .beat_drain         (beat_drain),
    .snap_fixed_scale   (snap_fixed_scale),
    .snap_planes        (snap_planes),
    .snap_step          (snap_step),
    .snap_scale_init    (snap_scale_init),
    .snap_sched         (snap_sched),
    .snap_box_x0        (snap_box_x0),
    .snap_box_x1        (snap_box_x1),
    .snap_box_y0        (snap_box_y0),
    .snap_box_y1        (snap_box_y1),
    .snap_box_z0        (snap_box_z0),
    .snap_box_z1        (snap_box_z1),
    .frame_error        (frame_error),
    .volume_opened      (volume_opened)
  );

  // Region statistics, which also take the beats drained at power-down
  srad_stats u_stats (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .take           (beat_valid && beat_ready),
    .voxels         (beat_voxels),
    .index          (beat_index),
    .plane          (beat_plane),
    .first          (beat_first),
    .last           (beat_end),
    .pad            (beat_pad),
    .box_x0         (snap_box_x0),
    .box_x1         (snap_box_x1),
    .box_y0         (snap_box_y0),
    .box_y1         (snap_box_y1),
    .box_z0         (snap_box_z0),
    .box_z1         (snap_box_z1),
    .scale_ready    (scale_ready),
    .measured       (measured),
    .measured_valid (measured_valid)
  );

  // Input staging
  assign stage_beat_valid = beat_valid && !beat_drain;

  srad_stage_in u_stage_in (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .flush               (abandon),
    .beat_valid          (stage_beat_valid),
    .beat_ready          (beat_ready),
    .beat_voxels         (beat_voxels),
    .beat_index          (beat_index),
    .beat_first          (beat_first),
    .beat_end            (beat_end),
    .snap_fixed_scale    (snap_fixed_scale),
    .snap_planes         (snap_planes),
    .snap_step           (snap_step),
    .snap_scale_init     (snap_scale_init),
    .snap_sched          (snap_sched),
    .scale_ready         (scale_ready),
    .measured            (measured),
    .measured_valid      (measured_valid),
    .sched_start         (sched_start),
    .sched_planes        (sched_planes),
    .sched_step          (sched_step),
    .sched_scale_init    (sched_scale_init),
    .sched_fixed_scale   (sched_fixed_scale),
    .sched_sched         (sched_sched),
    .sched_base          (sched_base),
    .sched_base_measured (sched_base_measured),
    .sched_busy          (sched_busy),
    .header_valid        (header_valid),
    .header_taken        (header_taken),
    .link_valid          (link_valid[0]),
    .link_ready          (link_ready[0]),
    .link_voxels         (link_voxels[0]),
    .link_first          (link_first[0]),
    .link_last           (link_last[0])
  );

  // Scale schedule, which drives the header of link 0
  srad_sched u_sched (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .flush         (abandon),
    .start         (sched_start),
    .planes        (sched_planes),
    .step          (sched_step),
    .scale_init    (sched_scale_init),
    .fixed_scale   (sched_fixed_scale),
    .sched         (sched_sched),
    .base          (sched_base),
    .base_measured (sched_base_measured),
    .busy          (sched_busy),
    .header_valid  (header_valid),
    .header_taken  (header_taken),
    .header_planes (link_planes[0]),
    .header_step   (link_step[0]),
    .header_k1     (link_k1[0]),
    .header_k2     (link_k2[0])
  );

  // Partition clock gates
  srad_icg u_icg0 (
    .clk         (clk),
    .enable      (partition_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (partition_clk[0])
  );

  srad_icg u_icg1 (
    .clk         (clk),
    .enable      (partition_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (partition_clk[1])
  );

  srad_icg u_icg2 (
    .clk         (clk),
    .enable      (partition_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (partition_clk[2])
  );

  srad_icg u_icg3 (
    .clk         (clk),
    .enable      (partition_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (partition_clk[3])
  );

  // Iteration partitions
  srad_iter u_iter0 (
    .clk        (partition_clk[0]),
    .rst_n      (partition_rst_n),
    .in_valid   (link_valid[0]),
    .in_ready   (partition_in_ready[0]),
    .in_voxels  (link_voxels[0]),
    .in_first   (link_first[0]),
    .in_last    (link_last[0]),
    .in_planes  (link_planes[0]),
    .in_step    (link_step[0]),
    .in_k1      (link_k1[0]),
    .in_k2      (link_k2[0]),
    .out_valid  (partition_out_valid[0]),
    .out_ready  (link_ready[1]),
    .out_voxels (partition_out_voxels[0]),
    .out_first  (partition_out_first[0]),
    .out_last   (partition_out_last[0]),
    .out_planes (partition_out_planes[0]),
    .out_step   (partition_out_step[0]),
    .out_k1     (partition_out_k1[0]),
    .out_k2     (partition_out_k2[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[12:5]),
    .scan_out   (partition_scan_out[0])
  );

  srad_iter u_iter1 (
    .clk        (partition_clk[1]),
    .rst_n      (partition_rst_n),
    .in_valid   (link_valid[1]),
    .in_ready   (partition_in_ready[1]),
    .in_voxels  (link_voxels[1]),
    .in_first   (link_first[1]),
    .in_last    (link_last[1]),
    .in_planes  (link_planes[1]),
    .in_step    (link_step[1]),
    .in_k1      (link_k1[1]),
    .in_k2      (link_k2[1]),
    .out_valid  (partition_out_valid[1]),
    .out_ready  (link_ready[2]),
    .out_voxels (partition_out_voxels[1]),
    .out_first  (partition_out_first[1]),
    .out_last   (partition_out_last[1]),
    .out_planes (partition_out_planes[1]),
    .out_step   (partition_out_step[1]),
    .out_k1     (partition_out_k1[1]),
    .out_k2     (partition_out_k2[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20:13]),
    .scan_out   (partition_scan_out[1])
  );

  srad_iter u_iter2 (
    .clk        (partition_clk[2]),
    .rst_n      (partition_rst_n),
    .in_valid   (link_valid[2]),
    .in_ready   (partition_in_ready[2]),
    .in_voxels  (link_voxels[2]),
    .in_first   (link_first[2]),
    .in_last    (link_last[2]),
    .in_planes  (link_planes[2]),
    .in_step    (link_step[2]),
    .in_k1      (link_k1[2]),
    .in_k2      (link_k2[2]),
    .out_valid  (partition_out_valid[2]),
    .out_ready  (link_ready[3]),
    .out_voxels (partition_out_voxels[2]),
    .out_first  (partition_out_first[2]),
    .out_last   (partition_out_last[2]),
    .out_planes (partition_out_planes[2]),
    .out_step   (partition_out_step[2]),
    .out_k1     (partition_out_k1[2]),
    .out_k2     (partition_out_k2[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[28:21]),
    .scan_out   (partition_scan_out[2])
  );

  // The last partition's header has no reader, so it is left open and has
  // no clamp
  srad_iter u_iter3 (
    .clk        (partition_clk[3]),
    .rst_n      (partition_rst_n),
    .in_valid   (link_valid[3]),
    .in_ready   (partition_in_ready[3]),
    .in_voxels  (link_voxels[3]),
    .in_first   (link_first[3]),
    .in_last    (link_last[3]),
    .in_planes  (link_planes[3]),
    .in_step    (link_step[3]),
    .in_k1      (link_k1[3]),
    .in_k2      (link_k2[3]),
    .out_valid  (partition_out_valid[3]),
    .out_ready  (link_ready[4]),
    .out_voxels (partition_out_voxels[3]),
    .out_first  (partition_out_first[3]),
    .out_last   (partition_out_last[3]),
    .out_planes (partition_out_planes[3]),
    .out_step   (unused_last_step),
    .out_k1     (unused_last_k1),
    .out_k2     (unused_last_k2),
    .scan_en    (scan_en),
    .scan_in    (scan_in[36:29]),
    .scan_out   (partition_scan_out[3])
  );

  // Clamp every partition output that the top or a neighbour reads
  srad_clamp #(.WIDTH(VOXEL_WIDTH + 173)) u_clamp0 (
    .pass     (clamp_pass),
    .data_in  ({partition_out_valid[0], partition_out_voxels[0], partition_out_first[0],
                partition_out_last[0], partition_out_planes[0], partition_out_step[0],
                partition_out_k1[0], partition_out_k2[0], partition_in_ready[0],
                partition_scan_out[0]}),
    .data_out ({link_valid[1], link_voxels[1], link_first[1], link_last[1], link_planes[1],
                link_step[1], link_k1[1], link_k2[1], link_ready[0], chain_end[12:5]})
  );

  srad_clamp #(.WIDTH(VOXEL_WIDTH + 173)) u_clamp1 (
    .pass     (clamp_pass),
    .data_in  ({partition_out_valid[1], partition_out_voxels[1], partition_out_first[1],
                partition_out_last[1], partition_out_planes[1], partition_out_step[1],
                partition_out_k1[1], partition_out_k2[1], partition_in_ready[1],
                partition_scan_out[1]}),
    .data_out ({link_valid[2], link_voxels[2], link_first[2], link_last[2], link_planes[2],
                link_step[2], link_k1[2], link_k2[2], link_ready[1], chain_end[20:13]})
  );

  srad_clamp #(.WIDTH(VOXEL_WIDTH + 173)) u_clamp2 (
    .pass     (clamp_pass),
    .data_in  ({partition_out_valid[2], partition_out_voxels[2], partition_out_first[2],
                partition_out_last[2], partition_out_planes[2], partition_out_step[2],
                partition_out_k1[2], partition_out_k2[2], partition_in_ready[2],
                partition_scan_out[2]}),
    .data_out ({link_valid[3], link_voxels[3], link_first[3], link_last[3], link_planes[3],
                link_step[3], link_k1[3], link_k2[3], link_ready[2], chain_end[28:21]})
  );

  // Clamp what the top reads of the last partition
  // out_last of u_iter3 is read only by an assertion in output staging, so
  // it has no clamp and goes there straight. Synthesis would remove a clamp
  // whose output nothing reads.
  srad_clamp #(.WIDTH(VOXEL_WIDTH + 20)) u_clamp3 (
    .pass     (clamp_pass),
    .data_in  ({partition_out_valid[3], partition_out_voxels[3], partition_out_first[3],
                partition_out_planes[3], partition_in_ready[3], partition_scan_out[3]}),
    .data_out ({link_valid[4], link_voxels[4], link_first[4], link_planes[4], link_ready[3],
                chain_end[36:29]})
  );

  // Tie the ends of the top's own chains
  // The layout's stitch connects each chain's last flip-flop to the A pin of
  // its gate in u_scan_gate in place of these ties.
  assign scan_tail[0] = 1'b0;
  assign scan_tail[1] = 1'b0;
  assign scan_tail[2] = 1'b0;
  assign scan_tail[3] = 1'b0;
  assign scan_tail[4] = 1'b0;

  assign chain_end[4:0] = scan_tail;
  assign unused_scan_in = ^scan_in[4:0];

  // Gate every scan output with scan_en
  srad_scan_gate #(.WIDTH(37)) u_scan_gate (
    .scan_en   (scan_en),
    .chain_end (chain_end),
    .scan_out  (scan_out)
  );

  // Output staging
  srad_stage_out u_stage_out (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .flush           (abandon),
    .link_valid      (link_valid[4]),
    .link_ready      (link_ready[4]),
    .link_voxels     (link_voxels[4]),
    .link_first      (link_first[4]),
    .link_last       (partition_out_last[3]),
    .link_planes     (link_planes[4]),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_volume_end (word_volume_end)
  );

  // Output stream
  srad_axis_out u_axis_out (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .port_rst_n         (rst_n),
    .flush              (abandon),
    .output_enable_next (engine_on_next),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .word_first         (word_first),
    .word_last          (word_last),
    .word_volume_end    (word_volume_end),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .volume_opened      (volume_opened),
    .volumes            (volumes),
    .abandoned          (abandoned)
  );

endmodule
