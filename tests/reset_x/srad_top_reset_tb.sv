// Reset check of srad_top from an unknown start

`timescale 1ns / 1ps

module srad_top_reset_tb;

  localparam int RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        pm_rail_en;
  logic        pm_pwr_ack;
  logic [36:0] scan_out;
  string       resets = "both";
  bit          clk_checked = 1'b0;
  bit          ring_checked = 1'b0;
  int          failures = 0;
  string       first_failure = "";
  int          clk_cycles = 0;
  int          ring_cycles = 0;

  // Every input known and idle, the rail off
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
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pm_pwr_req     (1'b0),
    .pm_rail_good   (1'b0),
    .pm_rail_en     (pm_rail_en),
    .pm_pwr_ack     (pm_pwr_ack),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (37'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;
  always #5.019 ring_clk = ~ring_clk;

  task automatic fail(input string message);
    if (failures == 0) begin
      first_failure = message;
      $display("reset_x: FAIL %s", message);
    end
    failures++;
  endtask

  // Control outputs of each domain, from the first edge after its reset
  // Chain 4 is the ring_clk chain, so its scan_out bit belongs to the ring side.
  logic [35:0] clk_scan_out;
  assign clk_scan_out = {scan_out[36:5], scan_out[3:0]};

  always @(negedge clk) begin
    if (clk_checked) begin
      clk_cycles++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, pm_rail_en,
                      pm_pwr_ack, clk_scan_out})) begin
        fail($sformatf("%0d cycles after rst_n: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b pm_rail_en %b pm_pwr_ack %b scan_out %b",
                       clk_cycles, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                       pm_rail_en, pm_pwr_ack, scan_out));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_cycles++;
      if ($isunknown({ring_out_valid, scan_out[4]})) begin
        fail($sformatf("%0d ring cycles after ring_rst_n: ring_out_valid %b scan_out[4] %b",
                       ring_cycles, ring_out_valid, scan_out[4]));
      end
    end
  end

  // Apply the chosen resets for their minimum lengths from an unknown start.
  // With "clk" the ring side is never reset. With "ring" the clk side is reset
  // first, and the ring reset comes alone while the ring side is still unknown.
  initial begin
    void'($value$plusargs("resets=%s", resets));
    rst_n = 1'b0;
    ring_rst_n = resets == "both" ? 1'b0 : 1'b1;
    $display("reset_x: srad_top, %s reset from an unknown start", resets);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        clk_checked = 1'b1;
        $display("reset_x: rst_n released after %0d clk cycles", RESET_CYCLES);
      end
      if (resets != "clk") begin
        if (resets == "ring") begin
          repeat (RESET_CYCLES + 50) @(posedge clk);
          @(posedge ring_clk);
          #1.0;
          ring_rst_n = 1'b0;
        end
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        ring_checked = 1'b1;
        $display("reset_x: ring_rst_n released after %0d ring_clk cycles", RING_RESET_CYCLES);
      end
    join
    repeat (CHECK_CYCLES) @(posedge clk);

    if (failures == 0) begin
      $display("reset_x: verdict PASS srad_top, %s reset, %0d clk and %0d ring cycles checked",
               resets, clk_cycles, ring_cycles);
    end else begin
      $display("reset_x: verdict FAIL %0d unknown samples, first: %s", failures, first_failure);
    end
    $finish;
  end

endmodule
