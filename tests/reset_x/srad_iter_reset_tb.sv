// Reset check of srad_iter from an unknown start

`timescale 1ns / 1ps

module srad_iter_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic  clk = 1'b0;
  logic  rst_n;
  logic  in_ready;
  logic  out_valid;
  bit    checked = 1'b0;
  int    cycles = 0;
  int    failures = 0;
  string first_failure = "";

  srad_iter dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_voxels  ('0),
    .in_first   (1'b0),
    .in_last    (1'b0),
    .in_planes  ('0),
    .in_step    ('0),
    .in_k1      ('0),
    .in_k2      ('0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_voxels (),
    .out_first  (),
    .out_last   (),
    .out_planes (),
    .out_step   (),
    .out_k1     (),
    .out_k2     (),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  always #0.5 clk = ~clk;

  always @(negedge clk) begin
    if (checked) begin
      cycles++;
      if ($isunknown({in_ready, out_valid})) begin
        if (failures == 0) begin
          first_failure = $sformatf("%0d cycles after rst_n: in_ready %b out_valid %b", cycles,
                                    in_ready, out_valid);
          $display("reset_x: FAIL %s", first_failure);
        end
        failures++;
      end
    end
  end

  // Hold the partition reset for the sequencer's 16 cycles
  initial begin
    rst_n = 1'b0;
    $display("reset_x: srad_iter, rst_n from an unknown start");
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    checked = 1'b1;
    $display("reset_x: rst_n released after %0d cycles", RESET_CYCLES);
    repeat (CHECK_CYCLES) @(posedge clk);
    if (failures == 0) begin
      $display("reset_x: verdict PASS srad_iter, %0d cycles checked", cycles);
    end else begin
      $display("reset_x: verdict FAIL %0d unknown samples, first: %s", failures, first_failure);
    end
    $finish;
  end

endmodule
