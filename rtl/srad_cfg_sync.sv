// Configuration and status crossings

module srad_cfg_sync (
  // Ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        commit_request,
  input  logic        shadow_fixed_scale,
  input  logic [8:0]  shadow_planes,
  input  logic [7:0]  shadow_step,
  input  logic [15:0] shadow_scale_init,
  input  logic [31:0] shadow_sched,
  input  logic [4:0]  shadow_box_x0,
  input  logic [4:0]  shadow_box_x1,
  input  logic [4:0]  shadow_box_y0,
  input  logic [4:0]  shadow_box_y1,
  input  logic [8:0]  shadow_box_z0,
  input  logic [8:0]  shadow_box_z1,
  output logic        commit_busy,
  output logic [15:0] ring_scale_meas,
  output logic [15:0] ring_volumes,
  output logic        frame_error_seen,
  output logic        abandoned_seen,
  output logic        powered,

  // Main clock side
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_fixed_scale,
  output logic [8:0]  cfg_planes,
  output logic [7:0]  cfg_step,
  output logic [15:0] cfg_scale_init,
  output logic [31:0] cfg_sched,
  output logic [4:0]  cfg_box_x0,
  output logic [4:0]  cfg_box_x1,
  output logic [4:0]  cfg_box_y0,
  output logic [4:0]  cfg_box_y1,
  output logic [8:0]  cfg_box_z0,
  output logic [8:0]  cfg_box_z1,
  input  logic        frame_error_event,
  input  logic        abandoned_event,
  input  logic [15:0] scale_meas,
  input  logic [15:0] volumes,
  input  logic        pwr_ack
);

  localparam int CONFIG_BITS = 104;
  localparam logic [15:0] RESET_MARK = 16'hA5C3;

  typedef enum logic [1:0] {
    COMMIT_IDLE    = 2'd0,
    COMMIT_SETTLE  = 2'd1,
    COMMIT_REQUEST = 2'd2,
    COMMIT_RELEASE = 2'd3
  } commit_state_t;

  // Reset handshakes
  logic                   ring_ready;
  logic                   ring_clear_req;
  logic                   ring_clear_ack;
  logic                   ring_clear_ack_ring;
  logic                   ring_clear_clk;
  logic                   clk_ready;
  logic                   clk_clear_req;
  logic                   clk_clear_ack;
  logic                   clk_clear_ack_clk;
  logic                   clk_clear_ring;
  logic                   ring_cleared;
  logic                   clk_cleared;
  logic                   ring_may_start;
  logic                   clk_may_serve;

  // Commit handshake
  commit_state_t          commit_state;
  logic                   commit_pending;
  logic                   commit_start;
  logic                   commit_req;
  logic                   commit_ack_ring;
  logic                   commit_req_clk;
  logic                   commit_ack;
  logic                   request_armed;
  logic [15:0]            ring_mark;
  logic                   ring_live;
  logic [CONFIG_BITS-1:0] shadow_set;
  logic [CONFIG_BITS-1:0] hold_set;
  logic [CONFIG_BITS-1:0] committed_set;
  logic [CONFIG_BITS-1:0] reset_set;

  // Status handshake
  logic                   status_req;
  logic                   status_ack_ring;
  logic                   status_req_clk;
  logic                   status_ack;
  logic                   status_armed;
  logic                   status_serve;
  logic [15:0]            reset_mark;
  logic                   events_valid;
  logic                   hold_live;
  logic                   frame_error_pending;
  logic                   abandoned_pending;
  logic [15:0]            hold_scale_meas;
  logic [15:0]            hold_volumes;
  logic                   hold_frame_error;
  logic                   hold_abandoned;

  assign shadow_set = {shadow_fixed_scale, shadow_planes, shadow_step, shadow_scale_init,
                       shadow_sched, shadow_box_x0, shadow_box_x1, shadow_box_y0,
                       shadow_box_y1, shadow_box_z0, shadow_box_z1};

  assign reset_set = {1'b0, 9'd15, 8'd32, 16'h2000, 32'h8080_8080, 5'd0, 5'd31, 5'd0,
                      5'd31, 9'd0, 9'd511};

  assign {cfg_fixed_scale, cfg_planes, cfg_step, cfg_scale_init, cfg_sched, cfg_box_x0,
          cfg_box_x1, cfg_box_y0, cfg_box_y1, cfg_box_z0, cfg_box_z1} = committed_set;

  // Synchronise the handshake bits
  // The acknowledges reset to 1 on the side that waits for them, so that a
  // side out of its reset sees the other side's acknowledge low before it
  // starts a handshake.
  srad_sync #(.RESET_VALUE(1'b1)) u_sync_commit_ack (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (commit_ack),
    .sync_out (commit_ack_ring)
  );

  srad_sync #(.RESET_VALUE(1'b0)) u_sync_commit_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (commit_req),
    .sync_out (commit_req_clk)
  );

  srad_sync #(.RESET_VALUE(1'b1)) u_sync_status_ack (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_ring)
  );

  srad_sync #(.RESET_VALUE(1'b0)) u_sync_status_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_req),
    .sync_out (status_req_clk)
  );

  srad_sync #(.RESET_VALUE(1'b0)) u_sync_powered (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (pwr_ack),
    .sync_out (powered)
  );

  srad_sync #(.RESET_VALUE(1'b1)) u_sync_ring_clear_ack (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ring_clear_ack),
    .sync_out (ring_clear_ack_ring)
  );

  srad_sync #(.RESET_VALUE(1'b0)) u_sync_ring_clear_req (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_clear_req),
    .sync_out (ring_clear_clk)
  );

  srad_sync #(.RESET_VALUE(1'b1)) u_sync_clk_clear_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (clk_clear_ack),
    .sync_out (clk_clear_ack_clk)
  );

  srad_sync #(.RESET_VALUE(1'b0)) u_sync_clk_clear_req (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (clk_clear_req),
    .sync_out (clk_clear_ring)
  );

  // Clear the other side after a reset, ring side
  // A side out of its reset takes part in no transfer until the other side
  // has cleared its halves of both handshakes. The request is raised only
  // after the acknowledge was seen low, so the acknowledge that ends it
  // comes from an edge at which the other side cleared, never from a state
  // that the other side held at power-on.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_ready     <= 1'b0;
      ring_clear_req <= 1'b0;
    end else if (!ring_ready) begin
      if (!ring_clear_req && !ring_clear_ack_ring) begin
        ring_clear_req <= 1'b1;
      end else if (ring_clear_req && ring_clear_ack_ring) begin
        ring_clear_req <= 1'b0;
        ring_ready     <= 1'b1;
      end
    end
  end

  // Answer a clear from the clk side, ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      clk_clear_ack <= 1'b0;
    else
      clk_clear_ack <= clk_clear_ring;
  end

  assign ring_cleared   = clk_clear_ring && !clk_clear_ack;
  assign ring_may_start = ring_ready && !clk_clear_ring;

  // Clear the other side after a reset, clk side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_ready     <= 1'b0;
      clk_clear_req <= 1'b0;
    end else if (!clk_ready) begin
      if (!clk_clear_req && !clk_clear_ack_clk) begin
        clk_clear_req <= 1'b1;
      end else if (clk_clear_req && clk_clear_ack_clk) begin
        clk_clear_req <= 1'b0;
        clk_ready     <= 1'b1;
      end
    end
  end

  // Answer a clear from the ring side, clk side
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_clear_ack <= 1'b0;
    else
      ring_clear_ack <= ring_clear_clk;
  end

  assign clk_cleared   = ring_clear_clk && !ring_clear_ack;
  assign clk_may_serve = clk_ready && !ring_clear_clk;

  // Mark the ring side as reset
  // At power-on the mark holds a random value, which matches once in 65,536
  // power-ups.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_mark <= RESET_MARK;
  end

  assign ring_live = ring_mark == RESET_MARK;

  // Run the commit handshake, ring side
  // A commit written while one is in flight waits and then takes the shadow
  // set as it is when the hold register loads. A clear from the clk side
  // ends the handshake. A commit pending or in flight then runs again from
  // the start once the clear is over, so one written after rst_n lands. A
  // ring side not yet reset drops it instead, so that a state held since
  // power-on never reaches the clk side.
  assign commit_start = commit_state == COMMIT_IDLE && commit_pending && !commit_ack_ring &&
                        ring_may_start && !ring_cleared;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_state   <= COMMIT_IDLE;
      commit_pending <= 1'b0;
      commit_req     <= 1'b0;
    end else if (ring_cleared) begin
      commit_state   <= COMMIT_IDLE;
      commit_pending <= ring_live &&
                        (commit_pending || commit_request || commit_state != COMMIT_IDLE);
      commit_req     <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_start)
            commit_state <= COMMIT_SETTLE;
        end
        COMMIT_SETTLE: begin
          commit_req   <= 1'b1;
          commit_state <= COMMIT_REQUEST;
        end
        COMMIT_REQUEST: begin
          if (commit_ack_ring) begin
            commit_req   <= 1'b0;
            commit_state <= COMMIT_RELEASE;
          end
        end
        default: begin
          if (!commit_ack_ring)
            commit_state <= COMMIT_IDLE;
        end
      endcase

      if (commit_request)
        commit_pending <= 1'b1;
      else if (commit_start)
        commit_pending <= 1'b0;
    end
  end

  // Load the hold register one ring cycle ahead of the request
  // No reset, so a ring_rst_n in mid-commit can never change what the clk
  // side is copying.
  always_ff @(posedge ring_clk) begin
    if (commit_start)
      hold_set <= shadow_set;
  end

  assign commit_busy = commit_pending || commit_state != COMMIT_IDLE;

  // Take the committed set, clk side
  // A commit is copied only once the request has been seen low since the
  // last reset or clear. A request that is high before that is acknowledged
  // without the copy, so the ring side's handshake still completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
      committed_set <= reset_set;
      commit_ack    <= 1'b0;
    end else if (clk_cleared) begin
      request_armed <= 1'b0;
      commit_ack    <= 1'b0;
    end else if (clk_may_serve) begin
      if (!commit_req_clk) begin
        request_armed <= 1'b1;
        commit_ack    <= 1'b0;
      end else if (!commit_ack) begin
        commit_ack <= 1'b1;
        if (request_armed)
          committed_set <= hold_set;
      end
    end
  end

  // Poll the status, ring side
  // The hold register cannot move while a clear is under way, so a copy at
  // the clearing edge still takes a whole word.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_req       <= 1'b0;
      ring_scale_meas  <= '0;
      ring_volumes     <= '0;
      frame_error_seen <= 1'b0;
      abandoned_seen   <= 1'b0;
    end else begin
      frame_error_seen <= 1'b0;
      abandoned_seen   <= 1'b0;
      if (status_req && status_ack_ring) begin
        status_req       <= 1'b0;
        ring_scale_meas  <= hold_scale_meas;
        ring_volumes     <= hold_volumes;
        frame_error_seen <= hold_frame_error;
        abandoned_seen   <= hold_abandoned;
      end else if (!status_req && !status_ack_ring && ring_may_start && !ring_cleared) begin
        status_req <= 1'b1;
      end else if (ring_cleared) begin
        status_req <= 1'b0;
      end
    end
  end

  // Mark the clk domain as reset
  // At power-on the mark holds a random value, so events that a clk domain
  // not yet reset raises are dropped, even when the ring side has been reset
  // and polls. A random mark matches once in 65,536 power-ups.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_mark <= RESET_MARK;
  end

  assign events_valid = reset_mark == RESET_MARK;

  // Collect events until the next status transfer
  // The hold register loads only at an armed acknowledge. A request that is
  // high before the side is armed is acknowledged without the load, so the
  // ring side's handshake completes on the word it may already be copying.
  // A clear from the ring side keeps the pending events and takes back those
  // of the last word loaded, which the ring side may have lost in its reset.
  // Events of a clk domain not yet reset are dropped there.
  assign status_serve = clk_may_serve && status_req_clk && !status_ack && status_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack          <= 1'b0;
      status_armed        <= 1'b0;
      hold_live           <= 1'b0;
      frame_error_pending <= 1'b0;
      abandoned_pending   <= 1'b0;
    end else if (clk_cleared) begin
      status_ack          <= 1'b0;
      status_armed        <= 1'b0;
      hold_live           <= 1'b0;
      frame_error_pending <= events_valid && (frame_error_pending || frame_error_event ||
                                              (hold_live && hold_frame_error));
      abandoned_pending   <= events_valid && (abandoned_pending || abandoned_event ||
                                              (hold_live && hold_abandoned));
    end else if (status_serve) begin
      status_ack          <= 1'b1;
      hold_live           <= 1'b1;
      frame_error_pending <= 1'b0;
      abandoned_pending   <= 1'b0;
    end else begin
      frame_error_pending <= frame_error_pending || (frame_error_event && events_valid);
      abandoned_pending   <= abandoned_pending || (abandoned_event && events_valid);
      if (clk_may_serve) begin
        if (!status_req_clk) begin
          status_armed <= 1'b1;
          status_ack   <= 1'b0;
        end else if (!status_ack) begin
          status_ack <= 1'b1;
        end
      end
    end
  end

  // Hold the status for the ring side
  // No reset, so an rst_n while the ring side copies cannot hand it a mix.
  always_ff @(posedge clk) begin
    if (status_serve) begin
      hold_scale_meas  <= scale_meas;
      hold_volumes     <= volumes;
      hold_frame_error <= frame_error_pending || (frame_error_event && events_valid);
      hold_abandoned   <= abandoned_pending || (abandoned_event && events_valid);
    end
  end

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  // Check that held data never moves while the other side may copy it
  a_hold_set_stable: assert property (@(posedge ring_clk) disable iff (!ring_rst_n)
    (commit_req || commit_state == COMMIT_RELEASE) |=> $stable(hold_set));
  a_status_hold_stable: assert property (@(posedge clk) disable iff (!rst_n)
    settled && status_ack |=> $stable({hold_scale_meas, hold_volumes, hold_frame_error, hold_abandoned}));

endmodule
