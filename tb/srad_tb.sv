// Gutteron-SRAD top-level testbench

`timescale 1ns / 1ps

module srad_tb;

  // Stream and case sizes
  // LANES does not show at the block's ports, so the bench takes the sizing
  // parameter from the design's package
  localparam int LANES = srad_pkg::LANES;
  localparam int PLANE_BEATS = 256;
  localparam int PLANE_CYCLES = 1024 / LANES;
  localparam int VOLUME_FIELDS = 17;
  localparam int MAX_VOLUMES = 64;
  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_PROBE_BEATS = 1 << 17;
  localparam int MAX_EXPECTED = 1024;
  localparam int MAX_PLANE_ENDS = 4096;
  localparam int SCAN_WIDTH = 37;
  localparam logic [63:0] VOXEL_MASK = 64'h0fff_0fff_0fff_0fff;

  // Volume kinds of the case files
  localparam int KIND_NORMAL = 0;
  localparam int KIND_ABANDONED = 1;
  localparam int KIND_CUT = 2;

  // Sources of expected output
  localparam int FROM_CASE = 0;
  localparam int FROM_PROBE = 1;
  localparam int UNCHECKED = 2;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_PLANES = 8'h02;
  localparam logic [7:0] REG_STEP = 8'h03;
  localparam logic [7:0] REG_SCALE_INIT = 8'h04;
  localparam logic [7:0] REG_SCHED01 = 8'h05;
  localparam logic [7:0] REG_SCHED23 = 8'h06;
  localparam logic [7:0] REG_BOX_X = 8'h07;
  localparam logic [7:0] REG_BOX_Y = 8'h08;
  localparam logic [7:0] REG_BOX_Z0 = 8'h09;
  localparam logic [7:0] REG_BOX_Z1 = 8'h0a;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_SCALE_MEAS = 8'h11;
  localparam logic [7:0] REG_VOLUMES = 8'h12;
  localparam logic [15:0] ID_VALUE = 16'h5ad4;
  localparam logic [1:0] CMD_READ = 2'b01;
  localparam logic [1:0] CMD_WRITE = 2'b10;
  localparam int BUSY_BIT = 0;

  // Reaction bounds in clk cycles, from the synchroniser depth and the sequencer table
  localparam int READY_DROP_LIMIT = 8;
  localparam int NEW_BEAT_LIMIT = 8;
  localparam int RAIL_DROP_LIMIT = 16;
  localparam int ACK_DROP_LIMIT = 12;
  localparam int RAIL_RISE_LIMIT = 12;
  localparam int PARTITION_RESET = 16;
  localparam int ACK_RISE_LIMIT = 48;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int LAST_BEAT_POINTS = 6;
  localparam int SCALE_SETTLE_CYCLES = 300;

  // Handover sweep: offsets of the tuser beat around the 128 cycles in which a scale is known, and
  // a plane time with its 64 stall cycles and a margin
  localparam int HANDOVER_FIRST = 112;
  localparam int HANDOVER_PACE = PLANE_CYCLES + 76;

  // Read-back bounds in ring cycles
  localparam int STATUS_LIMIT = 48;
  localparam int COMMIT_LIMIT = 100;

  typedef struct packed {
    logic [15:0] ctrl;
    logic [15:0] planes;
    logic [15:0] step;
    logic [15:0] scale_init;
    logic [15:0] sched01;
    logic [15:0] sched23;
    logic [15:0] box_x;
    logic [15:0] box_y;
    logic [15:0] box_z0;
    logic [15:0] box_z1;
  } settings_t;

  // Ports
  logic clk;
  logic rst_n;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic s_axis_tlast;
  logic s_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic pm_pwr_req;
  logic pm_rail_good;
  logic pm_rail_en;
  logic pm_pwr_ack;
  logic test_mode;
  logic scan_en;
  logic [SCAN_WIDTH-1:0] scan_in;
  logic [SCAN_WIDTH-1:0] scan_out;

  srad_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .pm_pwr_req    (pm_pwr_req),
    .pm_rail_good  (pm_rail_good),
    .pm_rail_en    (pm_rail_en),
    .pm_pwr_ack    (pm_pwr_ack),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  string test_name = "workload";
  string case_name = "";
  string case_folder = "tests/cases";
  int unsigned random_state = 32'h1234_5678;
  real clk_period = 1.0;
  real clk_skew = 0.2;
  real ring_half_period = 5.019;
  real ring_skew = 1.0;
  real time_limit = 3.0e6;

  // Input source
  logic [63:0] probe_beats [0:MAX_PROBE_BEATS-1];
  int probe_top = 0;
  int probe_count = 0;
  int source_valid_percent = 100;
  bit source_abort = 1'b0;
  bit permission [MAX_VOLUMES];
  bit source_done [MAX_VOLUMES];
  bit volume_started [MAX_VOLUMES];
  int volume_beats [MAX_VOLUMES];
  longint tuser_cycle [MAX_VOLUMES];

  // tlast errors of the frame run, sent once the flag allows
  int flip_volume = -1;
  int flip_beat_a = -1;
  int flip_beat_b = -1;
  bit flip_allowed = 1'b0;

  // Stream back-to-back probe volumes until aborted
  bit identity_running = 1'b0;
  int identity_planes = 2;

  // Bench-side bookkeeping of the measured scale
  int expected_scale = 0;

  int permit_at_release = -1;

  // Sweep of resets across a commit handshake
  settings_t sweep_set [2];
  int sweep_committed = 0;
  int sweep_points = 0;
  int sweep_last_outcome = -2;
  int sweep_outcome [3][2];

  int sweep_step = 1;

  bit ring_noise = 1'b0;

  // Expected output volumes, in the order the block must deliver them
  int expect_count = 0;
  int expect_source [MAX_EXPECTED];
  int expect_base [MAX_EXPECTED];
  int expect_planes [MAX_EXPECTED];
  int expect_label [MAX_EXPECTED];
  int expect_received [MAX_EXPECTED];
  bit expect_done [MAX_EXPECTED];
  bit expect_whole [MAX_EXPECTED];
  longint expect_first_cycle [MAX_EXPECTED];
  longint expect_last_cycle [MAX_EXPECTED];
  int case_expect [MAX_VOLUMES];
  int sink_index = 0;
  int sink_beat = 0;
  int volumes_since_reset = 0;
  int plane_end_count = 0;
  longint plane_end_cycle [MAX_PLANE_ENDS];

  // Output sink
  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  int mismatch_reports = 0;

  // Run state
  int current_volume = 0;
  int identity_first = 0;
  bit early_commit [MAX_VOLUMES];
  int abandon_count = 0;
  int stall_applied = 0;
  int lone_volume = -1;

  // Clocks
  // ring_clk runs at 10.038 ns from an odd phase, so its edges drift against clk and never meet a drive time
  initial begin
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      clk_skew = 0.2 * clk_period;
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(0.371);
    forever begin
      ring_clk = 1'b1;
      #(ring_half_period);
      ring_clk = 1'b0;
      #(ring_half_period);
    end
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Random numbers
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // Reporting
  int errors = 0;
  bit finished = 1'b0;

  function automatic string stamp();
    return $sformatf("%10.1f ns", $realtime);
  endfunction

  // Choose between two texts, because ?: on two literals pads the shorter one
  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition) begin
      return chosen;
    end
    return other;
  endfunction

  task automatic note(input string message);
    $display("%s  %s", stamp(), message);
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("%s  all checks passed", stamp());
      $display("BENCH PASS");
    end else begin
      $display("%s  BENCH FAIL: %0d errors in test %s", stamp(), errors, test_name);
      $error("%0d bench errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("%s  BENCH FAIL %s", stamp(), message);
    if (errors >= 25) begin
      finish_run();
    end
  endtask

  // Case files
  logic [63:0] count_words [0:2];
  logic [63:0] volume_words [0:MAX_VOLUMES*VOLUME_FIELDS];
  logic [63:0] scale_words [0:2*MAX_VOLUMES-1];
  logic [63:0] input_beats [0:MAX_BEATS-1];
  logic [63:0] output_beats [0:MAX_BEATS-1];
  int volume_count = 0;
  bit have_scales = 1'b0;
  int vol_planes [MAX_VOLUMES];
  int vol_step [MAX_VOLUMES];
  int vol_scale_init [MAX_VOLUMES];
  int vol_fixed [MAX_VOLUMES];
  int vol_sched [MAX_VOLUMES][4];
  int vol_box [MAX_VOLUMES][6];
  int vol_sent [MAX_VOLUMES];
  int vol_kind [MAX_VOLUMES];
  int vol_reset_before [MAX_VOLUMES];
  int vol_in_base [MAX_VOLUMES];
  int vol_out_base [MAX_VOLUMES];
  int vol_scale_meas [MAX_VOLUMES];

  task automatic load_case();
    string prefix;
    int input_total;
    int output_total;
    int in_sum;
    int out_sum;
    prefix = {case_folder, "/", case_name};
    for (int i = 0; i < 3; i++) begin
      count_words[i] = '1;
    end
    for (int i = 0; i < 2 * MAX_VOLUMES; i++) begin
      scale_words[i] = '1;
    end
    $readmemh({prefix, ".count.hex"}, count_words);
    if (count_words[2] === '1 || $isunknown(count_words[2])) begin
      fail($sformatf("case %s: %s.count.hex is missing or short", case_name, prefix));
      finish_run();
    end
    volume_count = int'(count_words[0]);
    input_total = int'(count_words[1]);
    output_total = int'(count_words[2]);
    if (volume_count < 1 || volume_count > MAX_VOLUMES || input_total > MAX_BEATS
        || output_total > MAX_BEATS) begin
      fail($sformatf("case %s: counts %0d volumes, %0d beats in, %0d out exceed the bench",
                     case_name, volume_count, input_total, output_total));
      finish_run();
    end
    $readmemh({prefix, ".vol.hex"}, volume_words);
    $readmemh({prefix, ".in.hex"}, input_beats, 0, input_total - 1);
    $readmemh({prefix, ".out.hex"}, output_beats, 0, output_total - 1);
    $readmemh({prefix, ".scale.hex"}, scale_words);
    have_scales = (scale_words[2 * volume_count - 1] !== '1);

    // Decode and check the volume lines
    in_sum = 0;
    out_sum = 0;
    for (int v = 0; v < volume_count; v++) begin
      int base;
      base = v * VOLUME_FIELDS;
      vol_planes[v] = int'(volume_words[base]) + 1;
      vol_step[v] = int'(volume_words[base + 1]);
      vol_scale_init[v] = int'(volume_words[base + 2]);
      vol_fixed[v] = int'(volume_words[base + 3]);
      for (int i = 0; i < 4; i++) begin
        vol_sched[v][i] = int'(volume_words[base + 4 + i]);
      end
      for (int i = 0; i < 6; i++) begin
        vol_box[v][i] = int'(volume_words[base + 8 + i]);
      end
      vol_sent[v] = int'(volume_words[base + 14]);
      vol_kind[v] = int'(volume_words[base + 15]);
      vol_reset_before[v] = int'(volume_words[base + 16]);
      vol_in_base[v] = in_sum;
      vol_out_base[v] = out_sum;
      vol_scale_meas[v] = have_scales ? int'(scale_words[2 * v + 1]) : -1;
      in_sum += vol_sent[v];
      out_sum += vol_planes[v] * PLANE_BEATS;
      if ($isunknown(volume_words[base + 16]) || vol_planes[v] > 512 || vol_kind[v] > KIND_CUT
          || vol_sent[v] > vol_planes[v] * PLANE_BEATS
          || (vol_kind[v] == KIND_NORMAL && vol_sent[v] != vol_planes[v] * PLANE_BEATS)
          || (vol_kind[v] == KIND_CUT && v == volume_count - 1)) begin
        fail($sformatf("case %s: volume %0d line is not usable", case_name, v));
        finish_run();
      end
    end
    if (in_sum != input_total || out_sum != output_total) begin
      fail($sformatf("case %s: volume lines give %0d/%0d beats, counts say %0d/%0d",
                     case_name, in_sum, out_sum, input_total, output_total));
      finish_run();
    end
    if ($isunknown(input_beats[input_total - 1]) || $isunknown(output_beats[output_total - 1])) begin
      fail($sformatf("case %s: beat files are short", case_name));
      finish_run();
    end
    note($sformatf("case %s: %0d volumes, %0d beats in, %0d beats out%s", case_name,
                   volume_count, input_total, output_total,
                   pick(have_scales, ", measured scales", "")));
  endtask

  // Register settings
  function automatic settings_t reset_settings();
    settings_t s;
    s.ctrl = 16'h0000;
    s.planes = 16'd15;
    s.step = 16'd32;
    s.scale_init = 16'h2000;
    s.sched01 = 16'h8080;
    s.sched23 = 16'h8080;
    s.box_x = 16'h1f00;
    s.box_y = 16'h1f00;
    s.box_z0 = 16'd0;
    s.box_z1 = 16'd511;
    return s;
  endfunction

  function automatic settings_t case_settings(input int v);
    settings_t s;
    s.ctrl = 16'(vol_fixed[v] << 1);
    s.planes = 16'(vol_planes[v] - 1);
    s.step = 16'(vol_step[v]);
    s.scale_init = 16'(vol_scale_init[v]);
    s.sched01 = 16'((vol_sched[v][1] << 8) | vol_sched[v][0]);
    s.sched23 = 16'((vol_sched[v][3] << 8) | vol_sched[v][2]);
    s.box_x = 16'((vol_box[v][1] << 8) | vol_box[v][0]);
    s.box_y = 16'((vol_box[v][3] << 8) | vol_box[v][2]);
    s.box_z0 = 16'(vol_box[v][4]);
    s.box_z1 = 16'(vol_box[v][5]);
    return s;
  endfunction

  // Step 0 makes every iteration the identity, so the bench knows the output without the model
  function automatic settings_t identity_settings(input int planes);
    settings_t s;
    s.ctrl = 16'h0002;
    s.planes = 16'(planes - 1);
    s.step = 16'd0;
    s.scale_init = 16'(random_word());
    s.sched01 = 16'(random_word());
    s.sched23 = 16'(random_word());
    s.box_x = 16'h1f00;
    s.box_y = 16'h1f00;
    s.box_z0 = 16'd0;
    s.box_z1 = 16'd511;
    return s;
  endfunction

  function automatic string settings_text(input settings_t s);
    return $sformatf("planes %0d step %0d scale %04h sched %04h %04h box x %04h y %04h z %0d..%0d ctrl %0h",
                     s.planes + 1, s.step, s.scale_init, s.sched01, s.sched23, s.box_x, s.box_y,
                     s.box_z0, s.box_z1, s.ctrl);
  endfunction

  // Register ring master
  logic [15:0] batch_header [0:31];
  logic [15:0] batch_data [0:31];
  logic [15:0] batch_reply [0:31];
  bit ring_locked = 1'b0;
  bit commit_header_seen = 1'b0;
  settings_t shadow;
  longint last_progress_cycle = 0;

  task automatic ring_acquire();
    while (ring_locked) begin
      @(posedge ring_clk);
    end
    ring_locked = 1'b1;
  endtask

  task automatic ring_release();
    ring_locked = 1'b0;
  endtask

  function automatic logic [15:0] passed_header(input logic [15:0] header);
    if (header[15:14] != CMD_READ && header[15:14] != CMD_WRITE) begin
      return header;
    end
    if (header[13]) begin
      return header;
    end
    if (header[12:8] == 5'd0) begin
      return header | 16'h2000;
    end
    return {header[15:13], header[12:8] - 5'd1, header[7:0]};
  endfunction

  function automatic bit served_read(input logic [15:0] header);
    return header[15:14] == CMD_READ && !header[13] && header[12:8] == 5'd0;
  endfunction

  // Send count requests back to back and check what leaves the node one cycle later
  // With now set, the caller stands just after a ring_clk edge and the first word goes out at once.
  task automatic ring_batch(input int count, input bit now, input bit check);
    if (!now) begin
      @(posedge ring_clk);
      #(ring_skew);
    end
    for (int step = 0; step < 2 * count + 2; step++) begin
      if (step > 0) begin
        @(posedge ring_clk);
        if (step == 1) begin
          commit_header_seen = 1'b1;
        end
        if (step >= 2 && check) begin
          int index;
          index = (step - 2) / 2;
          if (ring_out_valid !== 1'b1) begin
            fail($sformatf("ring: word %0d of request %0d (header %04h) did not come back one cycle later",
                           (step - 2) % 2, index, batch_header[index]));
          end else if ((step - 2) % 2 == 0) begin
            if (ring_out_data !== passed_header(batch_header[index])) begin
              fail($sformatf("ring: header %04h left as %04h, expected %04h", batch_header[index],
                             ring_out_data, passed_header(batch_header[index])));
            end
          end else if (served_read(batch_header[index])) begin
            batch_reply[index] = ring_out_data;
            if ($isunknown(ring_out_data)) begin
              fail($sformatf("ring: read of %02h returned %04h", batch_header[index][7:0],
                             ring_out_data));
            end
          end else if (ring_out_data !== batch_data[index]) begin
            fail($sformatf("ring: data word %04h of header %04h left as %04h", batch_data[index],
                           batch_header[index], ring_out_data));
          end
        end
        #(ring_skew);
      end
      if (step < 2 * count) begin
        ring_in_valid = 1'b1;
        ring_in_data = (step % 2 == 0) ? batch_header[step / 2] : batch_data[step / 2];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0000;
      end
    end
    last_progress_cycle = cycle;
  endtask

  function automatic logic [15:0] request_header(input logic [1:0] command, input logic [7:0] address);
    return {command, 1'b0, 5'd0, address};
  endfunction

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_acquire();
    batch_header[0] = request_header(CMD_READ, address);
    batch_data[0] = 16'(random_word());
    ring_batch(1, 1'b0, 1'b1);
    value = batch_reply[0];
    ring_release();
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    ring_acquire();
    batch_header[0] = request_header(CMD_WRITE, address);
    batch_data[0] = value;
    ring_batch(1, 1'b0, 1'b1);
    ring_release();
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] mask,
                                 input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h", what, address,
                     value, expected, mask));
    end
  endtask

  // Poll a register until it matches, within limit ring cycles
  task automatic await_register(input logic [7:0] address, input logic [15:0] mask,
                                input logic [15:0] expected, input int limit, input string what);
    logic [15:0] value;
    longint start;
    start = ring_cycle;
    forever begin
      ring_read(address, value);
      if ((value & mask) === (expected & mask)) begin
        return;
      end
      if (ring_cycle - start > limit) begin
        fail($sformatf("%s: register %02h still reads %04h after %0d ring cycles, expected %04h under mask %04h",
                       what, address, value, limit, expected, mask));
        return;
      end
    end
  endtask

  task automatic fill_settings_batch(input settings_t s);
    batch_header[0] = request_header(CMD_WRITE, REG_PLANES);
    batch_data[0] = s.planes;
    batch_header[1] = request_header(CMD_WRITE, REG_STEP);
    batch_data[1] = s.step;
    batch_header[2] = request_header(CMD_WRITE, REG_SCALE_INIT);
    batch_data[2] = s.scale_init;
    batch_header[3] = request_header(CMD_WRITE, REG_SCHED01);
    batch_data[3] = s.sched01;
    batch_header[4] = request_header(CMD_WRITE, REG_SCHED23);
    batch_data[4] = s.sched23;
    batch_header[5] = request_header(CMD_WRITE, REG_BOX_X);
    batch_data[5] = s.box_x;
    batch_header[6] = request_header(CMD_WRITE, REG_BOX_Y);
    batch_data[6] = s.box_y;
    batch_header[7] = request_header(CMD_WRITE, REG_BOX_Z0);
    batch_data[7] = s.box_z0;
    batch_header[8] = request_header(CMD_WRITE, REG_BOX_Z1);
    batch_data[8] = s.box_z1;
    batch_header[9] = request_header(CMD_WRITE, REG_CTRL);
    batch_data[9] = s.ctrl & 16'hfffe;
  endtask

  // Write a full register set, commit it and wait for COMMIT_BUSY to clear
  // FIXED_SCALE is written before the commit, because the contract leaves open whether one write may do both.
  longint commit_done_cycle = 0;
  longint commit_sent_cycle = 0;
  int commit_ring_cycles = 0;

  task automatic commit_settings(input settings_t s, input string label);
    logic [15:0] value;
    longint start;
    ring_acquire();
    fill_settings_batch(s);
    batch_header[10] = request_header(CMD_WRITE, REG_CTRL);
    batch_data[10] = (s.ctrl & 16'hfffe) | 16'h0001;
    batch_header[11] = request_header(CMD_READ, REG_STATUS);
    batch_data[11] = 16'h0000;
    ring_batch(12, 1'b0, 1'b1);
    shadow = s;
    start = ring_cycle;
    if (batch_reply[11][BUSY_BIT] !== 1'b1) begin
      fail($sformatf("commit %s: STATUS reads %04h right after the commit, COMMIT_BUSY not set", label,
                     batch_reply[11]));
    end
    forever begin
      batch_header[0] = request_header(CMD_READ, REG_STATUS);
      batch_data[0] = 16'h0000;
      ring_batch(1, 1'b0, 1'b1);
      value = batch_reply[0];
      if (value[BUSY_BIT] === 1'b0) begin
        break;
      end
      if (ring_cycle - start > COMMIT_LIMIT) begin
        fail($sformatf("commit %s: COMMIT_BUSY still set after %0d ring cycles", label, COMMIT_LIMIT));
        break;
      end
    end
    commit_ring_cycles = int'(ring_cycle - start);
    commit_done_cycle = cycle;
    ring_release();
    note($sformatf("committed %s: %s", label, settings_text(s)));
  endtask

  // Commit with the wrong plane count and step, then write the right ones and commit again while
  // the first commit is in flight. The second COMMIT must be kept and must take the shadow set as
  // it is when the first completes.
  task automatic commit_twice(input settings_t s, input string label);
    settings_t decoy;
    logic [15:0] value;
    longint start;
    decoy = s;
    decoy.planes = (s.planes + 16'd3) & 16'h000f;
    decoy.step = s.step ^ 16'h0055;
    ring_acquire();
    fill_settings_batch(decoy);
    batch_header[10] = request_header(CMD_WRITE, REG_CTRL);
    batch_data[10] = (s.ctrl & 16'hfffe) | 16'h0001;
    batch_header[11] = request_header(CMD_WRITE, REG_PLANES);
    batch_data[11] = s.planes;
    batch_header[12] = request_header(CMD_WRITE, REG_STEP);
    batch_data[12] = s.step;
    batch_header[13] = request_header(CMD_WRITE, REG_CTRL);
    batch_data[13] = (s.ctrl & 16'hfffe) | 16'h0001;
    batch_header[14] = request_header(CMD_READ, REG_STATUS);
    batch_data[14] = 16'h0000;
    ring_batch(15, 1'b0, 1'b1);
    commit_sent_cycle = cycle;
    shadow = s;
    if (batch_reply[14][BUSY_BIT] !== 1'b1) begin
      fail($sformatf("commit %s: STATUS reads %04h after the second commit, COMMIT_BUSY not set", label,
                     batch_reply[14]));
    end
    ring_release();

    // Poll twice, apart, in case the flag drops between the two commits
    for (int round = 0; round < 2; round++) begin
      start = ring_cycle;
      forever begin
        ring_read(REG_STATUS, value);
        if (value[BUSY_BIT] === 1'b0) begin
          break;
        end
        if (ring_cycle - start > COMMIT_LIMIT) begin
          fail($sformatf("commit %s: COMMIT_BUSY still set after %0d ring cycles", label, COMMIT_LIMIT));
          break;
        end
      end
      repeat (20) @(posedge ring_clk);
    end
    commit_done_cycle = cycle;
    note($sformatf("committed %s over a commit in flight: %s", label, settings_text(s)));
  endtask

  // Check every register against its reset value
  task automatic check_reset_registers(input string what);
    settings_t r;
    r = reset_settings();
    expect_register(REG_ID, 16'hffff, ID_VALUE, what);
    expect_register(REG_CTRL, 16'h0003, 16'h0000, what);
    expect_register(REG_PLANES, 16'h01ff, r.planes, what);
    expect_register(REG_STEP, 16'h00ff, r.step, what);
    expect_register(REG_SCALE_INIT, 16'hffff, r.scale_init, what);
    expect_register(REG_SCHED01, 16'hffff, r.sched01, what);
    expect_register(REG_SCHED23, 16'hffff, r.sched23, what);
    expect_register(REG_BOX_X, 16'h1f1f, r.box_x, what);
    expect_register(REG_BOX_Y, 16'h1f1f, r.box_y, what);
    expect_register(REG_BOX_Z0, 16'h01ff, r.box_z0, what);
    expect_register(REG_BOX_Z1, 16'h01ff, r.box_z1, what);
  endtask

  // Power controller model
  int rail_delay_low = 200;
  int rail_delay_high = 400;

  initial begin
    bit target;
    int countdown;
    pm_rail_good = 1'b0;
    target = 1'b0;
    countdown = 0;
    forever begin
      @(posedge clk);
      if ((pm_rail_en === 1'b1) != target) begin
        target = (pm_rail_en === 1'b1);
        countdown = random_range(rail_delay_low, rail_delay_high);
      end else if (countdown > 0) begin
        countdown--;
        if (countdown == 0) begin
          #(0.37 * clk_period);
          pm_rail_good = target;
        end
      end
    end
  end

  task automatic set_power_request(input bit value);
    @(posedge clk);
    #(0.37 * clk_period);
    pm_pwr_req = value;
  endtask

  task automatic await_ack(input bit value, input int limit, input string what);
    longint start;
    start = cycle;
    while (pm_pwr_ack !== value) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: pm_pwr_ack did not reach %0d within %0d cycles", what, value, limit));
        return;
      end
    end
    last_progress_cycle = cycle;
  endtask

  // Time helpers
  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #(clk_skew);
  endtask

  function automatic int expect_volume(input int source, input int base, input int planes,
                                       input int label);
    int e;
    e = expect_count;
    expect_source[e] = source;
    expect_base[e] = base;
    expect_planes[e] = planes;
    expect_label[e] = label;
    expect_received[e] = 0;
    expect_done[e] = 1'b0;
    expect_whole[e] = 1'b0;
    expect_first_cycle[e] = -1;
    expect_last_cycle[e] = -1;
    expect_count++;
    return e;
  endfunction

  function automatic string expect_name(input int e);
    if (expect_source[e] == FROM_CASE) begin
      return $sformatf("volume %0d", expect_label[e]);
    end
    return $sformatf("probe %0d", expect_label[e]);
  endfunction

  // Give up the output of every volume up to last. What came out was already checked as a prefix.
  task automatic abandon_through(input int last);
    while (sink_index <= last && sink_index < expect_count) begin
      note($sformatf("%s abandoned after %0d of %0d output beats", expect_name(sink_index),
                     expect_received[sink_index], expect_planes[sink_index] * PLANE_BEATS));
      expect_done[sink_index] = 1'b1;
      sink_index++;
      sink_beat = 0;
    end
  endtask

  task automatic await_output(input int e, input int limit, input string what);
    longint start;
    start = cycle;
    while (!expect_done[e]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: output of %s incomplete after %0d cycles (%0d of %0d beats)", what,
                       expect_name(e), limit, expect_received[e], expect_planes[e] * PLANE_BEATS));
        return;
      end
    end
  endtask

  task automatic take_beat(input logic [63:0] data, input logic last, input logic user);
    int e;
    int beat;
    logic [63:0] expected;
    bit want_user;
    bit want_last;
    if (sink_index >= expect_count) begin
      fail($sformatf("output beat %016h (tuser %b tlast %b) while no volume is expected", data, user,
                     last));
      return;
    end
    e = sink_index;
    beat = sink_beat;
    want_user = (beat == 0);
    want_last = (beat % PLANE_BEATS == PLANE_BEATS - 1);
    if (user !== want_user || last !== want_last) begin
      fail($sformatf("%s plane %0d beat %0d: tuser %b tlast %b, expected %b %b", expect_name(e),
                     beat / PLANE_BEATS, beat % PLANE_BEATS, user, last, want_user, want_last));
    end
    if (expect_source[e] == FROM_CASE) begin
      expected = output_beats[expect_base[e] + beat];
    end else if (expect_source[e] == FROM_PROBE) begin
      expected = probe_beats[expect_base[e] + beat] & VOXEL_MASK;
    end else begin
      expected = data;
    end
    if (data !== expected) begin
      report_mismatch(e, beat, data, expected);
    end
    if (beat == 0) begin
      expect_first_cycle[e] = cycle;
    end
    expect_last_cycle[e] = cycle;
    expect_received[e]++;
    if (want_last && plane_end_count < MAX_PLANE_ENDS) begin
      plane_end_cycle[plane_end_count] = cycle;
      plane_end_count++;
    end
    sink_beat++;
    if (sink_beat == expect_planes[e] * PLANE_BEATS) begin
      expect_done[e] = 1'b1;
      expect_whole[e] = 1'b1;
      volumes_since_reset++;
      sink_index++;
      sink_beat = 0;
      note($sformatf("%s output complete and checked (%0d planes)", expect_name(e), expect_planes[e]));
    end
    last_progress_cycle = cycle;
  endtask

  task automatic report_mismatch(input int e, input int beat, input logic [63:0] data,
                                 input logic [63:0] expected);
    int plane;
    int row;
    plane = beat / PLANE_BEATS;
    row = (beat % PLANE_BEATS) / 8;
    fail($sformatf("%s plane %0d beat %0d: tdata %016h, expected %016h", expect_name(e), plane,
                   beat % PLANE_BEATS, data, expected));
    if (mismatch_reports < 40) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (data[16*slot +: 16] !== expected[16*slot +: 16]) begin
          mismatch_reports++;
          $display("%s      voxel x %0d y %0d z %0d: %04h, expected %04h", stamp(),
                   4 * (beat % 8) + slot, row, plane, data[16*slot +: 16], expected[16*slot +: 16]);
        end
      end
    end
  endtask

  initial begin
    m_axis_tready = 1'b0;
    forever begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        take_beat(m_axis_tdata, m_axis_tlast, m_axis_tuser);
      end
      #(clk_skew);
      m_axis_tready = !sink_hold && (sink_ready_percent >= 100 || random_below(100) < sink_ready_percent);
    end
  end

  // Send count beats from just after a clk edge, starting at beat skip
  // An aborted stream drops tvalid at once, which only a power-down or a reset does.
  longint last_accept_cycle = 0;

  task automatic send_stream(input bit from_case, input int base, input int count, input int label,
                             input bit first_is_tuser, input int skip = 0);
    int sent;
    bit accepted;
    sent = skip;
    while (sent < count) begin
      if (source_abort) begin
        break;
      end
      if (source_valid_percent < 100 && random_below(100) >= source_valid_percent) begin
        s_axis_tvalid = 1'b0;
        clk_wait(1);
        continue;
      end
      if (from_case && label == flip_volume && (sent == flip_beat_a || sent == flip_beat_b)) begin
        s_axis_tvalid = 1'b0;
        while (!flip_allowed) begin
          clk_wait(1);
        end
      end
      s_axis_tdata = from_case ? input_beats[base + sent] : probe_beats[base + sent];
      s_axis_tuser = first_is_tuser && sent == 0;
      s_axis_tlast = (sent % PLANE_BEATS == PLANE_BEATS - 1);
      if (from_case && label == flip_volume && (sent == flip_beat_a || sent == flip_beat_b)) begin
        s_axis_tlast = !s_axis_tlast;
      end
      s_axis_tvalid = 1'b1;
      accepted = 1'b0;
      while (!accepted) begin
        @(posedge clk);
        accepted = (rst_n === 1'b1 && s_axis_tready === 1'b1);
        if (accepted) begin
          last_progress_cycle = cycle;
          last_accept_cycle = cycle;
          if (from_case) begin
            volume_beats[label]++;
          end
          if (from_case && sent == 0) begin
            volume_started[label] = 1'b1;
            tuser_cycle[label] = cycle;
          end
        end
        #(clk_skew);
        if (!accepted && source_abort) begin
          break;
        end
      end
      if (!accepted) begin
        break;
      end
      sent++;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic source_case();
    clk_wait(1);
    for (int v = 0; v < volume_count; v++) begin
      while (!permission[v]) begin
        @(posedge clk);
        #(clk_skew);
      end
      send_stream(1'b1, vol_in_base[v], vol_sent[v], v, 1'b1);
      if (vol_kind[v] == KIND_NORMAL) begin
        expected_scale = have_scales ? vol_scale_meas[v] : -1;
      end
      source_done[v] = 1'b1;
    end
  endtask

  // Fill probe volumes with random voxels and random bits 15:12, which the block must ignore
  function automatic int make_probe(input int planes);
    int base;
    base = probe_top;
    if (probe_top + planes * PLANE_BEATS > MAX_PROBE_BEATS) begin
      base = 0;
    end
    for (int i = 0; i < planes * PLANE_BEATS; i++) begin
      probe_beats[base + i] = {random_word(), random_word()};
    end
    probe_top = base + planes * PLANE_BEATS;
    return base;
  endfunction

  // Measured scale of a probe volume, as the specification defines it
  function automatic int probe_scale(input int base, input int planes, input settings_t s,
                                     input int previous);
    logic [127:0] count;
    logic [127:0] sum;
    logic [127:0] squares;
    logic [127:0] numerator;
    logic [127:0] quotient;
    int last_plane;
    count = 0;
    sum = 0;
    squares = 0;
    last_plane = (int'(s.box_z1) < planes - 1) ? int'(s.box_z1) : planes - 1;
    for (int z = int'(s.box_z0); z <= last_plane; z++) begin
      for (int y = int'(s.box_y[4:0]); y <= int'(s.box_y[12:8]); y++) begin
        for (int x = int'(s.box_x[4:0]); x <= int'(s.box_x[12:8]); x++) begin
          logic [63:0] word;
          logic [11:0] value;
          word = probe_beats[base + z * PLANE_BEATS + y * 8 + x / 4];
          value = word[16 * (x % 4) +: 12];
          count += 1;
          sum += value;
          squares += value * value;
        end
      end
    end
    if (count == 0 || sum == 0) begin
      return previous;
    end
    numerator = 32768 * (count * squares - sum * sum);
    quotient = numerator / (sum * sum);
    return (quotient > 65535) ? 65535 : int'(quotient);
  endfunction

  task automatic identity_stream();
    identity_running = 1'b1;
    clk_wait(1);
    while (!source_abort) begin
      int base;
      base = make_probe(identity_planes);
      void'(expect_volume(FROM_PROBE, base, identity_planes, probe_count));
      probe_count++;
      send_stream(1'b0, base, identity_planes * PLANE_BEATS, probe_count - 1, 1'b1);
    end
    identity_running = 1'b0;
  endtask

  // Monitor of reset state, unknowns, the AXI hold rule and the power sequence
  bit previous_reset = 1'b0;
  bit second_reset_edge = 1'b0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [65:0] previous_beat = '0;
  bit previous_rail_en = 1'b0;
  bit previous_ack = 1'b0;
  bit previous_tready = 1'b0;
  bit monitor_started = 1'b0;
  int request_high_run = 0;
  int request_low_run = 0;
  int good_high_run = 0;
  int good_low_run = 0;
  int run_since_reset = 0;
  bit good_low_seen = 1'b0;
  bit good_cycled = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      monitor_clk_edge();
    end
  end

  task automatic monitor_clk_edge();
    bit in_reset;
    bit new_beat;

    // Count how long each input has held
    if (pm_pwr_req === 1'b1) begin
      request_high_run++;
      request_low_run = 0;
    end else begin
      request_low_run++;
      request_high_run = 0;
    end
    if (pm_rail_good === 1'b1) begin
      good_high_run++;
      good_low_run = 0;
      if (good_low_seen) begin
        good_cycled = 1'b1;
      end
    end else begin
      good_low_run++;
      good_high_run = 0;
      if (good_low_run >= 2 && run_since_reset >= 2) begin
        good_low_seen = 1'b1;
      end
    end
    in_reset = (rst_n !== 1'b1);
    if (in_reset) begin
      run_since_reset = 0;
      good_low_seen = 1'b0;
      good_cycled = 1'b0;
    end else begin
      run_since_reset++;
    end
    if (!monitor_started) begin
      monitor_started = 1'b1;
      previous_reset = in_reset;
      return;
    end

    // Check the ports while the block is held in reset
    if (previous_reset && second_reset_edge) begin
      if ({m_axis_tdata, m_axis_tlast, m_axis_tuser} !== '0) begin
        fail($sformatf("during rst_n: m_axis_tdata %h tlast %b tuser %b, expected 0", m_axis_tdata, m_axis_tlast,
                       m_axis_tuser));
      end
    end
    if (scan_out !== '0) begin
      fail($sformatf("scan_out %h with scan_en 0", scan_out));
    end
    if (previous_reset) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || pm_rail_en !== 1'b0
          || pm_pwr_ack !== 1'b0) begin
        fail($sformatf("during rst_n: s_axis_tready %b m_axis_tvalid %b pm_rail_en %b pm_pwr_ack %b",
                       s_axis_tready, m_axis_tvalid, pm_rail_en, pm_pwr_ack));
      end
    end else begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, pm_rail_en, pm_pwr_ack})) begin
        fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b pm_rail_en %b pm_pwr_ack %b",
                       s_axis_tready, m_axis_tvalid, pm_rail_en, pm_pwr_ack));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tuser})) begin
        fail("m_axis_tlast or m_axis_tuser unknown on a valid beat");
      end

      // Check that a presented output beat holds until taken
      if (previous_valid && !previous_ready) begin
        if (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tlast, m_axis_tuser} !== previous_beat) begin
          fail($sformatf("m_axis beat %h withdrawn or changed to %b/%h before it was taken",
                         previous_beat, m_axis_tvalid, {m_axis_tdata, m_axis_tlast, m_axis_tuser}));
        end
      end

      // Check each power-sequence step
      if (pm_rail_en === 1'b1 && !previous_rail_en) begin
        if (request_high_run < 2 || good_low_run < 2 || !good_low_seen) begin
          fail($sformatf("pm_rail_en rose with pm_pwr_req high %0d cycles, pm_rail_good low %0d cycles%s",
                         request_high_run, good_low_run,
                         pick(good_low_seen, "", ", pm_rail_good not seen low since rst_n")));
        end
      end
      if (pm_rail_en === 1'b0 && previous_rail_en) begin
        if (request_low_run < 2 || previous_tready || s_axis_tready !== 1'b0) begin
          fail($sformatf("pm_rail_en fell with pm_pwr_req low %0d cycles, s_axis_tready %b",
                         request_low_run, s_axis_tready));
        end
      end
      if (pm_pwr_ack === 1'b1 && !previous_ack) begin
        if (!good_cycled || good_high_run < PARTITION_RESET || pm_rail_en !== 1'b1 || request_high_run < 2) begin
          fail($sformatf("pm_pwr_ack rose with pm_rail_good high %0d cycles (%s), pm_rail_en %b",
                         good_high_run, pick(good_cycled, "seen low before", "not seen low and high since rst_n"),
                         pm_rail_en));
        end
      end
      if (pm_pwr_ack === 1'b0 && previous_ack && !previous_reset) begin
        if (good_low_run < 2 || pm_rail_en !== 1'b0) begin
          fail($sformatf("pm_pwr_ack fell with pm_rail_good low %0d cycles, pm_rail_en %b", good_low_run,
                         pm_rail_en));
        end
      end

      // Check that no step waits too long
      if (request_low_run >= RAIL_DROP_LIMIT && pm_rail_en === 1'b1) begin
        fail($sformatf("pm_rail_en still high %0d cycles after pm_pwr_req fell", request_low_run));
      end
      if (good_low_run >= ACK_DROP_LIMIT && pm_rail_en === 1'b0 && pm_pwr_ack === 1'b1) begin
        fail($sformatf("pm_pwr_ack still high %0d cycles after pm_rail_good fell", good_low_run));
      end
      if (request_high_run >= RAIL_RISE_LIMIT && good_low_run >= RAIL_RISE_LIMIT && good_low_seen
          && run_since_reset >= RAIL_RISE_LIMIT && pm_rail_en === 1'b0 && pm_pwr_ack === 1'b0) begin
        fail($sformatf("pm_rail_en still low %0d cycles into a request with pm_rail_good low",
                       request_high_run));
      end
      if (request_high_run >= ACK_RISE_LIMIT && good_high_run >= ACK_RISE_LIMIT && good_cycled
          && pm_rail_en === 1'b1 && pm_pwr_ack === 1'b0) begin
        fail($sformatf("pm_pwr_ack still low %0d cycles after pm_rail_good rose", good_high_run));
      end

      // Check that no port moves data unless the partitions are on
      if (s_axis_tready === 1'b1 && (pm_pwr_ack !== 1'b1 || pm_rail_en !== 1'b1)) begin
        fail($sformatf("s_axis_tready high with pm_pwr_ack %b pm_rail_en %b", pm_pwr_ack, pm_rail_en));
      end
      if (s_axis_tready === 1'b1 && request_low_run >= READY_DROP_LIMIT) begin
        fail($sformatf("s_axis_tready still high %0d cycles after pm_pwr_req fell", request_low_run));
      end
      new_beat = (m_axis_tvalid === 1'b1) && (!previous_valid || previous_ready);
      if (new_beat && (pm_pwr_ack !== 1'b1 || pm_rail_en !== 1'b1 || request_low_run >= NEW_BEAT_LIMIT)) begin
        fail($sformatf("new m_axis beat presented with pm_pwr_ack %b pm_rail_en %b, pm_pwr_req low %0d cycles",
                       pm_pwr_ack, pm_rail_en, request_low_run));
      end
    end

    // Keep this edge for the next
    second_reset_edge = previous_reset && in_reset;
    previous_reset = in_reset;
    previous_valid = (m_axis_tvalid === 1'b1);
    previous_ready = (m_axis_tready === 1'b1);
    previous_beat = {m_axis_tdata, m_axis_tlast, m_axis_tuser};
    previous_rail_en = (pm_rail_en === 1'b1);
    previous_ack = (pm_pwr_ack === 1'b1);
    previous_tready = (s_axis_tready === 1'b1);
  endtask

  // Ring monitor
  // Every word must leave one cycle after it arrived, and nothing may leave while the node is in reset.
  bit ring_monitor_started = 1'b0;
  bit ring_previous_reset = 1'b0;
  bit ring_previous_valid = 1'b0;

  initial begin
    forever begin
      @(posedge ring_clk);
      if (ring_monitor_started) begin
        if (ring_previous_reset) begin
          if (ring_out_valid !== 1'b0 || ring_out_data !== 16'h0000) begin
            fail($sformatf("ring_out_valid %b ring_out_data %h during ring_rst_n", ring_out_valid, ring_out_data));
          end
        end else if (ring_out_valid !== ring_previous_valid) begin
          fail($sformatf("ring_out_valid %b one cycle after ring_in_valid %b", ring_out_valid,
                         ring_previous_valid));
        end else if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
          fail($sformatf("ring_out_data %h unknown on a valid word", ring_out_data));
        end
      end
      ring_monitor_started = 1'b1;
      ring_previous_reset = (ring_rst_n !== 1'b1);
      ring_previous_valid = (ring_in_valid === 1'b1);
    end
  end

  // Watchdog
  initial begin
    forever begin
      repeat (1000) @(posedge clk);
      if (cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no beat or ring request for %0d cycles (input volume %0d, output %0d beat %0d)",
                       WATCHDOG_CYCLES, current_volume, sink_index, sink_beat));
        finish_run();
      end
      if ($realtime > time_limit) begin
        fail($sformatf("watchdog: run exceeds %0.0f ns", time_limit));
        finish_run();
      end
    end
  end

  // Resets at their minimum lengths
  // A clock reset starts just after a clk edge and a lone ring reset just after a ring_clk edge.
  // With permit_at_release set, the source offers that volume in the first cycle after rst_n ends.
  task automatic pulse_resets(input bit clock_reset, input bit ring_reset);
    fork
      begin
        if (clock_reset) begin
          rst_n = 1'b0;
          if (s_axis_tvalid !== 1'b1) begin
            s_axis_tdata = {random_word(), random_word()};
            s_axis_tuser = 1'b0;
            s_axis_tlast = 1'b0;
            s_axis_tvalid = 1'b1;
          end
          repeat (4) @(posedge clk);
          source_abort = 1'b0;
          if (permit_at_release >= 0) begin
            permission[permit_at_release] = 1'b1;
            permit_at_release = -1;
          end
          #(clk_skew);
          if (s_axis_tvalid === 1'b1 && !permission_pending()) begin
            s_axis_tvalid = 1'b0;
          end
          rst_n = 1'b1;
          volumes_since_reset = 0;
          expected_scale = 0;
        end
      end
      begin
        if (ring_reset) begin
          ring_rst_n = 1'b0;
          repeat (4) @(posedge ring_clk);
          #(ring_skew);
          ring_rst_n = 1'b1;
          shadow = reset_settings();
        end
      end
    join
  endtask

  function automatic bit permission_pending();
    for (int v = 0; v < volume_count; v++) begin
      if (permission[v] && !source_done[v]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit test_is(input string name);
    return test_name == name;
  endfunction

  // A volume starts after the previous one has fully left when a hook needs a quiet block
  function automatic bit needs_break(input int v);
    if (v == 0) begin
      return 1'b0;
    end
    return vol_reset_before[v] != 0 || vol_kind[v - 1] == KIND_ABANDONED || vol_kind[v] == KIND_ABANDONED
           || (test_is("volumes") && v == volume_count - 1) || test_is("single");
  endfunction

  task automatic drain_case(input int v, input string what);
    if (v >= 0) begin
      await_output(case_expect[v], 200000, what);
    end
  endtask

  // Check SCALE_MEAS against the last volume accepted whole
  task automatic check_scale(input string what);
    if (expected_scale >= 0) begin
      await_register(REG_SCALE_MEAS, 16'hffff, 16'(expected_scale), STATUS_LIMIT, what);
    end
  endtask

  // Mid-traffic load before a reset: back-to-back probe volumes with input and output both running
  task automatic start_identity_traffic(input int planes, input string label);
    identity_planes = planes;
    commit_settings(identity_settings(planes), label);
    identity_first = expect_count;
    source_abort = 1'b0;
    fork
      identity_stream();
    join_none
  endtask

  task automatic await_identity_output(input int beats, input string what);
    longint start;
    int total;
    start = cycle;
    total = 0;
    while (total < beats) begin
      @(posedge clk);
      total = 0;
      for (int e = identity_first; e < expect_count; e++) begin
        total += expect_received[e];
      end
      if (cycle - start > 30000) begin
        fail($sformatf("%s: probe output did not start", what));
        break;
      end
    end
    #(clk_skew);
  endtask

  // rst_n, alone or with ring_rst_n, before volume v, in mid-traffic and with pm_pwr_req held high
  task automatic reset_event(input int v, input bit ring_too);
    string what;
    logic [15:0] value;
    logic [15:0] planes_after;
    longint recommit_cycle;
    int last_expect;
    what = pick(ring_too, "both resets", "rst_n");
    if (vol_kind[v - 1] == KIND_ABANDONED) begin
      clk_wait(random_range(1, 200));
    end else begin
      drain_case(v - 1, what);
      check_scale($sformatf("%s: SCALE_MEAS before reset", what));
      start_identity_traffic(2, $sformatf("probe traffic before %s", what));
      await_identity_output(random_range(1, 200), what);
      clk_wait(random_range(0, 50));
    end

    // Hit the block with the output running and an input beat on offer
    note($sformatf("%s in mid-traffic before volume %0d (output %s beat %0d)", what, v,
                   expect_name(sink_index), sink_beat));
    rail_delay_low = 300;
    rail_delay_high = 500;
    source_abort = 1'b1;
    last_expect = expect_count - 1;
    case_expect[v] = expect_volume(FROM_CASE, vol_out_base[v], vol_planes[v], v);
    permit_at_release = v;
    planes_after = ring_too ? reset_settings().planes : shadow.planes;
    fork
      pulse_resets(1'b1, ring_too);
      begin
        // Read over the ring in the first ring cycle after rst_n ends
        if (!ring_too) begin
          while (rst_n !== 1'b0) begin
            @(posedge clk);
          end
          while (rst_n !== 1'b1) begin
            @(posedge clk);
          end
          ring_acquire();
          @(posedge ring_clk);
          #(ring_skew);
        end else begin
          while (ring_rst_n !== 1'b0) begin
            #(0.1);
          end
          while (ring_rst_n !== 1'b1) begin
            #(0.1);
          end
          ring_acquire();
        end
        batch_header[0] = request_header(CMD_READ, REG_PLANES);
        batch_data[0] = 16'h0000;
        ring_batch(1, 1'b1, 1'b1);
        value = batch_reply[0];
        ring_release();
        if (value[8:0] !== planes_after[8:0]) begin
          fail($sformatf("%s: PLANES reads %04h in the first cycle after reset, expected %04h", what, value,
                         planes_after));
        end
      end
    join
    source_abort = 1'b0;
    if (identity_running) begin
      fail($sformatf("%s: probe source still running after reset", what));
    end
    abandon_through(last_expect);

    // Recommit while the held tuser beat waits for power-up
    commit_settings(case_settings(v), $sformatf("volume %0d after %s", v, what));
    recommit_cycle = commit_done_cycle;
    early_commit[v] = 1'b1;
    await_register(REG_SCALE_MEAS, 16'hffff, 16'h0000, STATUS_LIMIT, $sformatf("%s: SCALE_MEAS", what));
    await_register(REG_VOLUMES, 16'hffff, 16'h0000, STATUS_LIMIT, $sformatf("%s: VOLUMES", what));
    await_ack(1'b1, 20000, $sformatf("power-up after %s", what));
    while (!volume_started[v]) begin
      @(posedge clk);
    end
    if (tuser_cycle[v] <= recommit_cycle) begin
      fail($sformatf("%s: volume %0d tuser accepted at cycle %0d, before the recommit ended at %0d", what,
                     v, tuser_cycle[v], recommit_cycle));
    end
    rail_delay_low = 200;
    rail_delay_high = 400;
  endtask

  // Let an abandoned volume's output start, when its input allows, so that power-down meets it running
  task automatic await_first_output(input int e, input string what);
    longint start;
    start = cycle;
    while (expect_received[e] == 0 && cycle - start < 3000) begin
      @(posedge clk);
    end
    #(clk_skew);
    note($sformatf("%s: %0d output beats out when the input stopped %0d cycles ago", what, expect_received[e],
                   cycle - start));
    clk_wait(random_range(20, 300));
  endtask

  // Power down and up with nothing in flight
  task automatic power_cycle_idle(input string what);
    note($sformatf("%s: power-down with the block idle", what));
    set_power_request(1'b0);
    await_ack(1'b0, 5000, what);
    expect_register(REG_STATUS, 16'h000e, 16'h0000, $sformatf("%s: STATUS while off", what));
    clk_wait(random_range(100, 300));
    note($sformatf("%s: power-up", what));
    set_power_request(1'b1);
    await_ack(1'b1, 5000, what);
    await_register(REG_STATUS, 16'h000e, 16'h0008, STATUS_LIMIT, $sformatf("%s: STATUS after power-up", what));
  endtask

  // Power down in mid-volume and abandon volume e's output
  task automatic power_down_abandon(input int last_expect, input bit output_stalled, input string what);
    note($sformatf("%s: pm_pwr_req falls (%s)", what, pick(output_stalled, "output stalled", "input stopped")));
    set_power_request(1'b0);
    await_ack(1'b0, 5000, what);
    if (output_stalled) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail($sformatf("%s: the stalled output beat was not held through power-down", what));
      end
      clk_wait(50);
      sink_hold = 1'b0;
      clk_wait(50);
    end
    source_abort = 1'b1;
    clk_wait(2);
    source_abort = 1'b0;
    abandon_through(last_expect);
    await_register(REG_STATUS, 16'h000c, 16'h0004, STATUS_LIMIT, $sformatf("%s: ABANDONED set, POWERED clear", what));
    ring_write(REG_STATUS, 16'h0004);
    await_register(REG_STATUS, 16'h0004, 16'h0000, STATUS_LIMIT, $sformatf("%s: ABANDONED cleared", what));
    clk_wait(random_range(100, 300));
    note($sformatf("%s: power-up", what));
    set_power_request(1'b1);
    await_ack(1'b1, 5000, what);
    abandon_count++;
  endtask

  // The case volumes, with a control thread beside the source
  task automatic run_case(input int first_volume);
    fork
      source_case();
      control_case(first_volume);
    join
  endtask

  task automatic control_case(input int first_volume);
    for (int v = first_volume; v < volume_count; v++) begin
      current_volume = v;

      // Hooks between volumes
      if (v > 0 && needs_break(v)) begin
        while (!source_done[v - 1]) begin
          clk_wait(1);
        end
        if (vol_reset_before[v] != 0) begin
          reset_event(v, test_is("reset_both"));
        end else if (vol_kind[v - 1] == KIND_ABANDONED) begin
          await_first_output(case_expect[v - 1], $sformatf("volume %0d", v - 1));
          power_down_abandon(case_expect[v - 1], 1'b0, $sformatf("volume %0d", v - 1));
        end else begin
          drain_case(v - 1, $sformatf("before volume %0d", v));
          check_scale($sformatf("SCALE_MEAS after volume %0d", v - 1));
          if (test_is("single")) begin
            power_cycle_idle($sformatf("before volume %0d", v));
          end
        end
      end
      if (test_is("volumes") && v == volume_count - 1) begin
        lone_volume = v;
        source_valid_percent = 100;
        sink_ready_percent = 100;
      end

      // Commit unless done right after the previous tuser
      if (!early_commit[v]) begin
        commit_settings(case_settings(v), $sformatf("volume %0d", v));
      end
      if (case_expect[v] < 0) begin
        case_expect[v] = expect_volume(FROM_CASE, vol_out_base[v], vol_planes[v], v);
        permission[v] = 1'b1;
      end
      while (!volume_started[v]) begin
        clk_wait(1);
      end
      note($sformatf("volume %0d started (%0d planes, kind %0d)", v, vol_planes[v], vol_kind[v]));

      // A tuser beat that cuts a volume short opens its own volume only after the padding, and the
      // port takes one more beat meanwhile. Wait for the third beat before the next commit.
      if (v > 0 && vol_kind[v - 1] == KIND_CUT) begin
        while (volume_beats[v] < 3 && !source_done[v]) begin
          clk_wait(1);
        end
      end

      // Commit the next volume inside the window between this tuser and its leaving staging
      if (v + 1 < volume_count && vol_reset_before[v + 1] == 0 && test_is("commit")) begin
        commit_twice(case_settings(v + 1), $sformatf("volume %0d", v + 1));
        early_commit[v + 1] = 1'b1;
        note($sformatf("volume %0d settings sent %0d cycles after volume %0d's tuser", v + 1,
                       commit_sent_cycle - tuser_cycle[v], v));
        if (commit_sent_cycle - tuser_cycle[v] > PLANE_CYCLES) begin
          fail($sformatf("commit of volume %0d sent %0d cycles after the tuser, outside the staging window",
                         v + 1, commit_sent_cycle - tuser_cycle[v]));
        end
      end else if (v + 1 < volume_count && vol_reset_before[v + 1] == 0) begin
        commit_settings(case_settings(v + 1), $sformatf("volume %0d", v + 1));
        early_commit[v + 1] = 1'b1;
      end

      // Framing checks after a cut-short volume
      if (v > 0 && vol_kind[v - 1] == KIND_CUT) begin
        await_register(REG_STATUS, 16'h0002, 16'h0002, STATUS_LIMIT,
                       $sformatf("FRAME_ERR after volume %0d was cut short", v - 1));
        ring_write(REG_STATUS, 16'h0002);
        await_register(REG_STATUS, 16'h0002, 16'h0000, STATUS_LIMIT, "FRAME_ERR cleared");
      end
      if (test_is("reset_ring") && v == 1) begin
        ring_reset_event();
      end
      if (test_is("frame") && v == flip_volume) begin
        flip_allowed = 1'b1;
        while (!source_done[v]) begin
          clk_wait(1);
        end
        await_register(REG_STATUS, 16'h0002, 16'h0002, STATUS_LIMIT, "FRAME_ERR after tlast errors");
        ring_write(REG_STATUS, 16'h0002);
        await_register(REG_STATUS, 16'h0002, 16'h0000, STATUS_LIMIT, "FRAME_ERR cleared");
      end
    end

    // Close the last volume
    while (!source_done[volume_count - 1]) begin
      clk_wait(1);
    end
    if (vol_kind[volume_count - 1] == KIND_ABANDONED) begin
      await_first_output(case_expect[volume_count - 1], $sformatf("volume %0d", volume_count - 1));
      power_down_abandon(case_expect[volume_count - 1], 1'b0, $sformatf("volume %0d", volume_count - 1));
    end
  endtask

  // ring_rst_n alone while volumes stream, with no commit in flight
  task automatic ring_reset_event();
    logic [15:0] value;
    note("ring_rst_n in mid-traffic");
    ring_acquire();
    @(posedge ring_clk);
    #(ring_skew);

    // Offer a request while the node is in reset, which must not pass it on
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = request_header(CMD_WRITE, REG_PLANES);
    @(posedge ring_clk);
    #(ring_skew);
    ring_in_data = 16'h0003;
    @(posedge ring_clk);
    #(ring_skew);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    repeat (2) @(posedge ring_clk);
    #(ring_skew);
    ring_rst_n = 1'b1;
    shadow = reset_settings();

    // Read in the first cycle after the reset
    batch_header[0] = request_header(CMD_READ, REG_PLANES);
    batch_data[0] = 16'h0000;
    ring_batch(1, 1'b1, 1'b1);
    value = batch_reply[0];
    ring_release();
    if (value[8:0] !== reset_settings().planes[8:0]) begin
      fail($sformatf("ring_rst_n: PLANES reads %04h in the first cycle after reset, expected its reset value",
                     value));
    end
    check_reset_registers("after ring_rst_n");
    expect_register(REG_STATUS, 16'h0007, 16'h0000, "STATUS after ring_rst_n");
    await_register(REG_STATUS, 16'h0008, 16'h0008, STATUS_LIMIT, "POWERED after ring_rst_n");
    ring_protocol_checks();
  endtask

  // Requests the node must pass on without serving
  task automatic ring_protocol_checks();
    logic [15:0] value;
    ring_acquire();
    batch_header[0] = {CMD_WRITE, 1'b0, 5'd2, REG_PLANES};
    batch_data[0] = 16'h0007;
    batch_header[1] = {CMD_READ, 1'b1, 5'd0, REG_ID};
    batch_data[1] = 16'h1357;
    batch_header[2] = {2'b00, 1'b0, 5'd0, REG_PLANES};
    batch_data[2] = 16'h0009;
    batch_header[3] = {2'b11, 1'b0, 5'd0, REG_STEP};
    batch_data[3] = 16'h0011;
    batch_header[4] = {CMD_READ, 1'b0, 5'd31, REG_ID};
    batch_data[4] = 16'h2468;
    batch_header[5] = request_header(CMD_READ, 8'h0b);
    batch_data[5] = 16'hffff;
    batch_header[6] = request_header(CMD_READ, 8'hff);
    batch_data[6] = 16'hffff;
    batch_header[7] = request_header(CMD_WRITE, REG_ID);
    batch_data[7] = 16'h0000;
    batch_header[8] = request_header(CMD_WRITE, 8'h20);
    batch_data[8] = 16'h0001;
    batch_header[9] = request_header(CMD_READ, REG_ID);
    batch_data[9] = 16'h0000;
    ring_batch(10, 1'b0, 1'b1);
    if (batch_reply[5] !== 16'h0000 || batch_reply[6] !== 16'h0000) begin
      fail($sformatf("ring: unused addresses read %04h and %04h, expected 0", batch_reply[5], batch_reply[6]));
    end
    if (batch_reply[9] !== ID_VALUE) begin
      fail($sformatf("ring: ID reads %04h after a write to it", batch_reply[9]));
    end
    ring_release();
    expect_register(REG_PLANES, 16'h01ff, shadow.planes, "PLANES after requests for other nodes");
    expect_register(REG_STEP, 16'h00ff, shadow.step, "STEP after requests for other nodes");
    ring_read(REG_CTRL, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("CTRL.COMMIT reads %04h", value));
    end
  endtask

  // Stall run: output ready held low in mid-plane and near a volume boundary
  task automatic stall_script();
    int plan_volume [4];
    int plan_beat [4];
    int plan_length [4];
    int count;
    count = 0;
    for (int v = 0; v < volume_count && count < 3; v++) begin
      if (vol_planes[v] >= 4 && count == 0) begin
        plan_volume[count] = v;
        plan_beat[count] = 2 * PLANE_BEATS + 100;
        plan_length[count] = 1500;
        count++;
        plan_volume[count] = v;
        plan_beat[count] = (vol_planes[v] - 1) * PLANE_BEATS + 200;
        plan_length[count] = random_range(1200, 2400);
        count++;
      end else if (count == 2 && v > plan_volume[0]) begin
        plan_volume[count] = v;
        plan_beat[count] = random_range(PLANE_BEATS, vol_planes[v] * PLANE_BEATS - 1);
        plan_length[count] = random_range(1200, 2400);
        count++;
      end
    end

    // Hold the output at the first one-plane volume, so that the ones behind it pile up in the partitions
    for (int v = (count == 3) ? plan_volume[2] + 1 : volume_count; v < volume_count && count == 3; v++) begin
      if (vol_planes[v] == 1) begin
        plan_volume[count] = v;
        plan_beat[count] = 0;
        plan_length[count] = 4000;
        count++;
      end
    end
    for (int i = 0; i < count; i++) begin
      int e;
      longint start;
      int ready_low;
      while (case_expect[plan_volume[i]] < 0) begin
        clk_wait(1);
      end
      e = case_expect[plan_volume[i]];
      while (sink_index < e || (sink_index == e && sink_beat < plan_beat[i])) begin
        clk_wait(1);
      end
      sink_hold = 1'b1;
      start = cycle;
      ready_low = 0;
      while (cycle - start < plan_length[i]) begin
        @(posedge clk);
        if (s_axis_tready !== 1'b1) begin
          ready_low++;
        end
        last_progress_cycle = cycle;
      end
      #(clk_skew);
      sink_hold = 1'b0;
      note($sformatf("output held at volume %0d plane %0d beat %0d for %0d cycles (s_axis_tready low %0d of them)",
                     plan_volume[i], plan_beat[i] / PLANE_BEATS, plan_beat[i] % PLANE_BEATS,
                     plan_length[i], ready_low));
      stall_applied++;
    end
  endtask

  // Handover run: tuser beats swept across the cycle in which the previous scale becomes known
  // Each tuser beat is offered a set number of cycles after the last beat of the volume before, two
  // volumes at each offset, so that both staging buffers meet the cycle in which that volume's scale
  // is known. The rest of the volume is held back until HANDOVER_PACE cycles after the last beat
  // before, by which time the older staging buffer has been read out and the new volume's header
  // can start at once.
  task automatic handover_source();
    longint previous_last;
    longint rest_start;
    previous_last = 0;
    clk_wait(1);
    for (int v = 0; v < volume_count; v++) begin
      int offset;
      while (!permission[v]) begin
        clk_wait(1);
      end

      // Offer the tuser beat at its offset
      offset = HANDOVER_FIRST + (v - 1) / 2;
      if (v > 0) begin
        if (v >= 2 && vol_scale_meas[v - 1] == vol_scale_meas[v - 2]) begin
          fail($sformatf("handover: volumes %0d and %0d measure the same scale %04h, so volume %0d tests nothing",
                         v - 2, v - 1, vol_scale_meas[v - 1], v));
        end
        while (cycle < previous_last + offset - 1) begin
          @(posedge clk);
        end
        #(clk_skew);
      end
      send_stream(1'b1, vol_in_base[v], 1, v, 1'b1);
      if (v == 0) begin
        previous_last = tuser_cycle[0] - HANDOVER_FIRST;
      end else begin
        note($sformatf("handover: volume %0d tuser taken %0d cycles after the last beat of volume %0d", v,
                       tuser_cycle[v] - previous_last, v - 1));
        if (tuser_cycle[v] - previous_last != offset) begin
          fail($sformatf("handover: volume %0d tuser taken %0d cycles after the last beat before it, planned %0d",
                         v, tuser_cycle[v] - previous_last, offset));
        end
      end

      // Send the rest of the volume, which staging must take without a refusal
      // The first volume is paced as if the one before had ended at the first offset, which leaves
      // the commit of the second volume time to land.
      while (cycle < previous_last + HANDOVER_PACE - PLANE_BEATS) begin
        @(posedge clk);
      end
      #(clk_skew);
      rest_start = cycle;
      send_stream(1'b1, vol_in_base[v], vol_sent[v], v, 1'b1, 1);
      if (last_accept_cycle - rest_start + 1 != vol_sent[v] - 1) begin
        fail($sformatf("handover: volume %0d took %0d cycles for its last %0d beats, staging was not free",
                       v, last_accept_cycle - rest_start + 1, vol_sent[v] - 1));
      end
      previous_last = last_accept_cycle;
      expected_scale = vol_scale_meas[v];
      source_done[v] = 1'b1;
    end
  endtask

  // Probe volumes behind the case, so that the input keeps streaming while the output stalls
  task automatic tail_traffic(input int count, input int planes);
    commit_settings(identity_settings(planes), $sformatf("%0d-plane probes", planes));
    clk_wait(1);
    for (int i = 0; i < count; i++) begin
      int base;
      base = make_probe(planes);
      void'(expect_volume(FROM_PROBE, base, planes, probe_count));
      probe_count++;
      send_stream(1'b0, base, planes * PLANE_BEATS, probe_count - 1, 1'b1);
      expected_scale = probe_scale(base, planes, reset_settings(), expected_scale);
    end
  endtask

  // Power-down with a presented output beat held back
  task automatic stalled_power_down();
    int base;
    int e;
    int after;
    longint start;
    note("power-down with the output stalled");
    commit_settings(identity_settings(16), "16-plane probe");
    base = make_probe(16);
    e = expect_volume(FROM_PROBE, base, 16, probe_count);
    probe_count++;
    source_valid_percent = 90;
    sink_ready_percent = 80;
    fork
      begin
        clk_wait(1);
        send_stream(1'b0, base, 16 * PLANE_BEATS, probe_count - 1, 1'b1);
      end
      begin
        start = cycle;
        while (!(sink_index == e && m_axis_tvalid === 1'b1 && expect_received[e] >= 8)) begin
          @(posedge clk);
          if (cycle - start > 40000) begin
            fail("powerdown: probe output never started");
            break;
          end
        end
        #(clk_skew);
        sink_hold = 1'b1;
        clk_wait(1500);
        note($sformatf("output stalled at probe beat %0d with a beat presented (%b)", expect_received[e],
                       m_axis_tvalid));
        after = expect_received[e];
        power_down_abandon(e, 1'b1, "stalled probe");
        if (expect_received[e] != after + 1) begin
          fail($sformatf("powerdown: %0d output beats taken after the stall, expected only the held one",
                         expect_received[e] - after));
        end
      end
    join

    // Check a full volume after power-up
    source_valid_percent = 80;
    commit_settings(identity_settings(2), "2-plane probe");
    base = make_probe(2);
    e = expect_volume(FROM_PROBE, base, 2, probe_count);
    probe_count++;
    clk_wait(1);
    send_stream(1'b0, base, 2 * PLANE_BEATS, probe_count - 1, 1'b1);
    expected_scale = probe_scale(base, 2, reset_settings(), expected_scale);
    await_output(e, 20000, "probe after power-up");
  endtask

  // Power-down around the last input beat of a one-plane probe
  // The last beat is offered a little later at each point, so that the sweep crosses the fall of
  // s_axis_tready. Where the beat is accepted, the volume counts as accepted whole and must be
  // measured, even when the beat still sits in the input slice as staging is emptied.
  task automatic last_beat_power_down();
    settings_t s;
    int accepted_points;
    int refused_points;
    s = identity_settings(1);
    commit_settings(s, "1-plane probes");
    accepted_points = 0;
    refused_points = 0;
    for (int offset = 0; offset < LAST_BEAT_POINTS; offset++) begin
      string what;
      int base;
      int e;
      int scale;
      bit accepted;
      what = $sformatf("last beat %0d cycles after pm_pwr_req fell", offset);

      // Pick data whose scale differs from the one measured so far
      do begin
        base = make_probe(1);
        scale = probe_scale(base, 1, s, expected_scale);
      end while (scale == expected_scale);
      e = expect_volume(FROM_PROBE, base, 1, probe_count);
      probe_count++;
      clk_wait(1);
      send_stream(1'b0, base, PLANE_BEATS - 1, probe_count - 1, 1'b1);

      // Lower the request, then offer the last beat once
      set_power_request(1'b0);
      clk_wait(offset);
      s_axis_tdata = probe_beats[base + PLANE_BEATS - 1];
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b1;
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      accepted = (s_axis_tready === 1'b1);
      #(clk_skew);
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      note($sformatf("%s: %s", what, pick(accepted, "accepted", "refused")));
      if (accepted) begin
        expected_scale = scale;
        accepted_points++;
      end else begin
        refused_points++;
      end

      // Check the measured scale while the partitions are off, then power up
      // The wait covers the divider and two status refreshes, so that a scale taken from a refused
      // beat would show.
      await_ack(1'b0, 5000, what);
      abandon_through(e);
      clk_wait(SCALE_SETTLE_CYCLES);
      await_register(REG_SCALE_MEAS, 16'hffff, 16'(expected_scale), STATUS_LIMIT,
                     $sformatf("%s: SCALE_MEAS", what));
      await_register(REG_STATUS, 16'h000c, 16'h0004, STATUS_LIMIT, $sformatf("%s: ABANDONED set", what));
      ring_write(REG_STATUS, 16'h0004);
      await_register(REG_STATUS, 16'h0004, 16'h0000, STATUS_LIMIT, $sformatf("%s: ABANDONED cleared", what));
      clk_wait(random_range(100, 300));
      set_power_request(1'b1);
      await_ack(1'b1, 5000, what);
    end
    if (accepted_points == 0 || refused_points == 0) begin
      fail($sformatf("powerdown: last beat accepted at %0d and refused at %0d points, the sweep misses the fall of s_axis_tready",
                     accepted_points, refused_points));
    end
  endtask

  task automatic sweep_probe(input bit clock_reset, input int candidate_new, output int outcome);
    int base;
    int e;
    int previous_scale;
    int scale_a;
    int scale_b;
    logic [15:0] value;
    bit allow_a;
    bit allow_b;
    bit allow_reset;
    outcome = -2;
    allow_reset = clock_reset;
    allow_a = (candidate_new == 0) || (!clock_reset && sweep_committed == 0);
    allow_b = (candidate_new == 1) || (!clock_reset && sweep_committed == 1);
    previous_scale = clock_reset ? 0 : expected_scale;
    await_register(REG_SCALE_MEAS, 16'hffff, 16'(previous_scale), STATUS_LIMIT, "sweep: SCALE_MEAS before the probe");

    // Pick probe data whose scale tells the three settings apart
    do begin
      base = make_probe(2);
      scale_a = probe_scale(base, 1, sweep_set[0], previous_scale);
      scale_b = probe_scale(base, 2, sweep_set[1], previous_scale);
    end while (scale_a == previous_scale || scale_b == previous_scale || scale_a == scale_b);

    // Send plane 0, which closes the volume under the one-plane set.
    // The output is expected as one plane until the outcome is known. That is safe because a
    // longer volume cannot leave plane 0 before its plane 1 arrives.
    e = expect_volume(FROM_PROBE, base, 1, probe_count);
    clk_wait(1);
    send_stream(1'b0, base, PLANE_BEATS, probe_count, 1'b1);
    for (int i = 0; i < 8; i++) begin
      ring_read(REG_SCALE_MEAS, value);
      if (value == 16'(scale_a)) begin
        break;
      end
    end
    if (value == 16'(scale_a)) begin
      outcome = 0;
      expected_scale = scale_a;
    end else if (value != 16'(previous_scale)) begin
      fail($sformatf("sweep: SCALE_MEAS %04h after one plane, expected %04h or unchanged %04h", value,
                     scale_a, previous_scale));
    end else if (allow_b) begin
      if (expect_received[e] > 0) begin
        fail("sweep: probe output started although its volume is still open");
      end
      expect_planes[e] = 2;
      clk_wait(1);
      send_stream(1'b0, base + PLANE_BEATS, PLANE_BEATS, probe_count, 1'b0);
      await_register(REG_SCALE_MEAS, 16'hffff, 16'(scale_b), STATUS_LIMIT,
                     "sweep: SCALE_MEAS of the two-plane set");
      outcome = 1;
      expected_scale = scale_b;
    end else begin
      outcome = -1;
    end
    if (outcome == -1) begin
      if (expect_received[e] > 0) begin
        fail("sweep: probe output started although its volume is still open");
      end
      expect_source[e] = UNCHECKED;
      expect_planes[e] = 16;
    end
    probe_count++;
    if ((outcome == 0 && !allow_a) || (outcome == 1 && !allow_b) || (outcome == -1 && !allow_reset)) begin
      fail($sformatf("sweep: the block took settings %0d, neither the old nor the new set", outcome));
    end
  endtask

  // One point: commit the new set and start the reset offset cycles after the commit's header
  task automatic sweep_point(input int kind, input int offset);
    bit clock_reset;
    bit ring_reset;
    int candidate_new;
    int outcome;
    clock_reset = (kind != 0);
    ring_reset = (kind != 1);
    candidate_new = clock_reset ? 0 : 1 - sweep_committed;

    // Write the new set into the shadow registers
    if (shadow != sweep_set[candidate_new]) begin
      ring_acquire();
      fill_settings_batch(sweep_set[candidate_new]);
      ring_batch(10, 1'b0, 1'b1);
      shadow = sweep_set[candidate_new];
      ring_release();
    end

    // Commit, with the reset started inside the handshake
    commit_header_seen = 1'b0;
    source_abort = 1'b0;
    fork
      begin
        ring_acquire();
        batch_header[0] = request_header(CMD_WRITE, REG_CTRL);
        batch_data[0] = (sweep_set[candidate_new].ctrl & 16'hfffe) | 16'h0001;
        ring_batch(1, 1'b0, 1'b0);
        ring_release();
      end
      begin
        wait (commit_header_seen);
        if (kind == 0) begin
          repeat (offset) @(posedge ring_clk);
          #(ring_skew);
        end else begin
          repeat (offset + 1) @(posedge clk);
          #(clk_skew);
        end
        pulse_resets(clock_reset, ring_reset);
      end
    join
    if (clock_reset) begin
      abandon_through(expect_count - 1);
    end
    await_register(REG_STATUS, 16'h0001, 16'h0000, COMMIT_LIMIT, "sweep: COMMIT_BUSY after the reset");
    if (clock_reset) begin
      await_ack(1'b1, 5000, "sweep: power-up");
    end
    sweep_probe(clock_reset, candidate_new, outcome);
    if (!clock_reset && outcome >= 0) begin
      sweep_committed = outcome;
    end
    if (outcome == candidate_new) begin
      sweep_outcome[kind][1]++;
    end else begin
      sweep_outcome[kind][0]++;
    end
    note($sformatf("sweep %s %0d %s after the commit header: %s",
                   pick(kind == 0, "ring_rst_n", pick(kind == 1, "rst_n", "both")), offset,
                   pick(kind == 0, "ring cycles", "cycles"),
                   pick(outcome == candidate_new, "new set", pick(outcome == -1, "reset values", "old set"))));
    sweep_points++;

    // Let the probe leave before the next clock reset where the outcome changes and at every
    // eighth point. Elsewhere the reset abandons it, which saves most of the sweep's time.
    if (clock_reset && outcome >= 0 && (outcome != sweep_last_outcome || sweep_points % 8 == 0)) begin
      await_output(expect_count - 1, 20000, "sweep probe");
    end
    sweep_last_outcome = outcome;
  endtask

  task automatic run_sweep();
    int handshake;
    int clock_points;
    sweep_set[0].ctrl = 16'h0002;
    sweep_set[0].planes = 16'd0;
    sweep_set[0].step = 16'd0;
    sweep_set[0].scale_init = 16'h1357;
    sweep_set[0].sched01 = 16'h2468;
    sweep_set[0].sched23 = 16'h9bdf;
    sweep_set[0].box_x = 16'h1b03;
    sweep_set[0].box_y = 16'h1e01;
    sweep_set[0].box_z0 = 16'd0;
    sweep_set[0].box_z1 = 16'd0;
    sweep_set[1].ctrl = 16'h0000;
    sweep_set[1].planes = 16'd1;
    sweep_set[1].step = 16'd0;
    sweep_set[1].scale_init = 16'h0ace;
    sweep_set[1].sched01 = 16'h7531;
    sweep_set[1].sched23 = 16'h4321;
    sweep_set[1].box_x = 16'h0900;
    sweep_set[1].box_y = 16'h1f0c;
    sweep_set[1].box_z0 = 16'd1;
    sweep_set[1].box_z1 = 16'd3;
    void'($value$plusargs("sweep_step=%d", sweep_step));
    rail_delay_low = 100;
    rail_delay_high = 150;

    // Measure one undisturbed handshake
    commit_settings(sweep_set[0], "sweep set A");
    sweep_committed = 0;
    handshake = commit_ring_cycles + 3;
    clock_points = int'($ceil(handshake * 2.0 * ring_half_period / clk_period));
    note($sformatf("sweep: commit handshake within %0d ring cycles, %0d clk cycles", handshake, clock_points));

    for (int k = 0; k <= handshake; k++) begin
      sweep_point(0, k);
    end
    for (int k = 0; k <= clock_points; k += sweep_step) begin
      sweep_point(1, k);
    end
    for (int k = 0; k <= clock_points; k += sweep_step) begin
      sweep_point(2, k);
    end
    note($sformatf("sweep: %0d points; new set taken / old kept: ring_rst_n %0d/%0d, rst_n %0d/%0d, both %0d/%0d",
                   sweep_points, sweep_outcome[0][1], sweep_outcome[0][0], sweep_outcome[1][1],
                   sweep_outcome[1][0], sweep_outcome[2][1], sweep_outcome[2][0]));
    rail_delay_low = 200;
    rail_delay_high = 400;
  endtask

  // Both resets together from a random state of probe and ring traffic

  task automatic ring_noise_stream();
    ring_acquire();
    while (ring_noise && ring_rst_n === 1'b1) begin
      batch_header[0] = request_header(CMD_READ, 8'(random_below(19)));
      batch_data[0] = 16'(random_word());
      @(posedge ring_clk);
      #(ring_skew);
      ring_in_valid = 1'b1;
      ring_in_data = batch_header[0];
      @(posedge ring_clk);
      #(ring_skew);
      ring_in_data = batch_data[0];
    end
    @(posedge ring_clk);
    #(ring_skew);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    ring_release();
  endtask

  task automatic random_start_reset();
    longint recommit_cycle;
    int last_expect;
    note("both resets from a random state");
    source_valid_percent = random_range(60, 100);
    sink_ready_percent = random_range(50, 100);
    start_identity_traffic(random_range(1, 3), "probe traffic before both resets");
    ring_noise = 1'b1;
    fork
      ring_noise_stream();
    join_none
    clk_wait(random_range(500, 4000));
    note($sformatf("both resets at output %s beat %0d", expect_name(sink_index), sink_beat));
    rail_delay_low = 300;
    rail_delay_high = 500;
    source_valid_percent = 80;
    sink_ready_percent = 75;
    source_abort = 1'b1;
    last_expect = expect_count - 1;
    case_expect[0] = expect_volume(FROM_CASE, vol_out_base[0], vol_planes[0], 0);
    early_commit[0] = 1'b1;
    permit_at_release = 0;
    fork
      run_case(0);
      begin
        pulse_resets(1'b1, 1'b1);
        ring_noise = 1'b0;
        abandon_through(last_expect);
        commit_settings(case_settings(0), "volume 0 after both resets");
        recommit_cycle = commit_done_cycle;
        while (!volume_started[0]) begin
          @(posedge clk);
        end
        if (tuser_cycle[0] <= recommit_cycle) begin
          fail($sformatf("both resets: volume 0 accepted at cycle %0d, before its recommit ended at %0d",
                         tuser_cycle[0], recommit_cycle));
        end
        rail_delay_low = 200;
        rail_delay_high = 400;
      end
    join
  endtask

  // Workload figures over the steady part of the run
  task automatic report_workload();
    int first;
    int last;
    longint start;
    longint finish;
    int beats;
    int worst;
    real rate;
    if (volume_count < 3) begin
      fail("workload: the case needs at least three volumes for its measuring window");
      return;
    end
    first = case_expect[1];
    last = case_expect[volume_count - 2];
    start = expect_first_cycle[first];
    finish = expect_last_cycle[last];
    beats = 0;
    for (int v = 1; v <= volume_count - 2; v++) begin
      beats += vol_planes[v] * PLANE_BEATS;
    end
    rate = 4.0 * beats / real'(finish - start + 1);
    worst = 0;
    for (int i = 1; i < plane_end_count; i++) begin
      if (plane_end_cycle[i] >= start && plane_end_cycle[i] <= finish) begin
        int stall;
        stall = int'(plane_end_cycle[i] - plane_end_cycle[i - 1]) - PLANE_CYCLES;
        if (stall > worst) begin
          worst = stall;
        end
      end
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE voxels_per_cycle %0.3f", rate);
    $display("FIGURE plane_stall_cycles %0d", worst);
    $display("FIGURE window_start_ns %0.1f", start * clk_period);
    $display("FIGURE window_end_ns %0.1f", finish * clk_period);
    note($sformatf("workload window: %0d beats in %0d cycles", beats, finish - start + 1));
  endtask

  // Check a lone volume's time from its tuser to its last output beat
  // The bound allows N plane times to enter, two in the staging buffers, three in each partition to
  // fill and drain, and one spare.
  task automatic report_lone_volume(input int v);
    longint taken;
    longint bound;
    taken = expect_last_cycle[case_expect[v]] - tuser_cycle[v];
    bound = longint'(vol_planes[v] + 16) * (PLANE_CYCLES + 64);
    note($sformatf("lone volume %0d (%0d planes) completed %0d cycles after its tuser (bound %0d)", v,
                   vol_planes[v], taken, bound));
    if (!expect_whole[case_expect[v]] || taken > bound) begin
      fail($sformatf("lone volume %0d took %0d cycles, bound %0d", v, taken, bound));
    end
  endtask

  // End of every run
  task automatic final_checks();
    for (int e = 0; e < expect_count; e++) begin
      if (!expect_done[e]) begin
        await_output(e, 200000, "end of run");
      end
    end
    clk_wait(100);
    if (sink_index != expect_count || sink_beat != 0) begin
      fail($sformatf("end of run: output stopped at %0d of %0d volumes", sink_index, expect_count));
    end
    check_scale("SCALE_MEAS at the end");
    await_register(REG_VOLUMES, 16'hffff, 16'(volumes_since_reset), STATUS_LIMIT, "VOLUMES at the end");
    expect_register(REG_STATUS, 16'h000f, 16'h0008, "STATUS at the end");
  endtask

  // Main sequence
  initial begin
    int seed;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'h0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    pm_pwr_req = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    shadow = reset_settings();
    for (int v = 0; v < MAX_VOLUMES; v++) begin
      permission[v] = 1'b0;
      source_done[v] = 1'b0;
      volume_started[v] = 1'b0;
      volume_beats[v] = 0;
      early_commit[v] = 1'b0;
      tuser_cycle[v] = -1;
      case_expect[v] = -1;
    end
    for (int k = 0; k < 3; k++) begin
      sweep_outcome[k][0] = 0;
      sweep_outcome[k][1] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "reset_clk", "reset_both": case_name = "reset";
        "reset_ring": case_name = "commit";
        default: case_name = test_name;
      endcase
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("timeout_ns=%f", time_limit));
    note($sformatf("test %s, case %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, case_name, seed,
                   clk_period, 2.0 * ring_half_period));
    load_case();

    // Reset both domains and check the idle block
    repeat (8) @(posedge clk);
    #(clk_skew);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    #(ring_skew);
    ring_rst_n = 1'b1;
    last_progress_cycle = cycle;
    check_reset_registers("after reset");
    expect_register(REG_STATUS, 16'h000f, 16'h0000, "STATUS after reset");
    expect_register(REG_SCALE_MEAS, 16'hffff, 16'h0000, "SCALE_MEAS after reset");
    expect_register(REG_VOLUMES, 16'hffff, 16'h0000, "VOLUMES after reset");
    if (pm_rail_en !== 1'b0 || pm_pwr_ack !== 1'b0 || s_axis_tready !== 1'b0) begin
      fail("block not idle after reset");
    end

    // Power up before any stream
    note("power-up");
    set_power_request(1'b1);
    await_ack(1'b1, 5000, "first power-up");
    await_register(REG_STATUS, 16'h0008, 16'h0008, STATUS_LIMIT, "POWERED after power-up");

    case (test_name)
      "workload": begin
        source_valid_percent = 100;
        sink_ready_percent = 100;
        run_case(0);
      end
      "stall": begin
        source_valid_percent = 55;
        sink_ready_percent = 80;
        fork
          run_case(0);
          stall_script();
          begin
            while (!source_done[volume_count - 1]) begin
              clk_wait(1);
            end
            tail_traffic(2, 8);
          end
        join
        if (stall_applied < 2) begin
          fail($sformatf("stall: only %0d output stalls applied", stall_applied));
        end
      end
      "handover": begin
        source_valid_percent = 100;
        sink_ready_percent = 100;
        fork
          handover_source();
          control_case(0);
        join
      end
      "volumes": begin
        source_valid_percent = 75;
        sink_ready_percent = 70;
        run_case(0);
      end
      "powerdown": begin
        source_valid_percent = 85;
        sink_ready_percent = 75;
        run_case(0);
        if (abandon_count < 1) begin
          fail("powerdown: the case abandons no volume");
        end
        stalled_power_down();
        last_beat_power_down();
      end
      "frame": begin
        source_valid_percent = 85;
        sink_ready_percent = 75;
        flip_volume = volume_count - 1;
        flip_beat_a = PLANE_BEATS - 1;
        flip_beat_b = (vol_planes[flip_volume] > 1) ? PLANE_BEATS + 10 : 10;

        // Offer a beat without tuser while no volume is open
        clk_wait(1);
        s_axis_tdata = {random_word(), random_word()};
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tvalid = 1'b1;
        do begin
          @(posedge clk);
        end while (s_axis_tready !== 1'b1);
        #(clk_skew);
        s_axis_tvalid = 1'b0;
        await_register(REG_STATUS, 16'h0002, 16'h0002, STATUS_LIMIT, "FRAME_ERR after a beat outside a volume");
        ring_write(REG_STATUS, 16'h0002);
        await_register(REG_STATUS, 16'h0002, 16'h0000, STATUS_LIMIT, "FRAME_ERR cleared");
        run_case(0);
      end
      "single": begin
        source_valid_percent = 100;
        sink_ready_percent = 100;
        run_case(0);
        drain_case(volume_count - 1, "single");
        report_lone_volume(0);
        check_scale("SCALE_MEAS before the power cycle");
        power_cycle_idle("single");
        if (volume_count < 2) begin
          int base;
          note("second volume after the power cycle: 4-plane probe");
          commit_settings(identity_settings(4), "4-plane probe");
          base = make_probe(4);
          void'(expect_volume(FROM_PROBE, base, 4, probe_count));
          probe_count++;
          clk_wait(1);
          send_stream(1'b0, base, 4 * PLANE_BEATS, probe_count - 1, 1'b1);
          expected_scale = probe_scale(base, 4, reset_settings(), expected_scale);
        end
      end
      "reset_clk", "reset_ring", "commit", "limits": begin
        source_valid_percent = 80;
        sink_ready_percent = 75;
        run_case(0);
      end
      "reset_both": begin
        source_valid_percent = 100;
        sink_ready_percent = 100;
        run_sweep();
        source_valid_percent = 80;
        sink_ready_percent = 75;
        random_start_reset();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    final_checks();
    if (test_is("workload")) begin
      report_workload();
    end
    if (lone_volume >= 0) begin
      report_lone_volume(lone_volume);
    end
    finish_run();
  end

endmodule
