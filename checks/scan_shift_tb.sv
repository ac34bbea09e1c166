`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chain_plan::*;

  localparam int PATTERN_BITS = 96;

  function automatic int longest();
    int length = 0;
    foreach (LENGTHS[chain]) begin
      length = LENGTHS[chain] > length ? LENGTHS[chain] : length;
    end
    return length;
  endfunction

  localparam int CYCLES = longest() + PATTERN_BITS;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clock = ~clock;

  scan_shift_dut u_dut (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a fixed pseudo-random bit for each chain and cycle
  function automatic logic pattern(int chain, int cycle);
    int unsigned mix;
    mix = cycle * 32'h9e3779b9 ^ (chain + 1) * 32'h85ebca6b;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[3];
  endfunction

  int compared[CHAINS];
  int errors[CHAINS];

  // The bit shifted in at edge t leaves the last flop of a chain of length L
  // after edge t + L - 1.
  task automatic compare(int edge_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int sent;
      logic expected;
      sent = edge_index - LENGTHS[chain] + 1;
      if (sent < 0 || sent >= PATTERN_BITS) begin
        continue;
      end
      expected = pattern(chain, sent) ^ INVERTING[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= 3) begin
          $display("SCAN chain %0d: bit %0d read %b after edge %0d, expected %b", chain, sent, scan_out[chain],
                   edge_index, expected);
        end
      end
    end
  endtask

  initial begin
    int failed_chains;

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      if (cycle > 0) begin
        compare(cycle - 1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != PATTERN_BITS || errors[chain] != 0) begin
        failed_chains++;
      end
      $display("SCAN chain %0d length %0d inverting %0d: %0d bits compared, %0d wrong", chain, LENGTHS[chain],
               INVERTING[chain], compared[chain], errors[chain]);
    end
    if (failed_chains != 0) begin
      $display("SCAN FAIL: %0d of %0d chains wrong", failed_chains, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains, %0d bits each at %0.1f ns", CHAINS, PATTERN_BITS, PERIOD_NS);
    end
    $finish;
  end

endmodule
