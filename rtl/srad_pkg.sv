// Shared constants

package srad_pkg;

  // Voxel lanes per partition, the sizing parameter. The build chooses it
  // with SRAD_LANES, since no tool can override a package's localparam.
`ifndef SRAD_LANES
`define SRAD_LANES 1
`endif
  localparam int LANES = `SRAD_LANES;

  localparam int VOXEL_BITS = 12;
  localparam int COND_BITS  = 8;
  localparam int K_BITS     = 18;
  localparam int PLANE_BITS = 9;
  localparam int STEP_BITS  = 8;
  localparam int ITERATIONS = 4;

  // Pipeline depths of the datapath units
  localparam int CV_LATENCY     = 3;
  localparam int DIV_LATENCY    = 5;
  localparam int UPDATE_LATENCY = 3;

endpackage
