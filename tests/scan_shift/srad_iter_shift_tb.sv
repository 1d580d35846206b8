// Scan shift simulation of srad_iter

`timescale 1ns / 1ps

module srad_iter_shift_tb;

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  string      spec_file = "chains.hex";

  srad_iter dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_voxels  ('0),
    .in_first   (1'b0),
    .in_last    (1'b0),
    .in_planes  ('0),
    .in_step    ('0),
    .in_k1      ('0),
    .in_k2      ('0),
    .out_valid  (),
    .out_ready  (1'b0),
    .out_voxels (),
    .out_first  (),
    .out_last   (),
    .out_planes (),
    .out_step   (),
    .out_k1     (),
    .out_k2     (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  srad_scan_flush #(.CHAINS(8)) flush (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 100 MHz
  always #5.0 clk = ~clk;

  initial begin
    void'($value$plusargs("chains=%s", spec_file));
    scan_in = '0;
    $display("scan_shift: srad_iter, scan_en 1");
    flush.run(spec_file);
    if (flush.failures == 0) begin
      $display("scan_shift: verdict PASS %0d chains of srad_iter, %0d cycles", 8, flush.shifts);
    end else begin
      $display("scan_shift: verdict FAIL %0d failures, first: %s", flush.failures,
               flush.first_failure);
    end
    $finish;
  end

endmodule
