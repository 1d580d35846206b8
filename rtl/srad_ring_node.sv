// Register-ring node

module srad_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Shadow set
  output logic        commit_request,
  output logic        shadow_fixed_scale,
  output logic [8:0]  shadow_planes,
  output logic [7:0]  shadow_step,
  output logic [15:0] shadow_scale_init,
  output logic [31:0] shadow_sched,
  output logic [4:0]  shadow_box_x0,
  output logic [4:0]  shadow_box_x1,
  output logic [4:0]  shadow_box_y0,
  output logic [4:0]  shadow_box_y1,
  output logic [8:0]  shadow_box_z0,
  output logic [8:0]  shadow_box_z1,

  // Status
  input  logic        commit_busy,
  input  logic        powered,
  input  logic [15:0] ring_scale_meas,
  input  logic [15:0] ring_volumes,
  input  logic        frame_error_seen,
  input  logic        abandoned_seen
);

  localparam logic [1:0]  CMD_READ   = 2'b01;
  localparam logic [1:0]  CMD_WRITE  = 2'b10;
  localparam logic [15:0] ID_VALUE   = 16'h5AD4;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_PLANES     = 8'h02;
  localparam logic [7:0] ADDR_STEP       = 8'h03;
  localparam logic [7:0] ADDR_SCALE_INIT = 8'h04;
  localparam logic [7:0] ADDR_SCHED01    = 8'h05;
  localparam logic [7:0] ADDR_SCHED23    = 8'h06;
  localparam logic [7:0] ADDR_BOX_X      = 8'h07;
  localparam logic [7:0] ADDR_BOX_Y      = 8'h08;
  localparam logic [7:0] ADDR_BOX_Z0     = 8'h09;
  localparam logic [7:0] ADDR_BOX_Z1     = 8'h0A;
  localparam logic [7:0] ADDR_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_SCALE_MEAS = 8'h11;
  localparam logic [7:0] ADDR_VOLUMES    = 8'h12;

  logic [1:0]  in_cmd;
  logic        in_done;
  logic [4:0]  in_hops;
  logic [7:0]  in_addr;
  logic        in_request;
  logic        expect_data;
  logic        serve;
  logic        serve_write;
  logic [7:0]  serve_addr;
  logic        write_now;
  logic [15:0] read_value;
  logic        frame_error;
  logic        abandoned;
  logic        clear_frame_error;
  logic        clear_abandoned;

  assign in_cmd     = ring_in_data[15:14];
  assign in_done    = ring_in_data[13];
  assign in_hops    = ring_in_data[12:8];
  assign in_addr    = ring_in_data[7:0];
  assign in_request = in_cmd == CMD_READ || in_cmd == CMD_WRITE;

  // Forward words, serving a request addressed here
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      expect_data    <= 1'b0;
      serve          <= 1'b0;
      serve_write    <= 1'b0;
      serve_addr     <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data  <= ring_in_data;
      expect_data    <= ring_in_valid && !expect_data && in_request;
      if (ring_in_valid && !expect_data) begin
        serve       <= in_request && !in_done && in_hops == 5'd0;
        serve_write <= in_cmd == CMD_WRITE;
        serve_addr  <= in_addr;
        if (in_request && !in_done && in_hops == 5'd0)
          ring_out_data <= {in_cmd, 1'b1, in_hops, in_addr};
        else if (in_request && !in_done)
          ring_out_data <= {in_cmd, 1'b0, in_hops - 5'd1, in_addr};
      end else if (ring_in_valid && serve && !serve_write) begin
        ring_out_data <= read_value;
      end
    end
  end

  // Decode the data word of a served write
  // A header that is not followed at once by its data word serves nothing.
  assign write_now = ring_in_valid && expect_data && serve && serve_write;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadow_fixed_scale <= 1'b0;
      shadow_planes      <= 9'd15;
      shadow_step        <= 8'd32;
      shadow_scale_init  <= 16'h2000;
      shadow_sched       <= 32'h8080_8080;
      shadow_box_x0      <= 5'd0;
      shadow_box_x1      <= 5'd31;
      shadow_box_y0      <= 5'd0;
      shadow_box_y1      <= 5'd31;
      shadow_box_z0      <= 9'd0;
      shadow_box_z1      <= 9'd511;
      commit_request     <= 1'b0;
    end else begin
      commit_request <= 1'b0;
      if (write_now) begin
        case (serve_addr)
          ADDR_CTRL: begin
            shadow_fixed_scale <= ring_in_data[1];
            commit_request     <= ring_in_data[0];
          end
          ADDR_PLANES: begin
            shadow_planes <= ring_in_data[8:0];
          end
          ADDR_STEP: begin
            shadow_step <= ring_in_data[7:0];
          end
          ADDR_SCALE_INIT: begin
            shadow_scale_init <= ring_in_data;
          end
          ADDR_SCHED01: begin
            shadow_sched[15:0] <= ring_in_data;
          end
          ADDR_SCHED23: begin
            shadow_sched[31:16] <= ring_in_data;
          end
          ADDR_BOX_X: begin
            shadow_box_x0 <= ring_in_data[4:0];
            shadow_box_x1 <= ring_in_data[12:8];
          end
          ADDR_BOX_Y: begin
            shadow_box_y0 <= ring_in_data[4:0];
            shadow_box_y1 <= ring_in_data[12:8];
          end
          ADDR_BOX_Z0: begin
            shadow_box_z0 <= ring_in_data[8:0];
          end
          ADDR_BOX_Z1: begin
            shadow_box_z1 <= ring_in_data[8:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Keep the sticky status bits
  // An event that arrives with the clearing write leaves its bit set.
  assign clear_frame_error = write_now && serve_addr == ADDR_STATUS && ring_in_data[1];
  assign clear_abandoned   = write_now && serve_addr == ADDR_STATUS && ring_in_data[2];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_error <= 1'b0;
      abandoned   <= 1'b0;
    end else begin
      frame_error <= (frame_error && !clear_frame_error) || frame_error_seen;
      abandoned   <= (abandoned && !clear_abandoned) || abandoned_seen;
    end
  end

  // Select the read value
  always_comb begin
    case (serve_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {14'd0, shadow_fixed_scale, 1'b0};
      ADDR_PLANES:     read_value = {7'd0, shadow_planes};
      ADDR_STEP:       read_value = {8'd0, shadow_step};
      ADDR_SCALE_INIT: read_value = shadow_scale_init;
      ADDR_SCHED01:    read_value = shadow_sched[15:0];
      ADDR_SCHED23:    read_value = shadow_sched[31:16];
      ADDR_BOX_X:      read_value = {3'd0, shadow_box_x1, 3'd0, shadow_box_x0};
      ADDR_BOX_Y:      read_value = {3'd0, shadow_box_y1, 3'd0, shadow_box_y0};
      ADDR_BOX_Z0:     read_value = {7'd0, shadow_box_z0};
      ADDR_BOX_Z1:     read_value = {7'd0, shadow_box_z1};
      ADDR_STATUS:     read_value = {12'd0, powered, abandoned, frame_error, commit_busy};
      ADDR_SCALE_MEAS: read_value = ring_scale_meas;
      ADDR_VOLUMES:    read_value = ring_volumes;
      default:         read_value = 16'd0;
    endcase
  end

endmodule
