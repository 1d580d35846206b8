// Probe of the traffic that decides four mutant survivors. Bound into the
// RTL beside the locked bench, it counts at each instance:
//  - link receiver: beats pushed into the skid buffer, the runs of pushes,
//    the odd runs, and the most pushes between two resets (a write pointer
//    that stops after its first toggle misplaces the third push and every
//    later one);
//  - conductance ring: reads of conductance macro 1, and reads of an
//    address of macro 1 that was already read since its last write (the
//    only reads on which a write enable stuck at 1 changes the data).
// It asserts nothing about the design; run.sh prints its counts.

module srad_probe_rx (
  input logic clk,
  input logic rst_n,
  input logic skid_push,
  input logic skid_pop,
  input logic [1:0] skid_count
);
  int unsigned pushes = 0;
  int unsigned runs = 0;
  int unsigned odd_runs = 0;
  int unsigned run_len = 0;
  int unsigned max_count = 0;
  int unsigned since_reset = 0;
  int unsigned max_since_reset = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (skid_push) begin
        pushes <= pushes + 1;
        run_len <= run_len + 1;
      end else if (run_len != 0) begin
        runs <= runs + 1;
        if (run_len % 2 == 1) odd_runs <= odd_runs + 1;
        run_len <= 0;
      end
      if (32'(skid_count) > max_count) max_count <= 32'(skid_count);
      if (skid_push) begin
        since_reset <= since_reset + 1;
        if (since_reset + 1 > max_since_reset) max_since_reset <= since_reset + 1;
      end
    end else begin
      since_reset <= 0;
    end
  end

  final $display("probe rx %m: pushes %0d runs %0d odd_runs %0d max_held %0d most_between_resets %0d",
                 pushes, runs, odd_runs, max_count, max_since_reset);
endmodule

module srad_probe_cond (
  input logic clk,
  input logic rst_n,
  input logic en,
  input logic [1:0] read_ce,
  input logic [1:0] write_ce,
  input logic [7:0] rq_addr,
  input logic [7:0] s_addr,
  input logic [7:0] gather_addr
);
  logic [255:0] read_since_write = '0;
  int unsigned reads = 0;
  int unsigned rereads = 0;
  int unsigned standing_reads = 0;
  logic [7:0] addr;

  assign addr = en ? rq_addr : s_addr;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (write_ce[1]) begin
        read_since_write[gather_addr] <= 1'b0;
      end else if (read_ce[1]) begin
        reads <= reads + 1;
        if (!en) standing_reads <= standing_reads + 1;
        if (read_since_write[addr]) rereads <= rereads + 1;
        read_since_write[addr] <= 1'b1;
      end
    end
  end

  final $display("probe cond %m: macro 1 reads %0d rereads %0d while standing %0d",
                 reads, rereads, standing_reads);
endmodule

bind srad_link_rx srad_probe_rx u_probe_rx (
  .clk (clk), .rst_n (rst_n), .skid_push (skid_push), .skid_pop (skid_pop),
  .skid_count (skid_count));

bind srad_cond_ring srad_probe_cond u_probe_cond (
  .clk (clk), .rst_n (rst_n), .en (en), .read_ce (read_ce), .write_ce (write_ce),
  .rq_addr (rq_addr), .s_addr (s_addr), .gather_addr (gather_addr));
