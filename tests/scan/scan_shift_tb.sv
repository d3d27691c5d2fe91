// Shift testbench that flushes a pattern through every scan chain of the final netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 8192;
  localparam real HALF_PERIOD = 2.5;  // 200 MHz shift clock

  logic              core_clk = 1'b0;
  logic              cfg_clk  = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              cfg_rst_n  = 1'b1;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // Chain lengths in flops and the parity of inversions along each chain,
  // both taken from the chain order that the stitching step writes.
  logic [31:0] chain_length [CHAINS];
  logic [31:0] chain_parity [CHAINS];

  // Only the clock, reset and scan ports are driven. Every other input is
  // left open, because with scan_en high no flop takes its D input.
  loddon_itr dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // The tester drives both clock ports with one waveform while shifting.
  always #(HALF_PERIOD) begin
    core_clk = ~core_clk;
    cfg_clk  = ~cfg_clk;
  end

  // PATTERN
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (32'(chain) * 32'h85EB_CA6B) ^ (32'(cycle) * 32'hC2B2_AE35);
    state = state ^ (state >> 16);
    state = state * 32'h7FEB_352D;
    state = state ^ (state >> 15);
    return state[7];
  endfunction

  int longest;
  int cycles;
  int errors;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic expected;

  initial begin
    $readmemh("chain_length.mem", chain_length);
    $readmemh("chain_parity.mem", chain_parity);

    longest = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0 || chain_length[chain] > MAX_LENGTH) begin
        $display("SCAN chain %0d has no usable length in chain_length.mem", chain);
        errors++;
      end else if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (errors != 0) begin
      $display("SCAN FAIL");
      $finish;
    end

    // SHIFT
    // scan_in changes at the falling edge, so every flop samples a settled
    // value at the rising edge. scan_out is read at the falling edge after
    // rising edge k, and then holds bit k - length + 1 of the chain's input.
    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge core_clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int shifted;
          shifted = cycle - 1 - int'(chain_length[chain]) + 1;
          if (shifted >= 0) begin
            expected = pattern_bit(chain, shifted) ^ chain_parity[chain][0];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
              mismatches[chain]++;
              if (first_mismatch[chain] < 0) begin
                first_mismatch[chain] = cycle - 1;
              end
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d parity %0d compared %0d mismatches %0d first %0d",
               chain, chain_length[chain], chain_parity[chain][0], compared[chain], mismatches[chain],
               first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] < int'(chain_length[chain])) begin
        errors++;
      end
    end
    $display("SCAN %s after %0d shift cycles", errors == 0 ? "PASS" : "FAIL", cycles);
    $finish;
  end

endmodule
