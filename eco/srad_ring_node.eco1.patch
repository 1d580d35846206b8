--- a/rtl/srad_ring_node.sv
+++ b/rtl/srad_ring_node.sv
@@ -34,6 +34,7 @@
   localparam logic [1:0]  CMD_READ   = 2'b01;
   localparam logic [1:0]  CMD_WRITE  = 2'b10;
   localparam logic [15:0] ID_VALUE   = 16'h5AD4;
+  localparam logic [15:0] CAPS_VALUE = {8'd0, 4'd1, 4'(srad_pkg::LANES)};
 
   localparam logic [7:0] ADDR_ID         = 8'h00;
   localparam logic [7:0] ADDR_CTRL       = 8'h01;
@@ -49,6 +50,7 @@
   localparam logic [7:0] ADDR_STATUS     = 8'h10;
   localparam logic [7:0] ADDR_SCALE_MEAS = 8'h11;
   localparam logic [7:0] ADDR_VOLUMES    = 8'h12;
+  localparam logic [7:0] ADDR_CAPS       = 8'h13;
 
   logic [1:0]  in_cmd;
   logic        in_done;
@@ -193,6 +195,7 @@
       ADDR_STATUS:     read_value = {12'd0, powered, abandoned, frame_error, commit_busy};
       ADDR_SCALE_MEAS: read_value = ring_scale_meas;
       ADDR_VOLUMES:    read_value = ring_volumes;
+      ADDR_CAPS:       read_value = CAPS_VALUE;
       default:         read_value = 16'd0;
     endcase
   end
