--- a/rtl/srad_ring_node.sv
+++ b/rtl/srad_ring_node.sv
@@ -34,7 +34,14 @@
   localparam logic [1:0]  CMD_READ   = 2'b01;
   localparam logic [1:0]  CMD_WRITE  = 2'b10;
   localparam logic [15:0] ID_VALUE   = 16'h5AD4;
-  localparam logic [15:0] CAPS_VALUE = {8'd0, 4'd1, 4'(srad_pkg::LANES)};
+
+  // Speed grade of the build: 0 for 1.0 GHz, 1 for 1.1 GHz
+`ifdef SRAD_GRADE
+  localparam int GRADE = `SRAD_GRADE;
+`else
+  localparam int GRADE = 0;
+`endif
+  localparam logic [15:0] CAPS_VALUE = {4'd0, 4'(GRADE), 4'd2, 4'(srad_pkg::LANES)};
 
   localparam logic [7:0] ADDR_ID         = 8'h00;
   localparam logic [7:0] ADDR_CTRL       = 8'h01;
