--- a/tb/srad_tb.sv
+++ b/tb/srad_tb.sv
@@ -44,7 +44,9 @@
   localparam logic [7:0] REG_STATUS = 8'h10;
   localparam logic [7:0] REG_SCALE_MEAS = 8'h11;
   localparam logic [7:0] REG_VOLUMES = 8'h12;
+  localparam logic [7:0] REG_CAPS = 8'h13;
   localparam logic [15:0] ID_VALUE = 16'h5ad4;
+  localparam logic [15:0] CAPS_VALUE = {8'h00, 4'h1, 4'(LANES)};
   localparam logic [1:0] CMD_READ = 2'b01;
   localparam logic [1:0] CMD_WRITE = 2'b10;
   localparam int BUSY_BIT = 0;
@@ -186,6 +188,9 @@
   int sweep_outcome [3][2];
 
   int sweep_step = 1;
+  int sweep_caps_misses = 0;
+  logic [15:0] sweep_caps_value = 16'h0000;
+  string sweep_caps_first = "";
 
   bit ring_noise = 1'b0;
 
@@ -726,6 +731,80 @@
     expect_register(REG_BOX_Z1, 16'h01ff, r.box_z1, what);
   endtask
 
+  // Read CAPS
+  // The data word is the complement of the value, so that a reply that left it in place fails.
+  task automatic read_caps(output logic [15:0] value);
+    ring_acquire();
+    batch_header[0] = request_header(CMD_READ, REG_CAPS);
+    batch_data[0] = ~CAPS_VALUE;
+    ring_batch(1, 1'b0, 1'b1);
+    value = batch_reply[0];
+    ring_release();
+  endtask
+
+  task automatic check_caps(input string what);
+    logic [15:0] value;
+    read_caps(value);
+    if (value !== CAPS_VALUE) begin
+      fail($sformatf("CAPS read 0x%04h, expected 0x%04h %s", value, CAPS_VALUE, what));
+    end else begin
+      note($sformatf("CAPS reads 0x%04h %s", value, what));
+    end
+  endtask
+
+  // Write CAPS, read it back in the next request, and check that no setting moved
+  localparam settings_t SETTING_MASKS = {16'h0003, 16'h01ff, 16'h00ff, 16'hffff, 16'hffff, 16'hffff,
+                                         16'h1f1f, 16'h1f1f, 16'h01ff, 16'h01ff};
+
+  task automatic caps_write_checks(input string what);
+    logic [15:0] patterns [3];
+    int moved;
+    patterns[0] = 16'hffff;
+    patterns[1] = 16'h0000;
+    patterns[2] = ~CAPS_VALUE;
+    ring_acquire();
+    for (int i = 0; i < 3; i++) begin
+      batch_header[2 * i] = request_header(CMD_WRITE, REG_CAPS);
+      batch_data[2 * i] = patterns[i];
+      batch_header[2 * i + 1] = request_header(CMD_READ, REG_CAPS);
+      batch_data[2 * i + 1] = ~CAPS_VALUE;
+    end
+    ring_batch(6, 1'b0, 1'b1);
+    ring_release();
+    for (int i = 0; i < 3; i++) begin
+      if (batch_reply[2 * i + 1] !== CAPS_VALUE) begin
+        fail($sformatf("CAPS read 0x%04h, expected 0x%04h after a write of %04h %s", batch_reply[2 * i + 1],
+                       CAPS_VALUE, patterns[i], what));
+      end else begin
+        note($sformatf("CAPS reads 0x%04h after a write of %04h %s", batch_reply[2 * i + 1], patterns[i], what));
+      end
+    end
+
+    // Read the settings, CTRL to BOX_Z1, against the last committed set
+    ring_acquire();
+    for (int i = 0; i < 10; i++) begin
+      batch_header[i] = request_header(CMD_READ, REG_CTRL + 8'(i));
+      batch_data[i] = 16'h0000;
+    end
+    ring_batch(10, 1'b0, 1'b1);
+    ring_release();
+    moved = 0;
+    for (int i = 0; i < 10; i++) begin
+      logic [15:0] mask;
+      logic [15:0] expected;
+      mask = SETTING_MASKS[16 * (9 - i) +: 16];
+      expected = shadow[16 * (9 - i) +: 16];
+      if ((batch_reply[i] & mask) !== (expected & mask)) begin
+        fail($sformatf("writes to CAPS: register %02h reads %04h, expected %04h under mask %04h",
+                       REG_CTRL + 8'(i), batch_reply[i], expected, mask));
+        moved++;
+      end
+    end
+    if (moved == 0) begin
+      note("settings unchanged by the writes to CAPS");
+    end
+  endtask
+
   // Power controller model
   int rail_delay_low = 200;
   int rail_delay_high = 400;
@@ -1432,6 +1511,7 @@
     early_commit[v] = 1'b1;
     await_register(REG_SCALE_MEAS, 16'hffff, 16'h0000, STATUS_LIMIT, $sformatf("%s: SCALE_MEAS", what));
     await_register(REG_VOLUMES, 16'hffff, 16'h0000, STATUS_LIMIT, $sformatf("%s: VOLUMES", what));
+    check_caps($sformatf("after %s", what));
     await_ack(1'b1, 20000, $sformatf("power-up after %s", what));
     while (!volume_started[v]) begin
       @(posedge clk);
@@ -1569,6 +1649,13 @@
         early_commit[v + 1] = 1'b1;
       end
 
+      // Read CAPS with volumes streaming in and out
+      // The ring is idle here until the next tuser, so the read delays no commit.
+      if (test_is("workload") && v == volume_count - 2) begin
+        check_caps($sformatf("in mid-traffic (input volume %0d beat %0d, output %s beat %0d)", v, volume_beats[v],
+                             expect_name(sink_index), sink_beat));
+      end
+
       // Framing checks after a cut-short volume
       if (v > 0 && vol_kind[v - 1] == KIND_CUT) begin
         await_register(REG_STATUS, 16'h0002, 16'h0002, STATUS_LIMIT,
@@ -1635,6 +1722,7 @@
                      value));
     end
     check_reset_registers("after ring_rst_n");
+    check_caps("after ring_rst_n");
     expect_register(REG_STATUS, 16'h0007, 16'h0000, "STATUS after ring_rst_n");
     await_register(REG_STATUS, 16'h0008, 16'h0008, STATUS_LIMIT, "POWERED after ring_rst_n");
     ring_protocol_checks();
@@ -2017,6 +2105,7 @@
     bit ring_reset;
     int candidate_new;
     int outcome;
+    logic [15:0] caps;
     clock_reset = (kind != 0);
     ring_reset = (kind != 1);
     candidate_new = clock_reset ? 0 : 1 - sweep_committed;
@@ -2057,6 +2146,19 @@
       abandon_through(expect_count - 1);
     end
     await_register(REG_STATUS, 16'h0001, 16'h0000, COMMIT_LIMIT, "sweep: COMMIT_BUSY after the reset");
+
+    // Read CAPS and keep the first wrong value
+    // The sweep reports a wrong value once at its end, because a failure at every point would end the run.
+    read_caps(caps);
+    if (caps !== CAPS_VALUE) begin
+      if (sweep_caps_misses == 0) begin
+        sweep_caps_value = caps;
+        sweep_caps_first = $sformatf("sweep point %0d (%s at offset %0d)", sweep_points,
+                                     pick(kind == 0, "ring_rst_n", pick(kind == 1, "rst_n", "both")), offset);
+      end
+      sweep_caps_misses++;
+    end
+
     if (clock_reset) begin
       await_ack(1'b1, 5000, "sweep: power-up");
     end
@@ -2129,6 +2231,12 @@
     note($sformatf("sweep: %0d points; new set taken / old kept: ring_rst_n %0d/%0d, rst_n %0d/%0d, both %0d/%0d",
                    sweep_points, sweep_outcome[0][1], sweep_outcome[0][0], sweep_outcome[1][1],
                    sweep_outcome[1][0], sweep_outcome[2][1], sweep_outcome[2][0]));
+    if (sweep_caps_misses > 0) begin
+      fail($sformatf("CAPS read 0x%04h, expected 0x%04h after %s, and wrong after %0d of the sweep's %0d resets",
+                     sweep_caps_value, CAPS_VALUE, sweep_caps_first, sweep_caps_misses, sweep_points));
+    end else begin
+      note($sformatf("sweep: CAPS reads 0x%04h after each of the %0d resets", CAPS_VALUE, sweep_points));
+    end
     rail_delay_low = 200;
     rail_delay_high = 400;
   endtask
@@ -2185,6 +2293,7 @@
         abandon_through(last_expect);
         commit_settings(case_settings(0), "volume 0 after both resets");
         recommit_cycle = commit_done_cycle;
+        check_caps("after both resets from a random state");
         while (!volume_started[0]) begin
           @(posedge clk);
         end
@@ -2331,6 +2440,9 @@
     expect_register(REG_STATUS, 16'h000f, 16'h0000, "STATUS after reset");
     expect_register(REG_SCALE_MEAS, 16'hffff, 16'h0000, "SCALE_MEAS after reset");
     expect_register(REG_VOLUMES, 16'hffff, 16'h0000, "VOLUMES after reset");
+    if (test_is("reset_clk") || test_is("reset_ring") || test_is("reset_both")) begin
+      check_caps("after the first reset");
+    end
     if (pm_rail_en !== 1'b0 || pm_pwr_ack !== 1'b0 || s_axis_tready !== 1'b0) begin
       fail("block not idle after reset");
     end
@@ -2434,6 +2546,11 @@
         source_valid_percent = 80;
         sink_ready_percent = 75;
         run_case(0);
+
+        // Write CAPS while the output is still leaving
+        if (test_is("limits")) begin
+          caps_write_checks($sformatf("with the output at %s beat %0d", expect_name(sink_index), sink_beat));
+        end
       end
       "reset_both": begin
         source_valid_percent = 100;
