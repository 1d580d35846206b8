// Output stream slice and volume count

module srad_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        flush,
  input  logic        output_enable_next,

  // Words from output staging
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_volume_end,

  // Output stream
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  // Volume accounting
  input  logic        volume_opened,
  output logic [15:0] volumes,
  output logic        abandoned
);

  logic        main_volume_end;
  logic        present;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_first;
  logic        spare_last;
  logic        spare_volume_end;
  logic        volume_taken;
  logic        volume_done;
  logic [7:0]  in_flight;
  logic [7:0]  in_flight_next;

  assign word_ready = !spare_valid && output_enable_next;

  // Hold the presented beat through a flush
  // Power-down empties the spare entry, but a beat already on m_axis stays
  // until it is taken, as the stream protocol asks. No new beat is presented
  // from the cycle in which the partitions leave ON.
  assign present = output_enable_next && !flush && (m_axis_tready || !m_axis_tvalid);

  // Drop the valid on the reset pin itself, a cycle before the rest of the
  // top sees its registered copy, so no beat is offered during rst_n
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n)
      m_axis_tvalid <= 1'b0;
    else if (present)
      m_axis_tvalid <= spare_valid || word_valid;
    else if (m_axis_tready)
      m_axis_tvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tdata     <= '0;
      m_axis_tlast     <= 1'b0;
      m_axis_tuser     <= 1'b0;
      main_volume_end  <= 1'b0;
      spare_valid      <= 1'b0;
      spare_data       <= '0;
      spare_first      <= 1'b0;
      spare_last       <= 1'b0;
      spare_volume_end <= 1'b0;
    end else if (flush) begin
      spare_valid     <= 1'b0;
      main_volume_end <= 1'b0;
    end else if (present) begin
      if (spare_valid) begin
        m_axis_tdata    <= spare_data;
        m_axis_tlast    <= spare_last;
        m_axis_tuser    <= spare_first;
        main_volume_end <= spare_volume_end;
        spare_valid     <= 1'b0;
      end else begin
        m_axis_tdata    <= word_data;
        m_axis_tlast    <= word_last;
        m_axis_tuser    <= word_first;
        main_volume_end <= word_volume_end;
      end
    end else if (output_enable_next && word_valid && !spare_valid) begin
      spare_valid      <= 1'b1;
      spare_data       <= word_data;
      spare_first      <= word_first;
      spare_last       <= word_last;
      spare_volume_end <= word_volume_end;
    end
  end

  // Count volumes out and volumes in flight
  // The count runs a cycle behind the handshake to keep m_axis_tready off
  // the counters. A volume whose last beat is still waiting when power-down
  // starts counts as abandoned, so its beat is not counted when taken.
  assign volume_taken   = m_axis_tvalid && m_axis_tready && main_volume_end;
  assign in_flight_next = in_flight + 8'(volume_opened) - 8'(volume_done && in_flight != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      volume_done <= 1'b0;
      volumes     <= '0;
      in_flight   <= '0;
      abandoned   <= 1'b0;
    end else begin
      volume_done <= volume_taken && !flush;
      abandoned   <= flush && in_flight_next != 8'd0;
      in_flight   <= flush ? 8'd0 : in_flight_next;
      if (volume_done)
        volumes <= volumes + 16'd1;
    end
  end

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  a_stream_held: assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n)
    (m_axis_tvalid && !m_axis_tready) |=> (m_axis_tvalid
      && $stable({m_axis_tdata, m_axis_tlast, m_axis_tuser})));
  a_in_flight_positive: assert property (@(posedge clk) disable iff (!rst_n)
    settled && volume_done |-> in_flight != 8'd0 || volume_opened);

endmodule
