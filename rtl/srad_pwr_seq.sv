// Partition power sequencer

module srad_pwr_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic pm_pwr_req,
  input  logic pm_rail_good,
  output logic pm_rail_en,
  output logic pm_pwr_ack,
  output logic partition_clock_enable,
  output logic partition_rst_n,
  output logic clamp_pass,
  output logic engine_on,
  output logic engine_on_next,
  output logic abandon
);

  typedef enum logic [2:0] {
    OFF       = 3'd0,
    RAIL_UP   = 3'd1,
    RESET     = 3'd2,
    ON        = 3'd3,
    STOP      = 3'd4,
    RAIL_DOWN = 3'd5
  } state_t;

  localparam int RESET_CYCLES = 16;

  state_t     state;
  state_t     state_next;
  logic [3:0] reset_count;
  logic       request;
  logic       rail_good;
  logic       rail_en_q;
  logic       pwr_ack_q;
  logic       clamp_open_q;

  // Synchronise the handshake inputs
  // rail_good resets to 1, so OFF is left only on a sample taken after rst_n
  // that shows the rail low; a rail still up from before the reset never
  // answers a new request.
  srad_sync #(.RESET_VALUE(1'b0)) u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pm_pwr_req),
    .sync_out (request)
  );

  srad_sync #(.RESET_VALUE(1'b1)) u_sync_rail_good (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pm_rail_good),
    .sync_out (rail_good)
  );

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (request && !rail_good)
          state_next = RAIL_UP;
      end
      RAIL_UP: begin
        if (rail_good)
          state_next = RESET;
      end
      RESET: begin
        if (reset_count == 4'(RESET_CYCLES - 1))
          state_next = ON;
      end
      ON: begin
        if (!request)
          state_next = STOP;
      end
      STOP: begin
        state_next = RAIL_DOWN;
      end
      RAIL_DOWN: begin
        if (!rail_good)
          state_next = OFF;
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  // State and reset counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= OFF;
      reset_count <= '0;
    end else begin
      state <= state_next;
      if (state == RESET)
        reset_count <= reset_count + 4'd1;
      else
        reset_count <= '0;
    end
  end

  // Register every control from the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rail_en_q              <= 1'b0;
      pwr_ack_q              <= 1'b0;
      clamp_open_q           <= 1'b0;
      partition_clock_enable <= 1'b0;
      partition_rst_n        <= 1'b0;
      engine_on              <= 1'b0;
      abandon                <= 1'b0;
    end else begin
      rail_en_q              <= state_next inside {RAIL_UP, RESET, ON, STOP};
      pwr_ack_q              <= state_next inside {ON, STOP, RAIL_DOWN};
      clamp_open_q           <= state_next == ON;
      partition_clock_enable <= state_next inside {RESET, ON};
      partition_rst_n        <= state_next inside {ON, STOP};
      engine_on              <= state_next == ON;
      abandon                <= state_next == STOP;
    end
  end

  assign engine_on_next = state_next == ON;

  // Test-mode gates, kept cells so that scan shifting never moves the rail
  OR2x2_ASAP7_75t_L u_test_rail_en (
    .A (rail_en_q),
    .B (test_mode),
    .Y (pm_rail_en)
  );

  OR2x2_ASAP7_75t_L u_test_clamp_open (
    .A (clamp_open_q),
    .B (test_mode),
    .Y (clamp_pass)
  );

  // Force the acknowledge high while test_mode is 1
  // Test starts only with the partitions powered, so the acknowledge is
  // already 1 and keeps that value.
  OR2x2_ASAP7_75t_L u_test_pwr_ack (
    .A (pwr_ack_q),
    .B (test_mode),
    .Y (pm_pwr_ack)
  );

  // Check the sequencing invariants
  a_clamp_open_only_on: assert property (@(posedge clk) disable iff (!rst_n)
    clamp_open_q |-> (rail_en_q && partition_clock_enable && partition_rst_n));
  a_clock_needs_rail: assert property (@(posedge clk) disable iff (!rst_n)
    partition_clock_enable |-> rail_en_q);
  // verilator lint_off TICKCOUNT
  a_reset_length: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(partition_rst_n) |-> $past(partition_clock_enable && !partition_rst_n, RESET_CYCLES));
  // verilator lint_on TICKCOUNT
  a_state_legal: assert property (@(posedge clk) disable iff (!rst_n)
    state inside {OFF, RAIL_UP, RESET, ON, STOP, RAIL_DOWN});

endmodule
