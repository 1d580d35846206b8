// Scan shift simulation of srad_top

`timescale 1ns / 1ps

module srad_top_shift_tb;

  localparam int CHAINS = 37;
  localparam int RAIL_RAMP_CYCLES = 10;
  localparam int ACK_LIMIT = 200;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              s_axis_tready;
  logic              m_axis_tvalid;
  logic [63:0]       m_axis_tdata;
  logic              m_axis_tlast;
  logic              m_axis_tuser;
  logic              ring_out_valid;
  logic [15:0]       ring_out_data;
  logic              pm_pwr_req;
  logic              pm_rail_good;
  logic              pm_rail_en;
  logic              pm_pwr_ack;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] flush_in;
  string             spec_file = "chains.hex";
  bit                shifting = 1'b0;
  int                rail_drops = 0;
  int                ack_changes = 0;
  logic              ack_held;

  // Both clocks come from the tester at 100 MHz, in phase
  srad_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (64'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_clk       (clk),
    .ring_rst_n     (rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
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

  srad_scan_flush #(.CHAINS(CHAINS)) flush (
    .clk      (clk),
    .scan_in  (flush_in),
    .scan_out (scan_out)
  );

  always #5.0 clk = ~clk;

  assign scan_in = shifting ? flush_in : '0;

  // Rail model: good a few cycles after it is enabled
  initial begin
    pm_rail_good = 1'b0;
    forever begin
      @(posedge clk);
      if ((pm_rail_en === 1'b1) != pm_rail_good) begin
        repeat (RAIL_RAMP_CYCLES) @(posedge clk);
        pm_rail_good = pm_rail_en === 1'b1;
      end
    end
  end

  // The rail must stay up and the acknowledge must hold while shifting
  always @(negedge clk) begin
    if (shifting) begin
      if (pm_rail_en !== 1'b1) begin
        rail_drops++;
        if (rail_drops == 1) begin
          $display("scan_shift: FAIL pm_rail_en is %b while shifting", pm_rail_en);
        end
      end
      if (pm_pwr_ack !== ack_held) begin
        ack_changes++;
        if (ack_changes == 1) begin
          $display("scan_shift: FAIL pm_pwr_ack is %b while shifting, was %b", pm_pwr_ack,
                   ack_held);
        end
      end
    end
  end

  initial begin
    int waited;
    void'($value$plusargs("chains=%s", spec_file));

    // Power the partitions in functional mode first, as the tester does
    rst_n = 1'b0;
    pm_pwr_req = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    repeat (4) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    pm_pwr_req = 1'b1;
    waited = 0;
    while (pm_pwr_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    $display("scan_shift: srad_top, pm_pwr_ack %b after %0d cycles in functional mode", pm_pwr_ack,
             waited);

    // Enter shift mode and flush every chain
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    ack_held = pm_pwr_ack;
    shifting = 1'b1;
    $display("scan_shift: test_mode 1, scan_en 1, pm_rail_en %b, pm_pwr_ack held at %b", pm_rail_en,
             ack_held);
    flush.run(spec_file);
    shifting = 1'b0;

    if (ack_held !== 1'b1) begin
      flush.fail($sformatf("partitions not powered before shifting, pm_pwr_ack %b", ack_held));
    end
    if (rail_drops > 0) begin
      flush.fail($sformatf("pm_rail_en left 1 in %0d shift cycles", rail_drops));
    end
    if (ack_changes > 0) begin
      flush.fail($sformatf("pm_pwr_ack changed in %0d shift cycles", ack_changes));
    end
    if (flush.failures == 0) begin
      $display("scan_shift: verdict PASS %0d chains of srad_top, %0d cycles, pm_rail_en held at 1",
               CHAINS, flush.shifts);
    end else begin
      $display("scan_shift: verdict FAIL %0d failures, first: %s", flush.failures,
               flush.first_failure);
    end
    $finish;
  end

endmodule
