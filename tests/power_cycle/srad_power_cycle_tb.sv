// Power-cycle simulation of srad_top

`timescale 1ns / 1ps

module srad_power_cycle_tb;

  localparam int PLANE_BEATS = 256;
  localparam int MAX_BEATS = 1 << 15;
  localparam int RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RAIL_RAMP_CYCLES = 40;
  localparam int ACK_LIMIT = 400;
  localparam int COMMIT_LIMIT = 100;
  localparam int MESSAGE_LIMIT = 20;
  localparam int STATE_LOSS_LIMIT = 50;
  localparam logic [15:0] ID_VALUE = 16'h5ad4;

  // Register addresses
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

  // Ports
  logic        clk = 1'b0;
  logic        rst_n;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        pm_pwr_req;
  logic        pm_rail_good;
  logic        pm_rail_en;
  logic        pm_pwr_ack;
  logic        test_mode;
  logic        scan_en;
  logic [36:0] scan_in;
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
    .m_axis_tready  (m_axis_tready),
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Forces of the switched rail and the always-on state list
  srad_rail_view view ();

  // Clocks, 1.0 GHz and an unrelated ring clock near 100 MHz
  always #0.5 clk = ~clk;
  always #5.019 ring_clk = ~ring_clk;

  // Run settings
  string case_folder = "tests/cases";
  string case_name = "single";
  string level = "netlist";
  int off_cycles = 2000;
  int volume_limit;

  // Case data
  logic [31:0] counts [0:2];
  logic [31:0] fields [0:17];
  logic [31:0] scales [0:1];
  logic [63:0] in_beats [0:MAX_BEATS-1];
  logic [63:0] out_beats [0:MAX_BEATS-1];
  int beat_count;

  // Progress and failures
  longint cycle = 0;
  int failures = 0;
  string first_failure = "";
  bit checking = 1'b0;
  bit ring_checking = 1'b0;
  bit rail_on = 1'b0;
  int rail_cycles_off = 0;

  task automatic note(input string message);
    $display("power_cycle: cycle %0d: %s", cycle, message);
  endtask

  // Failures are counted by kind, and the first of each kind is printed
  int kind_count [string];
  longint kind_last [string];

  task automatic fail(input string kind, input string message);
    if (failures == 0) begin
      first_failure = {kind, ": ", message};
    end
    failures++;
    if (!kind_count.exists(kind)) begin
      kind_count[kind] = 0;
      if (kind_count.num() <= MESSAGE_LIMIT) begin
        $display("power_cycle: cycle %0d: FAIL %s: %s", cycle, kind, message);
      end
    end
    kind_count[kind]++;
    kind_last[kind] = cycle;
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("power_cycle: verdict PASS %0d cycles, two power cycles, %0d beats matched after each",
               cycle, beat_count);
    end else begin
      summarise();
      $display("power_cycle: verdict FAIL %0d failures, first %s", failures, first_failure);
    end
    $finish;
  endtask

  task automatic summarise();
    foreach (kind_count[kind]) begin
      $display("power_cycle: %0d failing cycles of %s, the last at cycle %0d", kind_count[kind],
               kind, kind_last[kind]);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Rail model
  // The rail is taken away as soon as pm_rail_en falls and is good again a
  // ramp after it rises; the switched nets are unknown the whole time between.
  initial begin
    pm_rail_good = 1'b0;
    view.rail_force();
    view.rail_clear();
    rail_on = 1'b0;
    forever begin
      @(posedge clk);
      if (!rail_on && pm_rail_en === 1'b1) begin
        repeat (RAIL_RAMP_CYCLES) @(posedge clk);
        #0.3;
        view.rail_clear();
        view.rail_release();
        rail_on = 1'b1;
        pm_rail_good = 1'b1;
        note($sformatf("rail up after %0d cycles off, switched nets released", rail_cycles_off));
      end else if (rail_on && pm_rail_en !== 1'b1) begin
        #0.3;
        view.rail_force();
        view.rail_clear();
        rail_on = 1'b0;
        rail_cycles_off = 0;
        note("rail off, switched nets forced unknown");
        repeat (RAIL_RAMP_CYCLES) @(posedge clk);
        #0.3;
        pm_rail_good = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rail_on) begin
      rail_cycles_off <= rail_cycles_off + 1;
    end
  end

  // Unknowns at the outputs and in the always-on state
  // A state cell fails when it turns unknown after it was known. From the
  // first time every cell is known, any unknown cell fails.
  bit state_seen [];
  bit all_known = 1'b0;
  int state_lost_cycles = 0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, pm_rail_en,
                      pm_pwr_ack})) begin
        fail("control output unknown",
             $sformatf("s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b pm_rail_en %b pm_pwr_ack %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, pm_rail_en,
                       pm_pwr_ack));
      end
      if ($isunknown(m_axis_tdata)) begin
        fail("m_axis_tdata unknown", $sformatf("%h", m_axis_tdata));
      end
      if ($isunknown(scan_out)) begin
        fail("scan_out unknown", $sformatf("%b", scan_out));
      end
      if (!$isunknown(view.top_state)) begin
        if (!all_known && view.TOP_STATE_CELLS > 0) begin
          all_known = 1'b1;
          note($sformatf("every always-on state cell known (rail %s)", rail_on ? "on" : "off"));
        end
      end else begin
        int lost;
        int first_lost;
        lost = 0;
        first_lost = -1;
        for (int i = 0; i < view.TOP_STATE_CELLS; i++) begin
          if ($isunknown(view.top_state[i])) begin
            if (state_seen[i] || all_known) begin
              lost++;
              if (first_lost < 0) begin
                first_lost = i;
              end
            end
          end else begin
            state_seen[i] = 1'b1;
          end
        end
        if (lost > 0) begin
          fail("always-on state unknown", $sformatf("%s and %0d more, rail %s",
               view.top_state_name[first_lost], lost - 1, rail_on ? "on" : "off"));
          state_lost_cycles++;
        end
      end
    end
  end

  // End the run soon after the always-on state is lost, since nothing after it means more
  always @(posedge clk) begin
    if (state_lost_cycles >= STATE_LOSS_LIMIT) begin
      note($sformatf("always-on state lost in %0d cycles, run ended", state_lost_cycles));
      finish_run();
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && $isunknown({ring_out_valid, ring_out_data})) begin
      fail("ring output unknown",
           $sformatf("ring_out_valid %b ring_out_data %h", ring_out_valid, ring_out_data));
    end
  end

  // Ring master: a request is a header and a data word, each back one ring cycle later
  task automatic ring_request(input logic [1:0] command, input logic [7:0] address,
                              input logic [15:0] data, output logic [15:0] reply);
    logic [15:0] header;
    header = {command, 1'b0, 5'd0, address};
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #1.0;
    ring_in_data = data;
    @(posedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data !== (header | 16'h2000)) begin
      fail("ring", $sformatf("header %h came back as %b %h", header, ring_out_valid,
                             ring_out_data));
    end
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    @(posedge ring_clk);
    reply = ring_out_data;
    if (ring_out_valid !== 1'b1) begin
      fail("ring", $sformatf("data word of %h not valid", header));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] reply;
    ring_request(2'b10, address, value, reply);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] mask,
                             input logic [15:0] expected, input string what);
    logic [15:0] reply;
    ring_request(2'b01, address, 16'h0000, reply);
    if ((reply & mask) !== (expected & mask)) begin
      fail("register", $sformatf("%s: register %h reads %h, expected %h under %h", what,
                                 address, reply, expected, mask));
    end else begin
      note($sformatf("%s: register %h reads %h", what, address, reply));
    end
  endtask

  // Write the case's settings, then commit them with FIXED_SCALE set
  // FIXED_SCALE makes the volume after the second power-up take SCALE_INIT as
  // the first one does, so that both compare with the same expected output.
  task automatic configure();
    logic [15:0] reply;
    int waited;
    ring_expect(REG_ID, 16'hffff, ID_VALUE, "ring alive");
    ring_write(REG_PLANES, fields[0][15:0]);
    ring_write(REG_STEP, fields[1][15:0]);
    ring_write(REG_SCALE_INIT, fields[2][15:0]);
    ring_write(REG_SCHED01, {fields[5][7:0], fields[4][7:0]});
    ring_write(REG_SCHED23, {fields[7][7:0], fields[6][7:0]});
    ring_write(REG_BOX_X, {3'b000, fields[9][4:0], 3'b000, fields[8][4:0]});
    ring_write(REG_BOX_Y, {3'b000, fields[11][4:0], 3'b000, fields[10][4:0]});
    ring_write(REG_BOX_Z0, fields[12][15:0]);
    ring_write(REG_BOX_Z1, fields[13][15:0]);
    ring_write(REG_CTRL, 16'h0002);
    ring_write(REG_CTRL, 16'h0003);
    waited = 0;
    do begin
      ring_request(2'b01, REG_STATUS, 16'h0000, reply);
      waited++;
    end while (reply[0] !== 1'b0 && waited < COMMIT_LIMIT);
    if (reply[0] !== 1'b0) begin
      fail("commit", $sformatf("still busy after %0d reads, STATUS %h", waited, reply));
    end else begin
      note($sformatf("settings committed, STATUS %h", reply));
    end
  endtask

  // Power request and acknowledge
  task automatic power(input bit request);
    longint start;
    @(posedge clk);
    #0.37;
    pm_pwr_req = request;
    note($sformatf("pm_pwr_req %0d", request));
    start = cycle;
    while (pm_pwr_ack !== request && cycle - start < ACK_LIMIT + 2 * RAIL_RAMP_CYCLES) begin
      @(posedge clk);
    end
    if (pm_pwr_ack !== request) begin
      fail("handshake", $sformatf("pm_pwr_ack not %0d within %0d cycles (pm_rail_en %b)",
                                  request, ACK_LIMIT + 2 * RAIL_RAMP_CYCLES, pm_rail_en));
    end else begin
      note($sformatf("pm_pwr_ack %0d after %0d cycles", request, cycle - start));
    end
  endtask

  // Send the volume and compare every output beat with the model's
  task automatic run_volume(input string label);
    int sent;
    int received;
    int mismatches;
    longint start;
    sent = 0;
    received = 0;
    mismatches = 0;
    start = cycle;
    m_axis_tready = 1'b1;
    fork
      begin
        while (sent < beat_count) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = in_beats[sent];
          s_axis_tlast = (sent % PLANE_BEATS) == PLANE_BEATS - 1;
          s_axis_tuser = sent == 0;
          @(posedge clk);
          if (s_axis_tready === 1'b1) begin
            sent++;
          end
          #0.2;
        end
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = 1'b0;
        note($sformatf("%s: %0d input beats sent", label, sent));
      end
      begin
        while (received < beat_count && cycle - start < volume_limit) begin
          @(posedge clk);
          if (m_axis_tvalid === 1'b1) begin
            bit last;
            bit user;
            last = (received % PLANE_BEATS) == PLANE_BEATS - 1;
            user = received == 0;
            if (m_axis_tdata !== out_beats[received] || m_axis_tlast !== last ||
                m_axis_tuser !== user) begin
              mismatches++;
              fail({label, " output"},
                   $sformatf("beat %0d (plane %0d) is %h last %b user %b, model %h last %b user %b",
                             received, received / PLANE_BEATS, m_axis_tdata, m_axis_tlast,
                             m_axis_tuser, out_beats[received], last, user));
            end
            received++;
            if (received % (4 * PLANE_BEATS) == 0) begin
              note($sformatf("%s: %0d output beats checked", label, received));
            end
          end
        end
      end
    join
    if (received < beat_count) begin
      fail({label, " output"}, $sformatf("only %0d of %0d output beats within %0d cycles",
                                          received, beat_count, volume_limit));
    end else begin
      note($sformatf("%s: %0d output beats, %0d differ from the model, %0d cycles", label,
                     received, mismatches, cycle - start));
    end
  endtask

  task automatic load_case();
    string path;
    path = {case_folder, "/", case_name};
    $readmemh({path, ".count.hex"}, counts);
    $readmemh({path, ".vol.hex"}, fields);
    $readmemh({path, ".scale.hex"}, scales);
    $readmemh({path, ".in.hex"}, in_beats);
    $readmemh({path, ".out.hex"}, out_beats);
    if ($isunknown(counts[1]) || counts[0] != 1 || counts[1] != counts[2] ||
        counts[1] > MAX_BEATS || $isunknown(in_beats[counts[1] - 1]) ||
        $isunknown(out_beats[counts[1] - 1])) begin
      fail("case", $sformatf("%s unreadable or not a single volume", path));
      beat_count = 0;
    end else begin
      beat_count = counts[1];
      volume_limit = 16 * beat_count;
      note($sformatf("case %s: %0d planes, %0d beats", path, fields[0] + 1, beat_count));
    end
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("level=%s", level));
    void'($value$plusargs("off_cycles=%d", off_cycles));

    // Start with both resets asserted, the rail off and no traffic
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    pm_pwr_req = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    note($sformatf("%s, %0d always-on state cells, %0d switched nets, %0d state variables and %0d memories forced",
                   level, view.TOP_STATE_CELLS, view.RAIL_NETS, view.RAIL_STATE,
                   view.RAIL_MEMORIES));
    state_seen = new[view.TOP_STATE_CELLS];
    load_case();

    // Apply the ring reset for its minimum length and hold rst_n beyond it
    // rst_n ends after the ring side is out of reset, so that no commit can be
    // in flight when it does. The resets at their minimum lengths alone are
    // the subject of the reset check.
    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_checking = 1'b1;
      end
      begin
        @(posedge ring_rst_n);
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        @(negedge clk);
        checking = 1'b1;
      end
    join
    note("resets released");

    configure();
    repeat (off_cycles) @(posedge clk);
    ring_expect(REG_STATUS, 16'h0008, 16'h0000, "still off");

    // First power-up and volume
    power(1'b1);
    ring_expect(REG_STATUS, 16'h0008, 16'h0008, "powered");
    if (beat_count > 0) begin
      run_volume("volume 1");
    end
    repeat (100) @(posedge clk);
    ring_expect(REG_SCALE_MEAS, 16'hffff, scales[1][15:0], "after volume 1");
    ring_expect(REG_VOLUMES, 16'hffff, 16'd1, "after volume 1");

    // Power down, hold the rail off and check that the top kept its state
    power(1'b0);
    repeat (off_cycles) @(posedge clk);
    ring_expect(REG_STATUS, 16'h0008, 16'h0000, "off");
    ring_expect(REG_SCALE_MEAS, 16'hffff, scales[1][15:0], "kept while off");
    ring_expect(REG_VOLUMES, 16'hffff, 16'd1, "kept while off");

    // Second power-up and the same volume
    power(1'b1);
    if (beat_count > 0) begin
      run_volume("volume 2");
    end
    repeat (100) @(posedge clk);
    ring_expect(REG_VOLUMES, 16'hffff, 16'd2, "after volume 2");
    repeat (20) @(posedge clk);

    finish_run();
  end

endmodule
