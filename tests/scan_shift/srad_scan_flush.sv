// Scan chain flush checker

module srad_scan_flush #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam logic [31:0] UNDEFINED = 32'hffff_ffff;
  // 0011 0101 in shift order, bit 0 first
  localparam int HEAD = 8;
  localparam bit [HEAD-1:0] HEAD_BITS = 8'b1010_1100;

  logic [31:0] spec [0:2*CHAINS-1];
  int length [CHAINS];
  bit polarity [CHAINS];
  bit pattern [CHAINS][];
  logic observed [CHAINS][];
  int cycles;
  int failures = 0;
  string first_failure = "";
  int shifts = 0;

  task automatic fail(input string message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
    $display("scan_shift: FAIL %s", message);
  endtask

  // Length and polarity that fit what came out, for the report
  function automatic string measured(input int c);
    for (int guess = 1; guess < cycles - 64; guess++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit fits;
        fits = 1'b1;
        for (int t = guess - 1; t < cycles && fits; t++) begin
          if (observed[c][t] !== (pattern[c][t + 1 - guess] ^ invert[0])) begin
            fits = 1'b0;
          end
        end
        if (fits) begin
          return $sformatf("behaves as %0d flip-flops, %s", guess,
                           invert ? "inverting" : "not inverting");
        end
      end
    end
    for (int value = 0; value < 2; value++) begin
      bit constant;
      constant = 1'b1;
      for (int t = cycles / 2; t < cycles; t++) begin
        if (observed[c][t] !== value[0]) begin
          constant = 1'b0;
        end
      end
      if (constant) begin
        return $sformatf("stays at %0d", value);
      end
    end
    return "fits no chain length";
  endfunction

  // Load the expected chains, then shift and compare
  task automatic run(input string spec_file);
    int longest;
    longest = 0;
    for (int i = 0; i < 2 * CHAINS; i++) begin
      spec[i] = 'x;
    end
    $readmemh(spec_file, spec);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(spec[2 * c]) || $isunknown(spec[2 * c + 1])) begin
        fail($sformatf("chain list %s has no entry for chain %0d", spec_file, c));
        length[c] = UNDEFINED;
      end else begin
        length[c] = spec[2 * c];
        polarity[c] = spec[2 * c + 1][0];
      end
      if (length[c] != UNDEFINED && length[c] > longest) begin
        longest = length[c];
      end
    end
    if (longest == 0) begin
      longest = 1024;
    end
    // Shift long enough for a whole chain's worth of the pattern to come out
    cycles = 2 * longest + HEAD;

    // Pattern: 0011 0101, then random bits
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[cycles];
      observed[c] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        pattern[c][t] = t < HEAD ? HEAD_BITS[t] : 1'($urandom);
      end
    end
    $display("scan_shift: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);

    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
      @(posedge clk);
      @(negedge clk);
      shifts++;
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][t] = scan_out[c];
      end
      if ((t + 1) % 512 == 0) begin
        $display("scan_shift: %0d cycles shifted", t + 1);
      end
    end

    // Compare what left each chain with what entered it
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      int unknown;
      int first;
      if (length[c] == UNDEFINED) begin
        fail($sformatf("chain %0d has no chain list, scan_out[%0d] %s", c, c, measured(c)));
        continue;
      end
      wrong = 0;
      unknown = 0;
      first = -1;
      for (int t = length[c] - 1; t < cycles; t++) begin
        if ($isunknown(observed[c][t])) begin
          unknown++;
        end else if (observed[c][t] !== (pattern[c][t + 1 - length[c]] ^ polarity[c])) begin
          wrong++;
        end else begin
          continue;
        end
        if (first < 0) begin
          first = t;
        end
      end
      if (wrong + unknown == 0) begin
        $display("scan_shift: chain %0d: %0d flip-flops, %s, %0d bits through", c, length[c],
                 polarity[c] ? "inverting" : "not inverting", cycles - length[c] + 1);
      end else begin
        fail($sformatf("chain %0d: %0d wrong and %0d unknown bits of %0d from cycle %0d, expected %0d flip-flops %s, scan_out %s",
                       c, wrong, unknown, cycles - length[c] + 1, first + 1, length[c],
                       polarity[c] ? "inverting" : "not inverting", measured(c)));
      end
    end
  endtask

endmodule
