// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 20.0;

  logic clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`include "scan_dut.svh"

  // Shift clock, 25 MHz
  always #(HALF_PERIOD_NS) clk = ~clk;

  function automatic int longest();
    int length;
    length = 0;
    for (int k = 0; k < CHAINS; k++)
      if (CHAIN_LENGTH[k] > length)
        length = CHAIN_LENGTH[k];
    return length;
  endfunction

  localparam int FLUSH = longest() + 8;
  localparam int SHIFTS = longest() + 64;

  bit   [CHAINS-1:0] pattern [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];
  int errors = 0;

  // Expected scan output before shift edge e: the zeros of the flush until the pattern arrives
  function automatic bit expected(int k, int e);
    bit value;
    value = e >= CHAIN_LENGTH[k] ? pattern[e - CHAIN_LENGTH[k]][k] : 1'b0;
    return value ^ CHAIN_INVERTED[k];
  endfunction

  // Shifts after which the marker came out, or -1
  function automatic int marker_delay(int k);
    for (int e = 0; e < SHIFTS; e++)
      if (seen[e][CHAIN_OUT[k]] === ~CHAIN_INVERTED[k])
        return e;
    return -1;
  endfunction

  initial begin
    int mismatches;
    int first;
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("scan shift: %0d chains, longest %0d flops", CHAINS, longest());

    // Marker in the first bit of every chain, random bits after it
    for (int e = 0; e < SHIFTS; e++)
      for (int k = 0; k < CHAINS; k++)
        pattern[e][k] = e == 0 ? 1'b1 : 1'($urandom);

    // Fill every chain with zeros
    $display("scan shift: flushing %0d zeros", FLUSH);
    repeat (FLUSH) @(negedge clk);

    // Shift the pattern, sampling the outputs ahead of each shift edge
    $display("scan shift: shifting %0d bits", SHIFTS);
    for (int e = 0; e < SHIFTS; e++) begin
      @(negedge clk);
      seen[e] = scan_out;
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern[e][k];
      if (e % 256 == 255)
        $display("scan shift: %0d of %0d bits shifted", e + 1, SHIFTS);
    end

    // Compare each chain with its traced length
    for (int k = 0; k < CHAINS; k++) begin
      mismatches = 0;
      first = -1;
      for (int e = 0; e < SHIFTS; e++) begin
        if (seen[e][CHAIN_OUT[k]] !== expected(k, e)) begin
          mismatches++;
          if (first < 0)
            first = e;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d: scan_out[%0d] gave the pattern after exactly %0d shifts", k, CHAIN_OUT[k],
                 CHAIN_LENGTH[k]);
      end else begin
        errors++;
        $error("chain %0d: %0d of %0d bits differ at scan_out[%0d], first before shift %0d (%b, expected %b); the marker came out after %0d shifts, the netlist has %0d flops",
               k, mismatches, SHIFTS, CHAIN_OUT[k], first, seen[first][CHAIN_OUT[k]], expected(k, first),
               marker_delay(k), CHAIN_LENGTH[k]);
      end
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
