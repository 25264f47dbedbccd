// ============================================================================
// hxu_scan_tb.sv: scan shift flush through every chain of one level
// ============================================================================
`timescale 1ns/1ps

module hxu_scan_tb;

  localparam int CHAINS        = 8;
  localparam int RESET_CYCLES  = 4;
  localparam int MARGIN_CYCLES = 100;
  localparam int PROBE_CYCLES  = 64;

  logic              core_clk;
  logic              core_rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int                expected_length [CHAINS];
  int                shift_cycles;
  int unsigned       pattern_seed;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  // Only the clock, reset and scan pins are driven. The other inputs float,
  // because in shift mode no flop takes its functional input.
  `HXU_SCAN_LEVEL dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    forever #5 core_clk = ~core_clk;
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Delay search
  // --------------------------------------------------------------------------
  // The smallest delay at which the last PROBE_CYCLES outputs repeat the input
  // with one polarity, or -1. An unknown output matches no delay.
  function automatic int probe_delay(int chain);
    for (int delay = 0; delay <= shift_cycles - PROBE_CYCLES; delay++) begin
      bit equal;
      bit inverted;
      equal = 1'b1;
      inverted = 1'b1;
      for (int cycle = shift_cycles - PROBE_CYCLES; cycle < shift_cycles; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
          equal = 1'b0;
        end
        if (seen[cycle][chain] !== ~sent[cycle - delay][chain]) begin
          inverted = 1'b0;
        end
        if (!equal && !inverted) begin
          break;
        end
      end
      if (equal || inverted) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Arguments
  // --------------------------------------------------------------------------
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_chain%0d_length=%%d", chain), expected_length[chain])
          || expected_length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d (plusarg scan_chain%0d_length)", chain, chain);
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    if (!$value$plusargs("scan_seed=%d", pattern_seed)) begin
      pattern_seed = 1;
    end
    shift_cycles = 2 * longest + MARGIN_CYCLES;
    sent = new[shift_cycles];
    seen = new[shift_cycles];
  end

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------
  // scan_in changes and scan_out is sampled on the falling edge, so the output
  // of cycle n is the input of cycle n - length.
  initial begin
    logic [31:0] state [CHAINS];
    int          failures;

    core_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // The arguments are read at time 0 in the block above
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (pattern_seed * 32'h0001_0001) ^ (chain << 24);
      if (state[chain] == 32'd0) begin
        state[chain] = 32'h1;
      end
    end
    $display("scan: seed %0d, %0d shift cycles", pattern_seed, shift_cycles);

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    scan_en = 1'b1;

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[cycle][chain] = state[chain][31];
      end
      scan_in = sent[cycle];
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------
    failures = 0;
    $display("scan: chain  expected  measured  polarity  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    measured;
      int    mismatches;
      int    unknowns;
      bit    invert;
      string polarity;
      string cause;

      length = expected_length[chain];
      measured = probe_delay(chain);
      mismatches = 0;
      unknowns = 0;
      invert = 1'b0;
      polarity = "-";
      cause = "";

      if (measured < 0) begin
        cause = "scan_out repeats scan_in at no delay";
      end else if (measured != length) begin
        cause = $sformatf("measured delay %0d differs from the length %0d", measured, length);
      end else begin
        invert = (seen[length][chain] === ~sent[0][chain]);
        polarity = invert ? "inverted" : "equal";
        for (int cycle = length; cycle < shift_cycles; cycle++) begin
          if ($isunknown(seen[cycle][chain])) begin
            unknowns++;
          end else if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ invert)) begin
            mismatches++;
          end
        end
        if (unknowns != 0 || mismatches != 0) begin
          cause = $sformatf("%0d mismatches and %0d unknown outputs in %0d compared cycles",
                            mismatches, unknowns, shift_cycles - length);
        end
      end

      if (cause == "") begin
        $display("scan: %5d  %8d  %8d  %8s  pass", chain, length, measured, polarity);
      end else begin
        failures++;
        $display("scan: %5d  %8d  %8s  %8s  FAIL", chain, length,
                 measured < 0 ? "none" : $sformatf("%0d", measured), polarity);
        $error("scan: chain %0d broken: %s", chain, cause);
      end
    end

    $display("scan: %0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end

endmodule
