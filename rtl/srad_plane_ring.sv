// Intensity plane ring

module srad_plane_ring #(
  parameter int LANES = srad_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  en,

  // Link writes
  input  logic                  write_take,
  input  logic [12*LANES-1:0]   write_voxels,
  input  logic [4:0]            write_beat,
  input  logic [4:0]            write_row,
  input  logic [2:0]            write_slot,

  // Fetch descriptor, roles C1, C2, U1, D2 from bit 0
  input  logic                  fetch_valid,
  input  logic [5:0]            fetch_row,
  input  logic [4:0]            fetch_beat,
  input  logic                  fetch_step_first,
  input  logic                  fetch_window_first,
  input  logic                  fetch_step_last,
  input  logic [3:0]            fetch_roles,
  input  logic [11:0]           fetch_slots,
  input  logic [4:0]            release_slots,

  // Fetched beat
  output logic                  f_valid,
  output logic [5:0]            f_row,
  output logic [4:0]            f_beat,
  output logic                  f_step_first,
  output logic                  f_window_first,
  output logic [12*LANES-1:0]   f_c1,
  output logic [12*LANES-1:0]   f_c2,
  output logic [12*LANES-1:0]   f_u1,
  output logic [12*LANES-1:0]   f_d2,
  output logic                  step_done
);

  localparam int MACROS = 5;
  localparam int ROLES  = 4;
  localparam int TAG    = 14;

  // Plan the beat
  logic               plan_read;
  logic [2:0]         plan_word;
  logic [8*LANES-1:0] plan_lanes;

  srad_beat_plan #(
    .LANES (LANES)
  ) u_plan (
    .beat        (fetch_beat),
    .read        (plan_read),
    .word        (plan_word),
    .lane_select (plan_lanes)
  );

  // Map the roles onto macros. C1 and C2 read row y+1, U1 and D2 row y.
  logic [7:0]          ahead_addr;
  logic [7:0]          window_addr;
  logic [ROLES-1:0]    role_read;
  logic [MACROS-1:0]   role_macro [ROLES];
  logic [MACROS-1:0]   request_ce;
  logic [7:0]          request_addr [MACROS];

  always_comb begin
    ahead_addr  = {fetch_row[4:0], plan_word};
    window_addr = {fetch_row[4:0] - 5'd1, plan_word};
    for (int r = 0; r < ROLES; r++) begin
      role_read[r] = fetch_valid && plan_read && fetch_roles[r];
      for (int m = 0; m < MACROS; m++) begin
        role_macro[r][m] = fetch_slots[3*r +: 3] == 3'(m);
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      request_ce[m] = 1'b0;
      for (int r = 0; r < ROLES; r++) begin
        request_ce[m] = request_ce[m] || (role_read[r] && role_macro[r][m]);
      end
      request_addr[m] = (role_macro[0][m] || role_macro[1][m]) ? ahead_addr : window_addr;
    end
  end

  // Request stage, loaded with the pipeline
  logic               rq_valid;
  logic [TAG-1:0]     rq_tag;
  logic [MACROS-1:0]  rq_ce;
  logic [7:0]         rq_addr [MACROS];
  logic [MACROS-1:0]  rq_macro [ROLES];
  logic [ROLES-1:0]   rq_read;
  logic [8*LANES-1:0] rq_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      rq_ce    <= '0;
      rq_read  <= '0;
      rq_tag   <= '0;
    end else if (en) begin
      rq_valid <= fetch_valid;
      rq_ce    <= request_ce;
      rq_read  <= role_read;
      rq_tag   <= {fetch_step_last, fetch_window_first, fetch_step_first, fetch_beat, fetch_row};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      rq_addr  <= request_addr;
      rq_macro <= role_macro;
      rq_lanes <= plan_lanes;
    end
  end

  // Read stage. While the pipeline stands, the read of this stage is
  // repeated, because the macro output is undefined after a cycle without
  // an access.
  logic               s_valid;
  logic [TAG-1:0]     s_tag;
  logic [MACROS-1:0]  s_ce;
  logic [7:0]         s_addr [MACROS];
  logic [MACROS-1:0]  s_macro [ROLES];
  logic [ROLES-1:0]   s_read;
  logic [8*LANES-1:0] s_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_ce    <= '0;
      s_read  <= '0;
      s_tag   <= '0;
    end else if (en) begin
      s_valid <= rq_valid;
      s_ce    <= rq_ce;
      s_read  <= rq_read;
      s_tag   <= rq_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      s_addr  <= rq_addr;
      s_macro <= rq_macro;
      s_lanes <= rq_lanes;
    end
  end

  // Gather link beats into words
  logic        gather_valid;
  logic [7:0]  gather_addr;
  logic [63:0] gather_data;
  logic [2:0]  gather_slot;

  srad_gather #(
    .LANES      (LANES),
    .VALUE_BITS (12),
    .SLOT_BITS  (16)
  ) u_gather (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (write_take),
    .in_values   (write_voxels),
    .in_beat     (write_beat),
    .in_row      (write_row),
    .write_valid (gather_valid),
    .write_addr  (gather_addr),
    .write_data  (gather_data)
  );

  always_ff @(posedge clk) begin
    if (write_take) begin
      gather_slot <= write_slot;
    end
  end

  // Macros
  logic [MACROS-1:0] read_ce;
  logic [MACROS-1:0] write_ce;
  logic [63:0]       read_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [7:0] read_addr;
    logic       macro_ce;
    logic [7:0] macro_addr;

    assign read_ce[m]  = en ? rq_ce[m] : s_ce[m];
    assign read_addr   = en ? rq_addr[m] : s_addr[m];
    assign write_ce[m] = gather_valid && gather_slot == 3'(m);
    assign macro_ce    = read_ce[m] || write_ce[m];
    assign macro_addr  = write_ce[m] ? gather_addr : read_addr;

    srad_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (write_ce[m]),
      .addr  (macro_addr),
      .wdata (gather_data),
      .rdata (read_data[m])
    );
  end

  // Rotate the macro outputs onto the roles
  logic [47:0] role_word [ROLES];

  always_comb begin
    for (int r = 0; r < ROLES; r++) begin
      role_word[r] = '0;
      for (int m = 0; m < MACROS; m++) begin
        for (int s = 0; s < 4; s++) begin
          role_word[r][12*s +: 12] = role_word[r][12*s +: 12]
                                   | ({12{s_macro[r][m]}} & read_data[m][16*s +: 12]);
        end
      end
    end
  end

  // Select the lanes from the word just read and the word before it
  logic [47:0]         word_reg [ROLES];
  logic [12*LANES-1:0] lane_data [ROLES];

  always_comb begin
    for (int r = 0; r < ROLES; r++) begin
      lane_data[r] = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int p = 0; p < 4; p++) begin
          lane_data[r][12*l +: 12] = lane_data[r][12*l +: 12]
                                   | ({12{s_lanes[8*l + p]}} & role_word[r][12*p +: 12])
                                   | ({12{s_lanes[8*l + 4 + p]}} & word_reg[r][12*p +: 12]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int r = 0; r < ROLES; r++) begin
        if (s_read[r]) begin
          word_reg[r] <= role_word[r];
        end
      end
      f_c1 <= lane_data[0];
      f_c2 <= lane_data[1];
      f_u1 <= lane_data[2];
      f_d2 <= lane_data[3];
    end
  end

  // Fetched beat tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid        <= 1'b0;
      f_row          <= '0;
      f_beat         <= '0;
      f_step_first   <= 1'b0;
      f_window_first <= 1'b0;
      step_done      <= 1'b0;
    end else begin
      if (en) begin
        f_valid        <= s_valid;
        f_row          <= s_tag[5:0];
        f_beat         <= s_tag[10:6];
        f_step_first   <= s_tag[11];
        f_window_first <= s_tag[12];
      end
      step_done <= en && s_valid && s_tag[13];
    end
  end

  // Track the planes that are complete and still needed. A plane becomes
  // live with the write of its last word and stops being live when it is
  // released after its last read.
  logic [MACROS-1:0] live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (write_ce[m] && gather_addr == 8'hff) begin
          live[m] <= 1'b1;
        end else if (release_slots[m]) begin
          live[m] <= 1'b0;
        end
      end
    end
  end

  // Skip the first edge of a run. A registered reset still holds its start
  // value there, and Verilator reads a disable condition before the edge's
  // nonblocking updates.
  let settled = $past(1'b1);

  // Checks
  for (genvar m = 0; m < MACROS; m++) begin : g_check
    one_access: assert property (@(posedge clk) disable iff (!rst_n)
      settled |-> !(read_ce[m] && write_ce[m]));

    write_free: assert property (@(posedge clk) disable iff (!rst_n)
      settled && write_ce[m] |-> !live[m]);

    read_live: assert property (@(posedge clk) disable iff (!rst_n)
      settled && read_ce[m] |-> live[m]);

    release_live: assert property (@(posedge clk) disable iff (!rst_n)
      settled && release_slots[m] |-> live[m] && !read_ce[m]);
  end

endmodule
