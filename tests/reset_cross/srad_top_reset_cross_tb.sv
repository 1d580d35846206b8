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

  // Failed points of a sweep, shown past the cap on failure lines
  task automatic fail_points(input int count, input int points, input string list);
    string message;
    message = $sformatf("%0d of %0d points failed:%s", count, points, list);
    if (failures >= 40) begin
      $display("reset_cross: %10.1f ns  FAIL %s", $realtime, message);
    end
    fail(message);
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

  // Case commit: rst_n across a COMMIT whose data word reaches the ring node
  // from two ring_clk edges before the end of rst_n to eight after it
  localparam logic [15:0] NEW_PLANES = 16'd2;
  localparam logic [15:0] NEW_STEP = 16'd40;
  localparam logic [103:0] NEW_SET = {SHORT_SET[103], NEW_PLANES[8:0], NEW_STEP[7:0], SHORT_SET[85:0]};
  localparam int FIRST_EDGE = -2;
  localparam int LAST_EDGE = 8;
  localparam int LEAD_EDGES = 5;

  int      phase = 0;
  realtime rst_n_rose = -1.0;
  realtime ring_rst_n_rose = -1.0;

  always @(posedge rst_n) rst_n_rose = $realtime;
  always @(posedge ring_rst_n) ring_rst_n_rose = $realtime;

  function automatic string set_name(input logic [103:0] set);
    if (set === RESET_SET) begin
      return "the reset set";
    end
    if (set === NEW_SET) begin
      return "the new set";
    end
    if (set === SHORT_SET) begin
      return "the set committed before";
    end
    return set_text(set);
  endfunction

  function automatic string edge_name(input int edge_index);
    return $sformatf("%s%0d", edge_index > 0 ? "+" : "", edge_index);
  endfunction

  function automatic string offset_text(input realtime offset);
    return $sformatf("%0.1f ns %s rst_n rose", offset < 0.0 ? -offset : offset, offset < 0.0 ? "before" : "after");
  endfunction

  // Outcome of one commit and its reads
  bit           busy_cleared;
  int           busy_reads;
  int           clear_cycles;
  logic [103:0] landed_set;
  realtime      data_word_at;

  // Write COMMIT with its data word at the node the given number of
  // ring_clk edges from now, then read STATUS back to back until
  // COMMIT_BUSY reads 0. Each reply leaves the node one edge after its word
  // and is sampled at the edge after that.
  task automatic commit_and_poll(input int edges, input bit must_land, input string what);
    int sent;
    int word;
    int last_word;
    logic [15:0] reply;
    logic [15:0] header;
    busy_cleared = 1'b0;
    busy_reads = 0;
    clear_cycles = -1;
    landed_set = 'x;
    data_word_at = -1.0;

    repeat (edges - 2) @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data = {CMD_WRITE, 1'b0, 5'd0, REG_CTRL};
    @(posedge ring_clk);
    #1.0;
    ring_in_data = 16'h0001;
    sent = 2;
    word = -1;
    last_word = -1;

    forever begin
      @(posedge ring_clk);
      if (word < 0) begin
        data_word_at = $realtime;
      end

      // Check the reply of the word two edges back
      word++;
      reply = ring_out_data;
      if (word % 2 == 0) begin
        header = word == 0 ? {CMD_WRITE, 1'b1, 5'd0, REG_CTRL} : {CMD_READ, 1'b1, 5'd0, REG_STATUS};
        if (ring_out_valid !== 1'b1 || reply !== header) begin
          fail($sformatf("%s: ring header %0d left as %b %04h, expected %04h", what, word, ring_out_valid,
                         reply, header));
        end
      end else if (ring_out_valid !== 1'b1 || $isunknown(reply)) begin
        fail($sformatf("%s: ring data word %0d left as %b %04h", what, word, ring_out_valid, reply));
      end else if (word >= 3 && last_word < 0) begin
        if (reply[0] === 1'b1) begin
          busy_reads++;
          if (word - 1 >= COMMIT_LIMIT) begin
            fail($sformatf("%s: COMMIT_BUSY still 1 %0d ring cycles after the data word", what, word - 1));
            last_word = sent % 2 == 1 ? sent : sent - 1;
          end
        end else begin
          busy_cleared = 1'b1;
          clear_cycles = word - 1;
          landed_set = committed_set();
          last_word = sent % 2 == 1 ? sent : sent - 1;
          if (must_land && landed_set !== NEW_SET) begin
            fail($sformatf("%s: STATUS reads %04h %0d ring cycles after the data word, COMMIT_BUSY 0 with the committed set at %s, expected the new set",
                           what, reply, clear_cycles, set_name(landed_set)));
          end else if (!must_land && landed_set !== NEW_SET && landed_set !== RESET_SET) begin
            fail($sformatf("%s: committed set %s once COMMIT_BUSY reads 0, neither the reset set nor the new set",
                           what, set_text(landed_set)));
          end
        end
      end
      if (last_word >= 0 && word >= last_word) begin
        break;
      end

      // Drive the next word, or idle once the last request is complete
      #1.0;
      if (last_word < 0 || sent <= last_word) begin
        ring_in_valid = 1'b1;
        ring_in_data = sent % 2 == 0 ? {CMD_READ, 1'b0, 5'd0, REG_STATUS} : 16'h0000;
        sent++;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    end
  endtask

  // Each point starts from both resets, a committed set and the partitions ON,
  // with the new set in the shadow registers
  task automatic run_commit();
    real phase_ns;
    int  failed_points;
    string failed_list;
    phase_ns = phase + 0.7;
    note($sformatf("rst_n released %0.1f ns after a ring_clk edge, COMMIT data word from edge %0d to %s of it",
                   phase_ns, FIRST_EDGE, edge_name(LAST_EDGE)));
    failed_points = 0;
    failed_list = "";
    for (int edge_index = FIRST_EDGE; edge_index <= LAST_EDGE; edge_index++) begin
      string what;
      int failures_before;
      bit must_land;
      int planes;
      realtime offset;
      what = $sformatf("data word at edge %s", edge_name(edge_index));
      must_land = edge_index >= 1;
      failures_before = failures;

      // Start the point
      fork
        pulse_rst_n();
        pulse_ring_rst_n();
      join
      repeat (20) @(posedge ring_clk);
      commit_short($sformatf("ahead of %s", what));
      power_up($sformatf("ahead of %s", what));
      ring_write(REG_PLANES, NEW_PLANES);
      ring_write(REG_STEP, NEW_STEP);
      if (committed_set() !== SHORT_SET) begin
        fail($sformatf("%s: shadow writes without COMMIT changed the committed set to %s", what,
                       set_text(committed_set())));
      end

      // Release rst_n at the phase, and place the COMMIT data word relative to it
      @(posedge ring_clk);
      fork
        begin
          #(10.0 * LEAD_EDGES + phase_ns - RESET_CYCLES);
          pulse_rst_n();
        end
        commit_and_poll(LEAD_EDGES + edge_index, must_land, what);
      join
      offset = data_word_at - rst_n_rose;
      if (must_land ? offset <= 10.0 * (edge_index - 1) || offset > 10.0 * edge_index : offset > 0.0) begin
        fail($sformatf("%s: data word %0.1f ns after rst_n rose, outside the point", what, offset));
      end

      // Use the set for a volume
      if (busy_cleared && committed_set() !== landed_set) begin
        fail($sformatf("%s: committed set changed to %s after COMMIT_BUSY read 0", what,
                       set_name(committed_set())));
      end
      planes = committed_set() === NEW_SET ? NEW_PLANES + 1 : committed_set() === RESET_SET ? 16 : 0;
      if (planes > 0) begin
        power_up(what);
        send_volume(planes, what);
      end

      if (failures == failures_before) begin
        note($sformatf("%s (%s): PASS, %s, COMMIT_BUSY 1 in %0d reads and 0 from %0d ring cycles after the data word, %0d-plane volume out",
                       what, offset_text(offset), set_name(landed_set), busy_reads, clear_cycles, planes));
      end else begin
        note($sformatf("%s (%s): FAIL, %0d errors, %s once COMMIT_BUSY read 0", what, offset_text(offset),
                       failures - failures_before, busy_cleared ? set_name(landed_set) : "no set"));
        failed_points++;
        failed_list = {failed_list, " ", edge_name(edge_index)};
      end
    end
    if (failed_points > 0) begin
      fail_points(failed_points, LAST_EDGE - FIRST_EDGE + 1, failed_list);
    end
    finish_run($sformatf("rst_n released %0.1f ns after a ring_clk edge, %0d COMMIT points from edge %0d to %s",
                         phase_ns, LAST_EDGE - FIRST_EDGE + 1, FIRST_EDGE, edge_name(LAST_EDGE)));
  endtask

  // Case events: a frame error or an abandoned volume in each ring_clk cycle
  // from the fall of ring_rst_n to eight cycles after its rise
  localparam int EVENT_LAST_CYCLE = RING_RESET_CYCLES + 8;
  localparam int EVENT_LIMIT = 200;
  localparam int EVENT_POSITIONS = 10;

  string   event_kind = "frame";
  int      align = 0;
  realtime event_latency = 0.0;
  realtime request_rose = -1.0;
  realtime request_period = 0.0;
  realtime frame_events [$];
  realtime abandon_events [$];

  always @(posedge dut.u_cfg_sync.status_req) request_rose = $realtime;

  always @(posedge clk) begin
    if (dut.u_cfg_sync.frame_error_event === 1'b1) begin
      frame_events.push_back($realtime);
    end
    if (dut.u_cfg_sync.abandoned_event === 1'b1) begin
      abandon_events.push_back($realtime);
    end
  end

  function automatic int event_count();
    return event_kind == "frame" ? frame_events.size() : abandon_events.size();
  endfunction

  function automatic realtime event_time(input int index);
    return event_kind == "frame" ? frame_events[index] : abandon_events[index];
  endfunction

  // One beat without tuser while no volume is open, from now
  task automatic stray_beat(input string what, output realtime taken);
    int waited;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    waited = 0;
    taken = -1.0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > BEAT_LIMIT) begin
        fail($sformatf("%s: stray beat not taken in %0d cycles", what, BEAT_LIMIT));
        s_axis_tvalid = 1'b0;
        return;
      end
    end while (s_axis_tready !== 1'b1);
    taken = $realtime;
    #0.2;
    s_axis_tvalid = 1'b0;
  endtask

  // First beats of a volume that is never completed
  task automatic open_volume(input int beats, input string what);
    int waited;
    @(posedge clk);
    #0.2;
    for (int beat = 0; beat < beats; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {$urandom, $urandom} & 64'h0fff_0fff_0fff_0fff;
      s_axis_tuser = beat == 0;
      s_axis_tlast = 1'b0;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > BEAT_LIMIT) begin
          fail($sformatf("%s: beat %0d of the open volume not taken in %0d cycles", what, beat, BEAT_LIMIT));
          s_axis_tvalid = 1'b0;
          return;
        end
      end while (s_axis_tready !== 1'b1);
      #0.2;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
  endtask

  task automatic await_power_off(input string what);
    int waited;
    waited = 0;
    while (pm_pwr_ack !== 1'b0) begin
      @(posedge clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("%s: pm_pwr_ack still high %0d cycles after pm_pwr_req fell", what, ACK_LIMIT));
        return;
      end
    end
  endtask

  // Raise the event so that the crossing takes it at the clk edge at the given time
  task automatic raise_event(input realtime at, input string what);
    realtime taken;
    if (event_kind == "frame") begin
      #(at - $realtime - event_latency - 0.8);
      stray_beat(what, taken);
    end else begin
      #(at - $realtime - event_latency + 0.3);
      pm_pwr_req = 1'b0;
    end
  endtask

  // Clear FRAME_ERR and ABANDONED and read them back two refreshes later
  task automatic clear_events(input string what);
    logic [15:0] value;
    ring_write(REG_STATUS, 16'h0006);
    repeat (14) @(posedge ring_clk);
    ring_read(REG_STATUS, value);
    if (value[2:1] !== 2'b00) begin
      fail($sformatf("%s: STATUS reads %04h after the clear, expected FRAME_ERR 0 and ABANDONED 0", what, value));
    end
  endtask

  task automatic await_status_bit(input int index, input realtime deadline, output bit seen,
                                  output logic [15:0] value);
    seen = 1'b0;
    forever begin
      ring_read(REG_STATUS, value);
      if (value[index] === 1'b1) begin
        seen = 1'b1;
        return;
      end
      if ($realtime > deadline) begin
        return;
      end
    end
  endtask

  // Time from the stimulus to the event at the crossing, with ring_rst_n high
  task automatic measure_event(input string name, input int index);
    realtime raised;
    bit seen;
    logic [15:0] value;
    int waited;
    clear_events("measurement");
    frame_events.delete();
    abandon_events.delete();
    if (event_kind == "frame") begin
      @(posedge clk);
      #0.2;
      stray_beat("measurement", raised);
    end else begin
      open_volume(4, "measurement");
      @(posedge clk);
      #0.3;
      pm_pwr_req = 1'b0;
      raised = $realtime - 0.3;
    end
    waited = 0;
    while (event_count() == 0 && waited < EVENT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (event_count() == 0) begin
      fail($sformatf("measurement: no %s event in %0d clk cycles", name, EVENT_LIMIT));
      finish_run("");
    end
    event_latency = event_time(0) - raised;
    await_status_bit(index, $realtime + 10.0 * STATUS_LIMIT, seen, value);
    if (!seen) begin
      fail($sformatf("measurement: STATUS reads %04h %0d ring cycles after a %s with ring_rst_n high", value,
                     STATUS_LIMIT, name));
    end
    note($sformatf("%s event measured %0.0f clk cycles after its stimulus, STATUS reads %04h with ring_rst_n high",
                   name, event_latency, value));
    if (event_kind == "abandon") begin
      await_power_off("measurement");
      power_up("measurement");
    end
  endtask

  task automatic run_events();
    string name;
    int    index;
    int    other;
    int    lead;
    int    points;
    int    failed_points;
    string failed_list;
    name = event_kind == "frame" ? "frame error" : "abandoned volume";
    index = event_kind == "frame" ? 1 : 2;
    other = event_kind == "frame" ? 2 : 1;
    if (align) begin
      note($sformatf("%s in the ring_clk cycle after ring_rst_n falls, 1 ns after a status request rises, at %0d clk positions",
                     name, EVENT_POSITIONS));
    end else begin
      note($sformatf("%s in each ring_clk cycle from the fall of ring_rst_n to %0d cycles after its rise, at %0d clk positions a cycle",
                     name, EVENT_LAST_CYCLE - RING_RESET_CYCLES, EVENT_POSITIONS));
    end
    fork
      pulse_rst_n();
      pulse_ring_rst_n();
    join
    repeat (20) @(posedge ring_clk);
    commit_short("commit");
    power_up("power-up");
    measure_event(name, index);
    lead = int'(event_latency) / 10 + 2;

    points = 0;
    failed_points = 0;
    failed_list = "";
    for (int cycle = 0; cycle <= (align ? 0 : EVENT_LAST_CYCLE); cycle++) begin
      int    cycle_failures;
      string cycle_list;
      cycle_failures = 0;
      cycle_list = "";
      for (int position = 0; position < EVENT_POSITIONS; position++) begin
        string what;
        int failures_before;
        real offset;
        realtime base;
        realtime fall;
        realtime at;
        realtime deadline;
        int in_window;
        int outside;
        realtime seen_at;
        bit seen;
        logic [15:0] value;
        offset = 0.5 + position;
        what = $sformatf("%s at ring cycle %0d + %0.1f ns", name, cycle, offset);
        failures_before = failures;
        points++;

        // Start the point
        if (pm_pwr_ack !== 1'b1) begin
          power_up(what);
        end
        clear_events(what);
        if (event_kind == "abandon") begin
          open_volume(4, what);
        end
        frame_events.delete();
        abandon_events.delete();

        // ring_rst_n falls 1 ns after a ring_clk edge, and cycle k starts
        // 10*k ns after the fall. Aligned, that edge is one at which the
        // status request rises, taken from the period of the last two, so
        // that the clk side loads its hold register after the fall.
        if (align) begin
          realtime first_rise;
          @(posedge dut.u_cfg_sync.status_req);
          first_rise = $realtime;
          @(posedge dut.u_cfg_sync.status_req);
          request_period = $realtime - first_rise;
          base = $realtime + request_period * $ceil((10.0 * lead + 1.0) / request_period) - 10.0 * lead;
          #(base - $realtime);
        end else begin
          @(posedge ring_clk);
          base = $realtime;
        end
        fall = base + 10.0 * lead + 1.0;
        at = fall + 10.0 * cycle + offset;
        fork
          begin
            #(10.0 * lead + 1.0);
            pulse_ring_rst_n();
          end
          raise_event(at, what);
        join
        if ($realtime < at + 1.0) begin
          #(at + 1.0 - $realtime);
        end

        // The event must sit in its cycle
        in_window = 0;
        outside = 0;
        seen_at = -1.0;
        for (int event_index = 0; event_index < event_count(); event_index++) begin
          if (event_time(event_index) >= fall + 10.0 * cycle && event_time(event_index) < fall + 10.0 * (cycle + 1)) begin
            in_window++;
            seen_at = event_time(event_index);
          end else begin
            outside++;
          end
        end
        if (align && request_rose != fall - 1.0) begin
          fail($sformatf("%s: the last status request rose at %0.1f ns, not at %0.1f ns (period %0.1f ns), the point tests nothing",
                         what, request_rose, fall - 1.0, request_period));
        end
        if (in_window == 0) begin
          fail($sformatf("%s: no %s event in ring cycle %0d (%0.1f to %0.1f ns), %0d elsewhere, the point tests nothing",
                         what, name, cycle, fall + 10.0 * cycle, fall + 10.0 * (cycle + 1), outside));
        end else if (outside > 0) begin
          fail($sformatf("%s: %0d further %s events outside ring cycle %0d", what, outside, name, cycle));
        end

        // Read STATUS until the bit is set
        deadline = (ring_rst_n_rose > seen_at ? ring_rst_n_rose : seen_at) + 10.0 * STATUS_LIMIT;
        await_status_bit(index, deadline, seen, value);
        if (!seen) begin
          fail($sformatf("%s: STATUS reads %04h %0d ring cycles after the later of the event and the rise of ring_rst_n, %s still 0",
                         what, value, STATUS_LIMIT, index == 1 ? "FRAME_ERR" : "ABANDONED"));
        end else if (value[other] !== 1'b0) begin
          fail($sformatf("%s: STATUS reads %04h, %s set as well", what, value,
                         other == 1 ? "FRAME_ERR" : "ABANDONED"));
        end
        if (event_kind == "abandon") begin
          await_power_off(what);
        end

        // Passing points stay in the log, and each cycle gets one line of progress
        if (failures == failures_before) begin
          note($sformatf("%s: passed, event %0.1f ns after the fall of ring_rst_n, STATUS reads %04h %0.0f ns after its rise",
                         what, seen_at - fall, value, $realtime - ring_rst_n_rose));
        end else begin
          note($sformatf("%s: FAIL, %0d errors, STATUS last read %04h", what, failures - failures_before, value));
          failed_points++;
          cycle_failures++;
          cycle_list = $sformatf("%s %0.1f", cycle_list, offset);
        end
      end
      if (cycle_failures == 0) begin
        note($sformatf("%s in ring cycle %0d: PASS at %0d clk positions", name, cycle, EVENT_POSITIONS));
      end else begin
        note($sformatf("%s in ring cycle %0d: FAIL at %0d of %0d clk positions, at ns%s", name, cycle, cycle_failures,
                       EVENT_POSITIONS, cycle_list));
        failed_list = {failed_list, failed_list == "" ? " " : ", ", cycle_failures == EVENT_POSITIONS ?
                       $sformatf("%0d", cycle) : $sformatf("%0d at%s ns", cycle, cycle_list)};
      end
    end
    if (failed_points > 0) begin
      fail_points(failed_points, points, {" ring cycles", failed_list});
    end
    finish_run($sformatf("%0d %s points over ring_rst_n%s, each event seen at the crossing in its cycle", points,
                         name, align ? " as a status request rises" : ""));
  endtask

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("delay=%d", delay));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("event=%s", event_kind));
    void'($value$plusargs("align=%d", align));
    case (test_case)
      "clk": run_clk();
      "ring": run_ring();
      "status": run_status();
      "commit": run_commit();
      "events": run_events();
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
