// ============================================================================
// scan_tb.sv : scan shift testbench for one level's netlist
// ============================================================================
// The level is chosen by SCAN_DUT and its chain count by SCAN_CHAINS, and
// SCAN_RING adds the top's ring clock and reset. Each chain's traced length
// and inversion come in as plusargs (+length0=N +invert0=P ... , length -1
// for a chain the trace found broken).
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN = 16;
  localparam int PHASES = 4;
  localparam int WALK_STEP = 3;

  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks run together at the shift rate
  always #5 core_clk = ~core_clk;

`ifdef SCAN_RING
  logic ring_rst_n = 1'b1;

  `SCAN_DUT dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (core_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SCAN_DUT dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  int length [CHAINS];
  int invert [CHAINS];
  int measured [CHAINS];
  int errors [CHAINS];
  int longest;
  int phase_cycles;
  int total_cycles;
  logic [CHAINS-1:0] flushed;
  string key;

  // Stimulus history, one bit per cycle per chain
  bit [CHAINS-1:0] history [];

  // Phases: flush of zeros, walking one, alternating, random. The walking
  // one enters chain n at offset 3n and the random bits differ per chain, so
  // two chains crossed in the netlist cannot pass.
  function automatic bit [CHAINS-1:0] stimulus(int cycle);
    int phase;
    int offset;
    bit [CHAINS-1:0] bits;
    phase  = cycle / phase_cycles;
    offset = cycle % phase_cycles;
    bits   = '0;
    case (phase)
      0: bits = '0;
      1: begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          bits[chain] = (offset == WALK_STEP * chain);
        end
      end
      2: bits = offset[0] ? '1 : '0;
      default: bits = CHAINS'($urandom);
    endcase
    return bits;
  endfunction

  initial begin
    bit [CHAINS-1:0] expected;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain])) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      key = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(key, invert[chain])) begin
        invert[chain] = 0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      measured[chain] = -1;
      errors[chain] = 0;
    end

    phase_cycles = longest + MARGIN + WALK_STEP * CHAINS;
    total_cycles = PHASES * phase_cycles;
    history = new[total_cycles];
    void'($urandom(32'h1d87_2b41));

    // Shift mode: resets held inactive, scan_en high from the start
    scan_en = 1'b1;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 || cycle < length[chain]) begin
          continue;
        end
        expected[chain] = history[cycle - length[chain]][chain] ^ invert[chain][0];
        if (scan_out[chain] !== expected[chain]) begin
          if (errors[chain] < 4) begin
            $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected[chain]);
          end
          errors[chain]++;
        end
      end

      // Walking one: first cycle at which scan_out leaves the flushed value
      if (cycle == phase_cycles) begin
        flushed = scan_out;
      end
      if (cycle > phase_cycles && cycle < 2 * phase_cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (measured[chain] < 0 && scan_out[chain] !== flushed[chain]) begin
            measured[chain] = cycle - phase_cycles - WALK_STEP * chain;
          end
        end
      end

      history[cycle] = stimulus(cycle);
      scan_in = history[cycle];
    end

    // Report
    failed = 0;
    $display("chain  traced  measured  inverts  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = (length[chain] >= 0) && (measured[chain] == length[chain]) && (errors[chain] == 0);
      $display("%5d  %6d  %8d  %7d  %10d  %s", chain, length[chain], measured[chain],
               invert[chain], errors[chain], good ? "PASS" : "FAIL");
      if (!good) begin
        failed++;
      end
    end
    $display("Shifted %0d cycles per phase, %0d in all", phase_cycles, total_cycles);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
