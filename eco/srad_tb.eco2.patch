--- a/tb/srad_tb.sv
+++ b/tb/srad_tb.sv
@@ -46,7 +46,14 @@
   localparam logic [7:0] REG_VOLUMES = 8'h12;
   localparam logic [7:0] REG_CAPS = 8'h13;
   localparam logic [15:0] ID_VALUE = 16'h5ad4;
-  localparam logic [15:0] CAPS_VALUE = {8'h00, 4'h1, 4'(LANES)};
+
+  // Speed grade, from the define that the design takes it from
+`ifdef SRAD_GRADE
+  localparam int GRADE = `SRAD_GRADE;
+`else
+  localparam int GRADE = 0;
+`endif
+  localparam logic [15:0] CAPS_VALUE = {4'h0, 4'(GRADE), 4'h2, 4'(LANES)};
   localparam logic [1:0] CMD_READ = 2'b01;
   localparam logic [1:0] CMD_WRITE = 2'b10;
   localparam int BUSY_BIT = 0;
