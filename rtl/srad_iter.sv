// Iteration partition

module srad_iter #(
  parameter int LANES = srad_pkg::LANES
) (
  input  logic clk,
  input  logic rst_n,

  // Input link
  input  logic                                         in_valid,
  output logic                                         in_ready,
  input  logic [srad_pkg::VOXEL_BITS*LANES-1:0]        in_voxels,
  input  logic                                         in_first,
  input  logic                                         in_last,
  input  logic [srad_pkg::PLANE_BITS-1:0]              in_planes,
  input  logic [srad_pkg::STEP_BITS-1:0]               in_step,
  input  logic [srad_pkg::K_BITS*srad_pkg::ITERATIONS-1:0] in_k1,
  input  logic [srad_pkg::K_BITS*srad_pkg::ITERATIONS-1:0] in_k2,

  // Output link
  output logic                                         out_valid,
  input  logic                                         out_ready,
  output logic [srad_pkg::VOXEL_BITS*LANES-1:0]        out_voxels,
  output logic                                         out_first,
  output logic                                         out_last,
  output logic [srad_pkg::PLANE_BITS-1:0]              out_planes,
  output logic [srad_pkg::STEP_BITS-1:0]               out_step,
  output logic [srad_pkg::K_BITS*srad_pkg::ITERATIONS-1:0] out_k1,
  output logic [srad_pkg::K_BITS*srad_pkg::ITERATIONS-1:0] out_k2,

  // Scan, stitched in the layout, so the inputs have no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  assign scan_out = '0;

  logic en;

  // Link receiver
  logic                beat_valid;
  logic [12*LANES-1:0] beat_voxels;
  logic                beat_first;
  logic                beat_last;
  logic                beat_take;
  logic [8:0]          header_planes;
  logic [7:0]          header_step;
  logic [71:0]         header_k1;
  logic [71:0]         header_k2;

  srad_link_rx #(
    .LANES (LANES)
  ) u_link_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_voxels     (in_voxels),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_planes     (in_planes),
    .in_step       (in_step),
    .in_k1         (in_k1),
    .in_k2         (in_k2),
    .beat_valid    (beat_valid),
    .beat_voxels   (beat_voxels),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_take     (beat_take),
    .header_planes (header_planes),
    .header_step   (header_step),
    .header_k1     (header_k1),
    .header_k2     (header_k2)
  );

  // Control
  logic [4:0]  write_beat;
  logic [4:0]  write_row;
  logic [2:0]  write_slot;
  logic        fetch_valid;
  logic [5:0]  fetch_row;
  logic [4:0]  fetch_beat;
  logic        fetch_step_first;
  logic        fetch_window_first;
  logic        fetch_step_last;
  logic [3:0]  fetch_roles;
  logic [11:0] fetch_slots;
  logic        step_done;
  logic [4:0]  release_slots;
  logic        step_pass1;
  logic        step_a_first;
  logic        step_a_last;
  logic [1:0]  step_set1;
  logic        step_pass2;
  logic        step_b_first;
  logic        step_b_last;
  logic [1:0]  step_set2;
  logic        step_cond_read;
  logic        k_load;
  logic [1:0]  k_load_set;
  logic [18*LANES-1:0] pass1_k1;
  logic [18*LANES-1:0] pass1_k2;
  logic        lambda_load;
  logic [1:0]  lambda_load_set;
  logic [7:0]  pass2_step;
  logic        header_taken;
  logic [8:0]  next_planes;
  logic [7:0]  next_step;
  logic [53:0] next_k1;
  logic [53:0] next_k2;

  srad_iter_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .en                 (en),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .header_planes      (header_planes),
    .header_step        (header_step),
    .header_k1          (header_k1),
    .header_k2          (header_k2),
    .beat_take          (beat_take),
    .write_beat         (write_beat),
    .write_row          (write_row),
    .write_slot         (write_slot),
    .fetch_valid        (fetch_valid),
    .fetch_row          (fetch_row),
    .fetch_beat         (fetch_beat),
    .fetch_step_first   (fetch_step_first),
    .fetch_window_first (fetch_window_first),
    .fetch_step_last    (fetch_step_last),
    .fetch_roles        (fetch_roles),
    .fetch_slots        (fetch_slots),
    .step_done          (step_done),
    .release_slots      (release_slots),
    .step_pass1         (step_pass1),
    .step_a_first       (step_a_first),
    .step_a_last        (step_a_last),
    .step_set1          (step_set1),
    .step_pass2         (step_pass2),
    .step_b_first       (step_b_first),
    .step_b_last        (step_b_last),
    .step_set2          (step_set2),
    .step_cond_read     (step_cond_read),
    .k_load             (k_load),
    .k_load_set         (k_load_set),
    .pass1_k1           (pass1_k1),
    .pass1_k2           (pass1_k2),
    .lambda_load        (lambda_load),
    .lambda_load_set    (lambda_load_set),
    .pass2_step         (pass2_step),
    .header_taken       (header_taken),
    .next_planes        (next_planes),
    .next_step          (next_step),
    .next_k1            (next_k1),
    .next_k2            (next_k2)
  );

  // Intensity ring
  logic                f_valid;
  logic [5:0]          f_row;
  logic [4:0]          f_beat;
  logic                f_step_first;
  logic                f_window_first;
  logic [12*LANES-1:0] f_c1;
  logic [12*LANES-1:0] f_c2;
  logic [12*LANES-1:0] f_u1;
  logic [12*LANES-1:0] f_d2;

  srad_plane_ring #(
    .LANES (LANES)
  ) u_plane_ring (
    .clk                (clk),
    .rst_n              (rst_n),
    .en                 (en),
    .write_take         (beat_take),
    .write_voxels       (beat_voxels),
    .write_beat         (write_beat),
    .write_row          (write_row),
    .write_slot         (write_slot),
    .fetch_valid        (fetch_valid),
    .fetch_row          (fetch_row),
    .fetch_beat         (fetch_beat),
    .fetch_step_first   (fetch_step_first),
    .fetch_window_first (fetch_window_first),
    .fetch_step_last    (fetch_step_last),
    .fetch_roles        (fetch_roles),
    .fetch_slots        (fetch_slots),
    .release_slots      (release_slots),
    .f_valid            (f_valid),
    .f_row              (f_row),
    .f_beat             (f_beat),
    .f_step_first       (f_step_first),
    .f_window_first     (f_window_first),
    .f_c1               (f_c1),
    .f_c2               (f_c2),
    .f_u1               (f_u1),
    .f_d2               (f_d2),
    .step_done          (step_done)
  );

  // Windows of both passes
  logic                w1_valid;
  logic [12*LANES-1:0] w1_center;
  logic [12*LANES-1:0] w1_west;
  logic [12*LANES-1:0] w1_east;
  logic [12*LANES-1:0] w1_north;
  logic [12*LANES-1:0] w1_south;
  logic [12*LANES-1:0] w1_down;
  logic [12*LANES-1:0] w1_up;
  logic                p2_valid;
  logic                p2_step_first;
  logic [5:0]          p2_row;
  logic [4:0]          p2_beat;
  logic                w2_valid;
  logic [12*LANES-1:0] w2_center;
  logic [12*LANES-1:0] w2_west;
  logic [12*LANES-1:0] w2_east;
  logic [12*LANES-1:0] w2_north;
  logic [12*LANES-1:0] w2_south;
  logic [12*LANES-1:0] w2_down;
  logic [12*LANES-1:0] w2_up;
  logic                w2_first;
  logic                w2_last;
  logic                w2_row_end;

  srad_window #(
    .LANES (LANES)
  ) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .en              (en),
    .f_valid         (f_valid),
    .f_row           (f_row),
    .f_beat          (f_beat),
    .f_step_first    (f_step_first),
    .f_window_first  (f_window_first),
    .f_c1            (f_c1),
    .f_c2            (f_c2),
    .f_u1            (f_u1),
    .f_d2            (f_d2),
    .step_pass1      (step_pass1),
    .step_a_first    (step_a_first),
    .step_a_last     (step_a_last),
    .step_set1       (step_set1),
    .step_pass2      (step_pass2),
    .step_b_first    (step_b_first),
    .step_b_last     (step_b_last),
    .step_set2       (step_set2),
    .w1_valid        (w1_valid),
    .w1_center       (w1_center),
    .w1_west         (w1_west),
    .w1_east         (w1_east),
    .w1_north        (w1_north),
    .w1_south        (w1_south),
    .w1_down         (w1_down),
    .w1_up           (w1_up),
    .k_load          (k_load),
    .k_load_set      (k_load_set),
    .p2_valid        (p2_valid),
    .p2_step_first   (p2_step_first),
    .p2_row          (p2_row),
    .p2_beat         (p2_beat),
    .w2_valid        (w2_valid),
    .w2_center       (w2_center),
    .w2_west         (w2_west),
    .w2_east         (w2_east),
    .w2_north        (w2_north),
    .w2_south        (w2_south),
    .w2_down         (w2_down),
    .w2_up           (w2_up),
    .w2_first        (w2_first),
    .w2_last         (w2_last),
    .w2_row_end      (w2_row_end),
    .lambda_load     (lambda_load),
    .lambda_load_set (lambda_load_set)
  );

  // Pass 1 per lane
  logic [LANES-1:0]   cv_valid;
  logic [20*LANES-1:0] cv_nt;
  logic [12*LANES-1:0] cv_dt;
  logic [LANES-1:0]   div_valid;
  logic [srad_pkg::COND_BITS*LANES-1:0] conductance;

  for (genvar l = 0; l < LANES; l++) begin : g_pass1
    srad_cv u_cv (
      .clk       (clk),
      .rst_n     (rst_n),
      .en        (en),
      .in_valid  (w1_valid),
      .center    (w1_center[12*l +: 12]),
      .west      (w1_west[12*l +: 12]),
      .east      (w1_east[12*l +: 12]),
      .north     (w1_north[12*l +: 12]),
      .south     (w1_south[12*l +: 12]),
      .down      (w1_down[12*l +: 12]),
      .up        (w1_up[12*l +: 12]),
      .out_valid (cv_valid[l]),
      .nt        (cv_nt[20*l +: 20]),
      .dt        (cv_dt[12*l +: 12])
    );

    srad_div u_div (
      .clk         (clk),
      .rst_n       (rst_n),
      .en          (en),
      .in_valid    (cv_valid[l]),
      .nt          (cv_nt[20*l +: 20]),
      .dt          (cv_dt[12*l +: 12]),
      .k1          (pass1_k1[18*l +: 18]),
      .k2          (pass1_k2[18*l +: 18]),
      .out_valid   (div_valid[l]),
      .conductance (conductance[8*l +: 8])
    );
  end

  // Conductance ring
  logic [8*LANES-1:0] c_center;
  logic [8*LANES-1:0] c_east;
  logic [8*LANES-1:0] c_south;
  logic [8*LANES-1:0] c_up;

  srad_cond_ring #(
    .LANES (LANES)
  ) u_cond_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .en             (en),
    .c_valid        (div_valid[0]),
    .c_values       (conductance),
    .p2_valid       (p2_valid),
    .p2_step_first  (p2_step_first),
    .p2_row         (p2_row),
    .p2_beat        (p2_beat),
    .step_pass2     (step_pass2),
    .step_b_last    (step_b_last),
    .step_cond_read (step_cond_read),
    .c_center       (c_center),
    .c_east         (c_east),
    .c_south        (c_south),
    .c_up           (c_up)
  );

  // Pass 2 per lane
  logic [LANES-1:0]    update_valid;
  logic [12*LANES-1:0] update_result;

  for (genvar l = 0; l < LANES; l++) begin : g_pass2
    srad_update u_update (
      .clk       (clk),
      .rst_n     (rst_n),
      .en        (en),
      .in_valid  (w2_valid),
      .center    (w2_center[12*l +: 12]),
      .west      (w2_west[12*l +: 12]),
      .east      (w2_east[12*l +: 12]),
      .north     (w2_north[12*l +: 12]),
      .south     (w2_south[12*l +: 12]),
      .down      (w2_down[12*l +: 12]),
      .up        (w2_up[12*l +: 12]),
      .c_center  (c_center[8*l +: 8]),
      .c_east    (c_east[8*l +: 8]),
      .c_south   (c_south[8*l +: 8]),
      .c_up      (c_up[8*l +: 8]),
      .step      (pass2_step),
      .out_valid (update_valid[l]),
      .result    (update_result[12*l +: 12])
    );
  end

  // Link transmitter
  srad_link_tx #(
    .LANES (LANES)
  ) u_link_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .en            (en),
    .result_valid  (update_valid[0]),
    .result_voxels (update_result),
    .flag_first    (w2_first),
    .flag_last     (w2_last),
    .flag_row_end  (w2_row_end),
    .next_planes   (next_planes),
    .next_step     (next_step),
    .next_k1       (next_k1),
    .next_k2       (next_k2),
    .header_taken  (header_taken),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_voxels    (out_voxels),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_planes    (out_planes),
    .out_step      (out_step),
    .out_k1        (out_k1),
    .out_k2        (out_k2)
  );

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  // Checks
  lanes_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    settled |-> div_valid == {LANES{div_valid[0]}} && update_valid == {LANES{update_valid[0]}});

endmodule
