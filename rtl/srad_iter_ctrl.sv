// Partition control

module srad_iter_ctrl #(
  parameter int LANES      = srad_pkg::LANES,
  parameter int FACE_EXTRA = 3,
  parameter int WAIT_EXTRA = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                en,

  // Link beats
  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic                beat_last,
  input  logic [8:0]          header_planes,
  input  logic [7:0]          header_step,
  input  logic [71:0]         header_k1,
  input  logic [71:0]         header_k2,
  output logic                beat_take,
  output logic [4:0]          write_beat,
  output logic [4:0]          write_row,
  output logic [2:0]          write_slot,

  // Fetch descriptor, roles C1, C2, U1, D2 from bit 0
  output logic                fetch_valid,
  output logic [5:0]          fetch_row,
  output logic [4:0]          fetch_beat,
  output logic                fetch_step_first,
  output logic                fetch_window_first,
  output logic                fetch_step_last,
  output logic [3:0]          fetch_roles,
  output logic [11:0]         fetch_slots,
  input  logic                step_done,
  output logic [4:0]          release_slots,

  // Step configuration
  output logic                step_pass1,
  output logic                step_a_first,
  output logic                step_a_last,
  output logic [1:0]          step_set1,
  output logic                step_pass2,
  output logic                step_b_first,
  output logic                step_b_last,
  output logic [1:0]          step_set2,
  output logic                step_cond_read,

  // Parameter sets
  input  logic                k_load,
  input  logic [1:0]          k_load_set,
  output logic [18*LANES-1:0] pass1_k1,
  output logic [18*LANES-1:0] pass1_k2,
  input  logic                lambda_load,
  input  logic [1:0]          lambda_load_set,
  output logic [7:0]          pass2_step,
  input  logic                header_taken,
  output logic [8:0]          next_planes,
  output logic [7:0]          next_step,
  output logic [53:0]         next_k1,
  output logic [53:0]         next_k2
);

  localparam int BEATS = (32 + LANES - 1) / LANES;
  localparam logic [4:0] LAST_BEAT = 5'(BEATS - 1);
  localparam logic [6:0] FACE_TIME = 7'(BEATS + FACE_EXTRA);
  localparam logic [6:0] WAIT_TIME = 7'(BEATS + WAIT_EXTRA);

  function automatic logic [2:0] slot_add(input logic [2:0] slot, input logic [2:0] step);
    logic [3:0] sum;
    sum = 4'(slot) + 4'(step);
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : 3'(sum);
  endfunction

  // Read a tag of a slot. Slot numbers above 4 never occur and read 0.
  function automatic logic tag_bit(input logic [4:0] tags, input logic [2:0] slot);
    logic value;
    value = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (slot == 3'(i)) begin
        value = tags[i];
      end
    end
    return value;
  endfunction

  function automatic logic [1:0] tag_pair(input logic [9:0] tags, input logic [2:0] slot);
    logic [1:0] value;
    value = '0;
    for (int i = 0; i < 5; i++) begin
      if (slot == 3'(i)) begin
        value = tags[2*i +: 2];
      end
    end
    return value;
  endfunction

  // Parameter sets, one per volume between the link and the output
  logic [8:0]  set_planes [4];
  logic [7:0]  set_step [4];
  logic [71:0] set_k1 [4];
  logic [71:0] set_k2 [4];
  logic [1:0]  set_write;
  logic [1:0]  set_out;
  logic [2:0]  sets_used;

  // Plane tags
  logic [4:0]  tag_first;
  logic [4:0]  tag_last;
  logic [9:0]  tag_set;

  // Plane sequence numbers modulo 8 with their slots. The link has taken
  // beats of plane take_seq and written planes up to write_seq, pass 1 is
  // next on plane p1_seq and release_seq is the oldest plane still held.
  logic [2:0]  take_seq;
  logic [2:0]  take_slot;
  logic [2:0]  write_seq;
  logic [5:0]  written_rows;
  logic [2:0]  p1_seq;
  logic [2:0]  p1_slot;
  logic [2:0]  release_seq;
  logic [2:0]  release_slot;

  // Link position
  logic [4:0]  in_beat;
  logic [4:0]  in_row;
  logic [8:0]  in_plane;
  logic [8:0]  in_last_plane;
  logic        in_open;
  logic [1:0]  in_set;

  // Take a beat when its plane has a free slot and its volume a free set
  logic        plane_start;
  logic        volume_start;
  logic        plane_end;
  logic        ring_free;
  logic        set_free;
  logic [8:0]  plane_now;
  logic [8:0]  last_plane_now;

  always_comb begin
    plane_start    = in_beat == 5'd0 && in_row == 5'd0;
    volume_start   = plane_start && !in_open;
    plane_end      = in_beat == LAST_BEAT && in_row == 5'd31;
    ring_free      = 3'(take_seq - release_seq) <= 3'd4;
    set_free       = sets_used != 3'd4;
    beat_take      = beat_valid && (!plane_start || ring_free) && (!volume_start || set_free);
    plane_now      = volume_start ? 9'd0 : in_plane;
    last_plane_now = volume_start ? header_planes : in_last_plane;
  end

  assign write_beat = in_beat;
  assign write_row  = in_row;
  assign write_slot = take_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_beat       <= '0;
      in_row        <= '0;
      in_plane      <= '0;
      in_last_plane <= '0;
      in_open       <= 1'b0;
      in_set        <= '0;
      take_seq      <= '0;
      take_slot     <= '0;
      set_write     <= '0;
      tag_first     <= '0;
      tag_last      <= '0;
      tag_set       <= '0;
    end else if (beat_take) begin
      if (volume_start) begin
        in_open       <= 1'b1;
        in_last_plane <= header_planes;
        in_set        <= set_write;
        set_write     <= set_write + 2'd1;
      end
      if (plane_start) begin
        for (int i = 0; i < 5; i++) begin
          if (take_slot == 3'(i)) begin
            tag_first[i]      <= plane_now == 9'd0;
            tag_last[i]       <= plane_now == last_plane_now;
            tag_set[2*i +: 2] <= volume_start ? set_write : in_set;
          end
        end
      end
      if (in_beat == LAST_BEAT) begin
        in_beat <= '0;
        in_row  <= in_row + 5'd1;
      end else begin
        in_beat <= in_beat + 5'd1;
      end
      if (plane_end) begin
        take_seq  <= take_seq + 3'd1;
        take_slot <= slot_add(take_slot, 3'd1);
        if (plane_now == last_plane_now) begin
          in_open  <= 1'b0;
          in_plane <= '0;
        end else begin
          in_plane <= plane_now + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take && volume_start) begin
      set_planes[set_write] <= header_planes;
      set_step[set_write]   <= header_step;
      set_k1[set_write]     <= header_k1;
      set_k2[set_write]     <= header_k2;
    end
  end

  // Count written rows in step with the word writes, one cycle after the
  // beat that completes them
  logic row_written;
  logic plane_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_written   <= 1'b0;
      plane_written <= 1'b0;
      write_seq     <= '0;
      written_rows  <= '0;
    end else begin
      row_written   <= beat_take && in_beat == LAST_BEAT;
      plane_written <= beat_take && plane_end;
      if (row_written) begin
        if (plane_written) begin
          write_seq    <= write_seq + 3'd1;
          written_rows <= '0;
        end else begin
          written_rows <= written_rows + 6'd1;
        end
      end
    end
  end

  // Readiness of the planes around pass 1. Plane a is the next for pass 1,
  // b = a-1 the one pass 2 still owes.
  logic [2:0] ahead;
  logic       rows_started;
  logic       a_complete;
  logic       a1_complete;
  logic       a1_line;
  logic       a2_line;
  logic [2:0] slot_a;
  logic [2:0] slot_a1;
  logic [2:0] slot_b;
  logic [2:0] slot_b1;
  logic       a_last;
  logic       a1_last;
  logic       a_readable;
  logic       gate_data;
  logic       gate_face;

  always_comb begin
    ahead        = 3'(write_seq - p1_seq);
    rows_started = written_rows != 6'd0;
    a_complete   = ahead >= 3'd1;
    a1_complete  = ahead >= 3'd2;
    a1_line      = ahead >= 3'd2 || (ahead == 3'd1 && rows_started);
    a2_line      = ahead >= 3'd3 || (ahead == 3'd2 && rows_started);
    slot_a       = p1_slot;
    slot_a1      = slot_add(p1_slot, 3'd1);
    slot_b       = slot_add(p1_slot, 3'd4);
    slot_b1      = slot_add(p1_slot, 3'd3);
    a_last       = tag_bit(tag_last, slot_a);
    a1_last      = tag_bit(tag_last, slot_a1);
    a_readable   = a_complete && (a_last || a1_line);
    gate_data    = a_last || (a1_complete && (a1_last || a2_line));
    gate_face    = a_last || a1_last;
  end

  // Step sequencer. A step reads row 0 of its centre planes, waits at the
  // gate for the upper plane of pass 1, then reads rows 1 to 32, the last
  // only for the upper and lower planes.
  typedef enum logic [1:0] {
    IDLE,
    ROW0,
    GATE,
    ROWS
  } step_state_t;

  step_state_t state;
  logic [5:0]  row;
  logic [4:0]  beat;
  logic [6:0]  timer;
  logic        has_b;
  logic        b_order;
  logic        next_order;
  logic        tentative;
  logic        read_u1;
  logic        read_d2;
  logic        gate_open;
  logic        gate_timeout;
  logic        release_pending;
  logic [2:0]  release_seq_next;
  logic [2:0]  release_slot_next;

  // Choose the next step
  logic b_last;
  logic b_first;
  logic go_combined;
  logic go_tentative;
  logic go_pass2;
  logic go_pass1;
  logic go;

  always_comb begin
    b_last       = tag_bit(tag_last, slot_b);
    b_first      = tag_bit(tag_first, slot_b);
    go_combined  = has_b && !b_last && a_readable;
    go_tentative = has_b && b_last && a_readable;
    go_pass2     = has_b && b_last && !a_readable;
    go_pass1     = !has_b && a_readable;
    go           = go_combined || go_tentative || go_pass2 || go_pass1;
  end

  // The gate opens on the upper plane and one line beyond it, or at the
  // last two planes of a volume on a fixed time from the step start.
  // Both are registered, since neither can close again within a step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open    <= 1'b0;
      gate_timeout <= 1'b0;
    end else begin
      gate_open    <= gate_data && (!gate_face || timer >= FACE_TIME);
      gate_timeout <= timer >= WAIT_TIME;
    end
  end

  logic beat_last_of_row;
  logic commit;
  logic drop;

  always_comb begin
    beat_last_of_row = beat == LAST_BEAT;
    commit = step_pass1 && gate_open
          && ((state == ROW0 && en && beat_last_of_row) || state == GATE);
    drop   = state == GATE && !gate_open && tentative && gate_timeout;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      row             <= '0;
      beat            <= '0;
      timer           <= '0;
      has_b           <= 1'b0;
      b_order         <= 1'b0;
      next_order      <= 1'b0;
      tentative       <= 1'b0;
      read_u1         <= 1'b0;
      read_d2         <= 1'b0;
      p1_seq          <= '0;
      p1_slot         <= '0;
      step_pass1      <= 1'b0;
      step_a_first    <= 1'b0;
      step_a_last     <= 1'b0;
      step_set1       <= '0;
      step_pass2      <= 1'b0;
      step_b_first    <= 1'b0;
      step_b_last     <= 1'b0;
      step_set2       <= '0;
      step_cond_read  <= 1'b0;
      release_pending <= 1'b0;
      release_seq_next  <= '0;
      release_slot_next <= '0;
    end else begin
      if (en && timer != 7'h7f) begin
        timer <= timer + 7'd1;
      end

      if (commit) begin
        b_order    <= next_order;
        next_order <= !next_order;
      end

      case (state)
        IDLE: begin
          if (go) begin
            state          <= ROW0;
            row            <= '0;
            beat           <= '0;
            timer          <= '0;
            tentative      <= go_tentative;
            step_pass1     <= !go_pass2;
            step_a_first   <= tag_bit(tag_first, slot_a);
            step_a_last    <= a_last;
            step_set1      <= tag_pair(tag_set, slot_a);
            step_pass2     <= has_b;
            step_b_first   <= b_first;
            step_b_last    <= b_last;
            step_set2      <= tag_pair(tag_set, slot_b);
            step_cond_read <= b_order;
            read_u1        <= !go_pass2 && !a_last;
            read_d2        <= has_b && !b_first;
          end
        end

        ROW0: begin
          if (en) begin
            if (beat_last_of_row) begin
              beat <= '0;
              row  <= 6'd1;
              if (!step_pass1 || gate_open) begin
                state <= ROWS;
              end else begin
                state <= GATE;
              end
            end else begin
              beat <= beat + 5'd1;
            end
          end
        end

        GATE: begin
          if (gate_open) begin
            state <= ROWS;
          end else if (drop) begin
            state      <= ROWS;
            step_pass1 <= 1'b0;
            read_u1    <= 1'b0;
          end
        end

        ROWS: begin
          if (en) begin
            if (beat_last_of_row) begin
              beat <= '0;
              row  <= row + 6'd1;
              if (row == 6'd32) begin
                state <= IDLE;
                if (step_pass1) begin
                  p1_seq  <= p1_seq + 3'd1;
                  p1_slot <= slot_add(p1_slot, 3'd1);
                  has_b   <= 1'b1;
                end else begin
                  has_b   <= 1'b0;
                end
                // Release the plane below b once pass 2 is done with b,
                // and b itself at the end of its volume
                if (step_pass2) begin
                  release_pending   <= 1'b1;
                  release_seq_next  <= step_b_last ? p1_seq : p1_seq - 3'd1;
                  release_slot_next <= step_b_last ? p1_slot : slot_b;
                end
              end
            end else begin
              beat <= beat + 5'd1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (step_done && release_pending) begin
        release_pending <= 1'b0;
      end
    end
  end

  // Apply the release once the last read of the step has left the read
  // stage
  logic [2:0] release_count;

  always_comb begin
    release_count = 3'(release_seq_next - release_seq);
    release_slots = '0;
    if (step_done && release_pending) begin
      for (int i = 0; i < 5; i++) begin
        if (release_count >= 3'd1 && release_slot == 3'(i)) begin
          release_slots[i] = 1'b1;
        end
        if (release_count >= 3'd2 && slot_add(release_slot, 3'd1) == 3'(i)) begin
          release_slots[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_seq  <= '0;
      release_slot <= '0;
    end else if (step_done && release_pending) begin
      release_seq  <= release_seq_next;
      release_slot <= release_slot_next;
    end
  end

  // Fetch descriptor
  always_comb begin
    fetch_valid        = state == ROW0 || state == ROWS;
    fetch_row          = row;
    fetch_beat         = beat;
    fetch_step_first   = state == ROW0 && beat == 5'd0;
    fetch_window_first = state == ROWS && row == 6'd1 && beat == 5'd0;
    fetch_step_last    = state == ROWS && row == 6'd32 && beat_last_of_row;
    fetch_roles[0]     = step_pass1 && row != 6'd32;
    fetch_roles[1]     = step_pass2 && row != 6'd32;
    fetch_roles[2]     = read_u1 && row != 6'd0;
    fetch_roles[3]     = read_d2 && row != 6'd0;
    fetch_slots        = {slot_b1, slot_a1, slot_b, slot_a};
  end

  // Sets used from the first write of a volume to its first output beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sets_used <= '0;
      set_out   <= '0;
    end else begin
      sets_used <= sets_used + 3'(beat_take && volume_start) - 3'(header_taken);
      if (header_taken) begin
        set_out <= set_out + 2'd1;
      end
    end
  end

  // Per-volume parameters of the passes and of the output header. Each
  // lane has its own copy of the scales, because every bit of them feeds a
  // row of the divider's first multiplier.
  always_ff @(posedge clk) begin
    if (en && k_load) begin
      pass1_k1 <= {LANES{set_k1[k_load_set][17:0]}};
      pass1_k2 <= {LANES{set_k2[k_load_set][17:0]}};
    end
    if (en && lambda_load) begin
      pass2_step <= set_step[lambda_load_set];
    end
  end

  assign next_planes = set_planes[set_out];
  assign next_step   = set_step[set_out];
  assign next_k1     = set_k1[set_out][71:18];
  assign next_k2     = set_k2[set_out][71:18];

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  // Checks
  first_framing: assert property (@(posedge clk) disable iff (!rst_n)
    settled && beat_take |-> beat_first == volume_start);

  last_framing: assert property (@(posedge clk) disable iff (!rst_n)
    settled && beat_take |-> beat_last == plane_end);

  ring_bound: assert property (@(posedge clk) disable iff (!rst_n)
    settled |-> 3'(take_seq - release_seq) <= 3'd5);

  set_bound: assert property (@(posedge clk) disable iff (!rst_n)
    settled |-> sets_used <= 3'd4 && !(header_taken && sets_used == 3'd0));

  release_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    settled && fetch_step_last |-> !release_pending);

  combined_ready: assert property (@(posedge clk) disable iff (!rst_n)
    settled && state == IDLE && has_b && !b_last |-> ahead >= 3'd1);

endmodule
