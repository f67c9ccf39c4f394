`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int MAX_LENGTH = 4096;
  localparam int PATTERN = 64;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  int first_known [CHAINS];
  int errors [CHAINS];
  int longest;

  scan_harness harness (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

  always #(PERIOD_NS / 2) clk = ~clk;

  // a walking one, an alternating run and the chain's own number, then zeros
  function automatic bit stimulus(int chain, int cycle);
    if (cycle < 16) return cycle == chain % 16;
    if (cycle < 48) return cycle % 2;
    if (cycle < 56) return (chain >> (cycle - 48)) & 1;
    return 1'b0;
  endfunction

  initial begin
    string path;
    int file, index, chain_length, inversion, cycles, failed;

    if (!$value$plusargs("expect=%s", path)) $fatal(1, "no +expect= file given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    while ($fscanf(file, "%d %d %d", index, chain_length, inversion) == 3) begin
      length[index] = chain_length;
      inverted[index] = inversion[0];
    end
    $fclose(file);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) $fatal(1, "chain %0d has no expected length", chain);
      if (length[chain] > longest) longest = length[chain];
      first_known[chain] = -1;
      errors[chain] = 0;
    end
    cycles = longest + PATTERN;

    // drive on the falling edge, sample the output just before driving
    for (int cycle = 0; cycle < cycles + 1; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic logic observed = scan_out[chain];
        automatic int offset = cycle - length[chain];
        if (first_known[chain] < 0 && !$isunknown(observed)) first_known[chain] = cycle;
        if (offset >= 0 && offset < PATTERN && observed !== (stimulus(chain, offset) ^ inverted[chain])) begin
          if (errors[chain] < 3)
            $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed,
                     stimulus(chain, offset) ^ inverted[chain]);
          errors[chain]++;
        end
        scan_in[chain] = cycle < PATTERN ? stimulus(chain, cycle) : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit good = errors[chain] == 0 && first_known[chain] == length[chain];
      $display("chain %2d  length %5d  first known after %5d shifts  %s  %0d errors  %s", chain, length[chain],
               first_known[chain], inverted[chain] ? "inverting" : "in phase", errors[chain], good ? "PASS" : "FAIL");
      failed += !good;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    $display("shift cycles %0d", cycles);
    if (failed) $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
