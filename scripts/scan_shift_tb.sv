`timescale 1ns/1ps

module scan_shift_tb;

  logic        clock = 1'b0;
  logic        scan_en = 1'b1;
  logic [63:0] scan_in = '0;
  wire  [63:0] scan_out;

  `include "scan_dut.svh"

  always #5 clock = ~clock;

  // PATTERNS
  // Alternating bits, a walking one and a walking zero, then a hashed tail that differs per chain,
  // so that a chain of any other length than its own cannot match.
  localparam int PATTERN = 200;

  function automatic logic pattern_bit(int chain, int cycle);
    int unsigned hash;
    if (cycle < 16) return cycle[0];
    if (cycle < 48) return cycle == 24 + chain % 16;
    if (cycle < 80) return cycle != 56 + chain % 16;
    hash = cycle * 32'd2654435761 ^ chain * 32'd40503;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[0];
  endfunction

  // SHIFT
  // Every flop starts at X, so a chain's output must stay X for exactly its length and then repeat
  // its input, inverted once for each SDFHx1 on the way.
  int errors = 0;
  int checked = 0;
  int cycles = 0;
  logic expected;
  logic seen;

  task automatic fail(int chain, int cycle, string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR chain on scan_in[%0d], cycle %0d: %s", in_port[chain], cycle, text);
    end
  endtask

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      cycles = length[i] > cycles ? length[i] : cycles;
    end
    cycles += PATTERN;
    for (int i = 0; i < CHAINS; i++) begin
      scan_in[in_port[i]] = pattern_bit(i, 0);
    end

    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int i = 0; i < CHAINS; i++) begin
        seen = scan_out[out_port[i]];
        if (cycle < length[i]) begin
          if (!$isunknown(seen)) fail(i, cycle, $sformatf("output is %b before the chain is full", seen));
        end else begin
          expected = pattern_bit(i, cycle - length[i]) ^ length[i][0];
          checked++;
          if (seen !== expected) fail(i, cycle, $sformatf("output is %b, expected %b", seen, expected));
        end
        scan_in[in_port[i]] = pattern_bit(i, cycle);
      end
    end

    $display("%0d chains shifted for %0d cycles, %0d output bits compared", CHAINS, cycles, checked);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
