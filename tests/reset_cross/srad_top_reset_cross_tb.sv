// Reset crossings of srad_top

`timescale 1ns / 1ps

module srad_top_reset_cross_tb;

  localparam int PLANE_BEATS = 256;
  localparam int RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int ACK_LIMIT = 20000;
  localparam int BEAT_LIMIT = 20000;
  localparam int OUTPUT_LIMIT = 60000;
  localparam int COMMIT_LIMIT = 100;
  localparam int STATUS_LIMIT = 60;
  localparam real TIME_LIMIT = 2.0e6;

  // Register map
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
  localparam logic [1:0] CMD_READ = 2'b01;
  localparam logic [1:0] CMD_WRITE = 2'b10;

  // Committed set after rst_n, in the order of the committed ports
  localparam logic [103:0] RESET_SET = {1'b0, 9'd15, 8'd32, 16'h2000, 32'h8080_8080, 5'd0, 5'd31,
                                        5'd0, 5'd31, 9'd0, 9'd511};

  // Set of the commit in case ring, 2-plane volumes
  localparam logic [15:0] SHORT_PLANES = 16'd1;
  localparam logic [15:0] SHORT_STEP = 16'd24;
  localparam logic [15:0] SHORT_SCALE_INIT = 16'h1800;
  localparam logic [15:0] SHORT_SCHED01 = 16'h7880;
  localparam logic [15:0] SHORT_SCHED23 = 16'h8478;
  localparam logic [15:0] SHORT_BOX_X = 16'h1b04;
  localparam logic [15:0] SHORT_BOX_Y = 16'h1c02;
  localparam logic [15:0] SHORT_BOX_Z0 = 16'd0;
  localparam logic [15:0] SHORT_BOX_Z1 = 16'd1;
  localparam logic [103:0] SHORT_SET = {1'b0, SHORT_PLANES[8:0], SHORT_STEP[7:0], SHORT_SCALE_INIT,
                                        SHORT_SCHED23, SHORT_SCHED01, SHORT_BOX_X[4:0],
                                        SHORT_BOX_X[12:8], SHORT_BOX_Y[4:0], SHORT_BOX_Y[12:8],
                                        SHORT_BOX_Z0[8:0], SHORT_BOX_Z1[8:0]};

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        pm_pwr_req = 1'b0;
  logic        pm_rail_good = 1'b0;
  logic        pm_rail_en;
  logic        pm_pwr_ack;
  logic [36:0] scan_out;

  srad_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pm_pwr_req     (pm_pwr_req),
    .pm_rail_good   (pm_rail_good),
    .pm_rail_en     (pm_rail_en),
    .pm_pwr_ack     (pm_pwr_ack),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (37'd0),
    .scan_out       (scan_out)
  );

  // Clocks from time 0
  // clk rises at odd half nanoseconds and ring_clk on whole ones, so no two
  // edges meet and a hold change and the ring side's copy never share a step.
  always #0.5 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  string test_case = "clk";
  int    delay = 0;
  int    failures = 0;
  string first_failure = "";
  bit    finished = 1'b0;

  task automatic note(input string message);
    $display("reset_cross: %10.1f ns  %s", $realtime, message);
  endtask

  task automatic fail(input string message);
    if (failures == 0) begin
      first_failure = $sformatf("%0.1f ns: %s", $realtime, message);
    end
    if (failures < 40) begin
      $display("reset_cross: %10.1f ns  FAIL %s", $realtime, message);
    end
    failures++;
  endtask

  task automatic finish_run(input string summary);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failures == 0) begin
      $display("reset_cross: verdict PASS %s, %s", test_case, summary);
    end else begin
      $display("reset_cross: verdict FAIL %s, %0d errors, first at %s", test_case, failures,
               first_failure);
    end
    $finish;
  endtask

  // Power controller: the rail follows pm_rail_en after 40 clk cycles
  initial begin
    int countdown;
    countdown = 0;
    forever begin
      @(posedge clk);
      if ((pm_rail_en === 1'b1) != pm_rail_good && countdown == 0) begin
        countdown = 40;
      end else if (countdown > 0) begin
        countdown--;
        if (countdown == 0) begin
          #0.3;
          pm_rail_good = (pm_rail_en === 1'b1);
        end
      end
    end
  end

  task automatic power_up(input string what);
    int waited;
    @(posedge clk);
    #0.3;
    pm_pwr_req = 1'b1;
    waited = 0;
    while (pm_pwr_ack !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("%s: pm_pwr_ack not high %0d cycles after pm_pwr_req", what, ACK_LIMIT));
        return;
      end
    end
    #0.2;
    note($sformatf("%s: powered up after %0d cycles", what, waited));
  endtask

  // Output sink: tuser on the first beat of a volume, tlast on the last of each plane
  bit output_checked = 1'b0;
  int expected_planes [$];
  int output_beat = 0;
  int volumes_out = 0;

  always @(posedge clk) begin
    if (output_checked && m_axis_tvalid === 1'b1 && rst_n === 1'b1) begin
      if (expected_planes.size() == 0) begin
        fail($sformatf("output beat (tuser %b tlast %b) while no volume is expected", m_axis_tuser,
                       m_axis_tlast));
      end else begin
        if (m_axis_tuser !== (output_beat == 0) ||
            m_axis_tlast !== (output_beat % PLANE_BEATS == PLANE_BEATS - 1)) begin
          fail($sformatf("output plane %0d beat %0d: tuser %b tlast %b", output_beat / PLANE_BEATS,
                         output_beat % PLANE_BEATS, m_axis_tuser, m_axis_tlast));
        end
        output_beat++;
        if (output_beat == expected_planes[0] * PLANE_BEATS) begin
          note($sformatf("output volume of %0d planes complete", expected_planes[0]));
          void'(expected_planes.pop_front());
          output_beat = 0;
          volumes_out++;
        end
      end
    end
  end

  // Send one volume and wait for its output, tlast flipped on beat wrong_tlast
  task automatic send_volume(input int planes, input string what, input int wrong_tlast = -1);
    int waited;
    int target;
    target = volumes_out + 1;
    expected_planes.push_back(planes);
    note($sformatf("%s: sending %0d planes", what, planes));
    @(posedge clk);
    #0.2;
    for (int beat = 0; beat < planes * PLANE_BEATS; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, $urandom} & 64'h0fff_0fff_0fff_0fff;
      s_axis_tuser = beat == 0;
      s_axis_tlast = (beat % PLANE_BEATS == PLANE_BEATS - 1) != (beat == wrong_tlast);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > BEAT_LIMIT) begin
          fail($sformatf("%s: input plane %0d beat %0d not taken in %0d cycles", what,
                         beat / PLANE_BEATS, beat % PLANE_BEATS, BEAT_LIMIT));
          s_axis_tvalid = 1'b0;
          return;
        end
      end while (s_axis_tready !== 1'b1);
      #0.2;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    waited = 0;
    while (volumes_out < target) begin
      @(posedge clk);
      waited++;
      if (waited > OUTPUT_LIMIT) begin
        fail($sformatf("%s: output incomplete %0d cycles after the last input beat, %0d of %0d beats",
                       what, OUTPUT_LIMIT, output_beat, planes * PLANE_BEATS));
        return;
      end
    end
  endtask

  int ring_cycles = 0;
  always @(posedge ring_clk) ring_cycles++;

  // Register ring master: one request, header and data word back to back
  task automatic ring_access(input logic [1:0] command, input logic [7:0] address,
                             input logic [15:0] data, output logic [15:0] reply);
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data = {command, 1'b0, 5'd0, address};
    @(posedge ring_clk);
    #1.0;
    ring_in_data = data;
    @(posedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data !== {command, 1'b1, 5'd0, address}) begin
      fail($sformatf("ring: header of %02h left as %b %04h", address, ring_out_valid, ring_out_data));
    end
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(posedge ring_clk);
    reply = ring_out_data;
    if (ring_out_valid !== 1'b1 || $isunknown(reply)) begin
      fail($sformatf("ring: data word of %02h left as %b %04h", address, ring_out_valid, reply));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] reply;
    ring_access(CMD_WRITE, address, data, reply);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    ring_access(CMD_READ, address, 16'h0000, value);
  endtask

  // Write the short set, commit it and wait for COMMIT_BUSY to clear
  task automatic commit_short(input string what);
    logic [15:0] value;
    int start;
    ring_write(REG_PLANES, SHORT_PLANES);
    ring_write(REG_STEP, SHORT_STEP);
    ring_write(REG_SCALE_INIT, SHORT_SCALE_INIT);
    ring_write(REG_SCHED01, SHORT_SCHED01);
    ring_write(REG_SCHED23, SHORT_SCHED23);
    ring_write(REG_BOX_X, SHORT_BOX_X);
    ring_write(REG_BOX_Y, SHORT_BOX_Y);
    ring_write(REG_BOX_Z0, SHORT_BOX_Z0);
    ring_write(REG_BOX_Z1, SHORT_BOX_Z1);
    ring_write(REG_CTRL, 16'h0001);
    start = ring_cycles;
    do begin
      ring_read(REG_STATUS, value);
      if (ring_cycles - start > COMMIT_LIMIT) begin
        fail($sformatf("%s: COMMIT_BUSY still set %0d ring cycles after the commit", what, COMMIT_LIMIT));
        return;
      end
    end while (value[0] !== 1'b0);
    if (committed_set() !== SHORT_SET) begin
      fail($sformatf("%s: committed set %026h after the commit, expected %026h", what, committed_set(),
                     SHORT_SET));
    end
    note($sformatf("%s: commit of %0d planes complete", what, SHORT_PLANES + 1));
  endtask

  // Poll a register until it matches, within STATUS_LIMIT ring cycles
  task automatic await_register(input logic [7:0] address, input logic [15:0] expected, input bit equal,
                                input string what);
    logic [15:0] value;
    int start;
    start = ring_cycles;
    forever begin
      ring_read(address, value);
      if ((value === expected) == equal) begin
        return;
      end
      if (ring_cycles - start > STATUS_LIMIT) begin
        fail($sformatf("%s: register %02h reads %04h %0d ring cycles on, expected %s%04h", what, address,
                       value, STATUS_LIMIT, equal ? "" : "other than ", expected));
        return;
      end
    end
  endtask

  // Committed set as the crossing presents it to the clk domain
  function automatic logic [103:0] committed_set();
    return {dut.u_cfg_sync.cfg_fixed_scale, dut.u_cfg_sync.cfg_planes, dut.u_cfg_sync.cfg_step,
            dut.u_cfg_sync.cfg_scale_init, dut.u_cfg_sync.cfg_sched, dut.u_cfg_sync.cfg_box_x0,
            dut.u_cfg_sync.cfg_box_x1, dut.u_cfg_sync.cfg_box_y0, dut.u_cfg_sync.cfg_box_y1,
            dut.u_cfg_sync.cfg_box_z0, dut.u_cfg_sync.cfg_box_z1};
  endfunction

  function automatic string set_text(input logic [103:0] set);
    return $sformatf("FIXED_SCALE %0d PLANES %0d STEP %0d SCALE_INIT %04h SCHED %08h box x %0d..%0d y %0d..%0d z %0d..%0d",
                     set[103], set[102:94], set[93:86], set[85:70], set[69:38], set[37:33], set[32:28],
                     set[27:23], set[22:18], set[17:9], set[8:0]);
  endfunction

  // Reset set from the end of rst_n on, in case clk
  bit set_checked = 1'b0;
  int set_errors = 0;

  always @(negedge clk) begin
    if (set_checked && committed_set() !== RESET_SET) begin
      if (set_errors == 0) begin
        fail($sformatf("committed set %s, expected the reset set %s", set_text(committed_set()),
                       set_text(RESET_SET)));
      end
      set_errors++;
    end
  end

  // Status hold register against the ring side's copy, in case status
  // The window opens at the ring_clk edge after which the ring side shows the
  // acknowledge with its request high, and closes at the edge at which the
  // request falls. Checked at each ring_clk edge on the values before it.
  bit       hold_checked = 1'b0;
  realtime  hold_changed = -1.0;
  realtime  window_open = -1.0;
  realtime  ring_edge = -1.0;
  logic [33:0] hold_value;
  bit       window_failed = 1'b0;
  int       windows = 0;

  assign hold_value = {dut.u_cfg_sync.hold_scale_meas, dut.u_cfg_sync.hold_volumes,
                       dut.u_cfg_sync.hold_frame_error, dut.u_cfg_sync.hold_abandoned};

  always @(hold_value) hold_changed = $realtime;

  always @(posedge ring_clk) begin
    if (dut.u_cfg_sync.status_req === 1'b1 && dut.u_cfg_sync.status_ack_ring === 1'b1) begin
      if (window_open < 0.0) begin
        window_open = ring_edge;
        windows++;
      end
      if (hold_checked && hold_changed > window_open && !window_failed) begin
        fail($sformatf("status hold register changed at %0.1f ns, after the ring side took the acknowledge at %0.1f ns and before its copy",
                       hold_changed, window_open));
        window_failed = 1'b1;
      end
    end else begin
      window_open = -1.0;
      window_failed = 1'b0;
    end
    ring_edge = $realtime;
  end

  // Resets at their minimum lengths, from just after an edge of their clock
  task automatic pulse_rst_n();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    output_checked = 1'b1;
  endtask

  task automatic pulse_ring_rst_n();
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
  endtask

  // Case clk: rst_n alone from power-on, ring_rst_n delay ring cycles later
  task automatic run_clk();
    note($sformatf("rst_n from power-on, ring_rst_n %0d ring_clk cycles after it", delay));
    pulse_rst_n();
    set_checked = 1'b1;
    #(10.0 * delay);
    pulse_ring_rst_n();
    note("ring_rst_n released");
    repeat (20) @(posedge ring_clk);
    power_up("power-up");
    send_volume(16, "volume without commit");
    repeat (200) @(posedge clk);
    finish_run($sformatf("ring_rst_n %0d ring cycles after rst_n, reset set held, 16-plane volume out",
                         delay));
  endtask

  // Case ring: ring_rst_n alone from power-on, rst_n delay ring cycles later
  task automatic run_ring();
    logic [15:0] value;
    note($sformatf("ring_rst_n from power-on, rst_n %0d ring_clk cycles after it", delay));
    pulse_ring_rst_n();
    #(10.0 * delay);
    @(posedge clk);
    #0.2;
    pulse_rst_n();
    note("rst_n released");
    repeat (20) @(posedge ring_clk);
    power_up("power-up");
    send_volume(16, "first volume");
    commit_short("commit");
    send_volume(SHORT_PLANES + 1, "second volume");
    await_register(REG_VOLUMES, 16'd2, 1'b1, "VOLUMES after two volumes");
    repeat (24) @(posedge ring_clk);
    ring_read(REG_STATUS, value);
    note($sformatf("STATUS reads %04h", value));
    if (value[2:1] !== 2'b00) begin
      fail($sformatf("STATUS reads %04h: FRAME_ERR %b ABANDONED %b, expected 0 and 0", value, value[1],
                     value[2]));
    end
    finish_run("FRAME_ERR and ABANDONED clear after two volumes and a commit");
  endtask

  // Case status: rst_n in each clk cycle of a status transfer
  int ack_cycle;
  int copy_cycle;

  // Count clk edges from the rise of the status request to the acknowledge and the copy
  task automatic measure_transfer();
    int count;
    await_request("handshake");
    count = 0;
    ack_cycle = -1;
    copy_cycle = -1;
    while (copy_cycle < 0) begin
      @(posedge clk);
      count++;
      @(negedge clk);
      if (ack_cycle < 0 && dut.u_cfg_sync.status_ack === 1'b1) begin
        ack_cycle = count;
      end
      if (dut.u_cfg_sync.status_req !== 1'b1) begin
        copy_cycle = count;
      end
    end
  endtask

  // Wait for the ring side to raise a status request
  task automatic await_request(input string what);
    bit seen;
    seen = 1'b0;
    fork
      begin
        fork
          begin
            @(posedge dut.u_cfg_sync.status_req);
            seen = 1'b1;
          end
          repeat (STATUS_LIMIT) @(posedge ring_clk);
        join_any
        disable fork;
      end
    join
    if (!seen) begin
      fail($sformatf("%s: no status request in %0d ring cycles", what, STATUS_LIMIT));
      finish_run("");
    end
  endtask

  task automatic volume_and_status(input string what);
    commit_short(what);
    power_up(what);
    send_volume(SHORT_PLANES + 1, what);
    await_register(REG_VOLUMES, 16'd1, 1'b1, $sformatf("%s: VOLUMES", what));
    await_register(REG_SCALE_MEAS, 16'd0, 1'b0, $sformatf("%s: SCALE_MEAS", what));
  endtask

  task automatic both_resets(input string what);
    fork
      pulse_rst_n();
      pulse_ring_rst_n();
    join
    repeat (20) @(posedge ring_clk);
    volume_and_status(what);
  endtask

  // Each point starts from both resets and a volume, so that a handshake
  // left out of step by one point does not carry into the next
  task automatic run_status();
    int first;
    int last;
    int failed_points;
    string failed_list;
    note("both resets from power-on");
    hold_checked = 1'b1;
    both_resets("start");
    measure_transfer();
    first = ack_cycle > 3 ? ack_cycle - 3 : 0;
    last = copy_cycle + 3;
    note($sformatf("handshake measured: acknowledge %0d and copy %0d clk cycles after the request, rst_n swept from cycle %0d to %0d",
                   ack_cycle, copy_cycle, first, last));
    failed_points = 0;
    failed_list = "";
    for (int point = first; point <= last; point++) begin
      string what;
      int failures_before;
      what = $sformatf("rst_n at transfer cycle %0d", point);
      if (point > first) begin
        both_resets($sformatf("ahead of %s", what));
      end
      failures_before = failures;
      await_request(what);
      repeat (point) @(posedge clk);
      #0.2;
      pulse_rst_n();
      await_register(REG_VOLUMES, 16'd0, 1'b1, $sformatf("%s: VOLUMES", what));
      await_register(REG_SCALE_MEAS, 16'd0, 1'b1, $sformatf("%s: SCALE_MEAS", what));
      volume_and_status(what);
      if (failures == failures_before) begin
        note($sformatf("%s: PASS, status refreshed after the reset and after a volume", what));
      end else begin
        note($sformatf("%s: FAIL, %0d errors", what, failures - failures_before));
        failed_points++;
        failed_list = $sformatf("%s %0d", failed_list, point);
      end
    end
    if (windows == 0) begin
      fail("no copy window seen, so the hold register went unchecked");
    end
    if (failed_points > 0) begin
      fail($sformatf("%0d of %0d reset points failed, at transfer cycles%s", failed_points, last - first + 1,
                     failed_list));
    end
    finish_run($sformatf("%0d reset points over a transfer, %0d copy windows watched", last - first + 1,
                         windows));
  endtask

  // Case drop: a frame error raised while ring_rst_n is low is dropped by the clear
  int frame_errors_in_reset = 0;
  int frame_errors_running = 0;

  always @(posedge clk) begin
    if (dut.u_cfg_sync.frame_error_event === 1'b1) begin
      if (ring_rst_n === 1'b0) begin
        frame_errors_in_reset++;
      end else begin
        frame_errors_running++;
      end
    end
  end

  task automatic check_frame_err(input logic expected, input string what);
    logic [15:0] value;
    int failures_before;
    failures_before = failures;
    ring_read(REG_STATUS, value);
    if (value[1] !== expected) begin
      fail($sformatf("%s: STATUS reads %04h, FRAME_ERR %b, expected %b", what, value, value[1], expected));
    end
    note($sformatf("%s: %s, STATUS reads %04h", what, failures == failures_before ? "PASS" : "FAIL", value));
  endtask

  task automatic run_drop();
    note("both resets from power-on");
    fork
      pulse_rst_n();
      pulse_ring_rst_n();
    join
    repeat (20) @(posedge ring_clk);
    commit_short("commit");
    power_up("power-up");
    send_volume(SHORT_PLANES + 1, "clean volume");
    repeat (24) @(posedge ring_clk);
    check_frame_err(1'b0, "clean volume");
    if (frame_errors_running != 0) begin
      fail($sformatf("clean volume raised %0d frame error events", frame_errors_running));
    end

    // Hold ring_rst_n for 10 ring_clk cycles with tlast on beat 0
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    note("ring_rst_n low for 10 ring_clk cycles");
    fork
      send_volume(SHORT_PLANES + 1, "volume with tlast on beat 0", 0);
      begin
        repeat (10) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        note($sformatf("ring_rst_n released, %0d frame error events while it was low",
                       frame_errors_in_reset));
        if (frame_errors_in_reset == 0) begin
          fail("no frame error event while ring_rst_n was low, so nothing was there to drop");
        end
        repeat (20) @(posedge ring_clk);
        check_frame_err(1'b0, "frame error under ring_rst_n");
      end
    join
    if (frame_errors_running != 0) begin
      fail($sformatf("%0d frame error events after ring_rst_n ended, ahead of the second volume",
                     frame_errors_running));
    end

    // Same error with ring_rst_n high
    send_volume(SHORT_PLANES + 1, "second volume with tlast on beat 0", 0);
    repeat (24) @(posedge ring_clk);
    check_frame_err(1'b1, "frame error with ring_rst_n high");
    finish_run($sformatf("%0d frame error events under ring_rst_n dropped, %0d with it high kept",
                         frame_errors_in_reset, frame_errors_running));
  endtask

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("delay=%d", delay));
    case (test_case)
      "clk": run_clk();
      "ring": run_ring();
      "status": run_status();
      "drop": run_drop();
      default: begin
        fail($sformatf("unknown case %s", test_case));
        finish_run("");
      end
    endcase
  end

  // Time limit
  initial begin
    #(TIME_LIMIT);
    fail($sformatf("run exceeds %0.0f ns", TIME_LIMIT));
    finish_run("");
  end

endmodule
