// Scan shift testbench
`timescale 1ns / 1ps

module rsi_scan_tb;

  `include "scan_chains.svh"

  localparam int CYCLES = LONGEST + PATTERN_BITS;

  logic              scan_clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode at the ports
  // Functional clocks are held low and resets stay released, as in the shift
  // constraints. Every functional input is tied low.
`ifdef RSI_SCAN_TOP
  rsi_top u_dut (
    .clk_core(1'b0),
    .clk_ring(1'b0),
    .scan_clk(scan_clk),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .align(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fr_valid(1'b0),
    .fr_ready(),
    .fr_data(16'h0000),
    .fr_line(4'h0),
    .fr_sop(1'b0),
    .fr_eop(1'b0),
    .rrc_valid(1'b0),
    .rrc_data(16'h0000),
    .map0_valid(),
    .map0_ready(1'b0),
    .map0_data(),
    .map0_line(),
    .map0_sop(),
    .map1_valid(),
    .map1_ready(1'b0),
    .map1_data(),
    .map1_line(),
    .map1_sop(),
    .map2_valid(),
    .map2_ready(1'b0),
    .map2_data(),
    .map2_line(),
    .map2_sop(),
    .map3_valid(),
    .map3_ready(1'b0),
    .map3_data(),
    .map3_line(),
    .map3_sop(),
    .ring_in_valid(1'b0),
    .ring_in_data(16'h0000),
    .ring_out_valid(),
    .ring_out_data()
  );
`else
  // The top sends scan_clk to both partition clock pins in shift mode.
  rsi_line_group u_dut (
    .clk_core(scan_clk),
    .clk_ring(scan_clk),
    .align_in(1'b0),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .qb_valid(1'b0),
    .qb_data(64'h0),
    .qb_line(2'h0),
    .qb_first(1'b0),
    .qb_last(1'b0),
    .cr_valid(),
    .map_valid(),
    .map_ready(1'b0),
    .map_data(),
    .map_line(),
    .map_sop(),
    .ring_in_valid(1'b0),
    .ring_in_data(16'h0000),
    .ring_out_valid(),
    .ring_out_data()
  );
`endif

  // 100 MHz scan clock
  always #5 scan_clk = !scan_clk;

  bit          driven [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          first_mismatch [CHAINS];

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  initial begin
    int unsigned seed;
    int passed;
    int failed;
    int position;
    logic expected;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + seed * 32'h9E37_79B9 + chain * 32'h85EB_CA6B;
      if (lfsr[chain] == 32'h0) begin
        lfsr[chain] = 32'h1;
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("shifting %0d bits through %0d chains, longest %0d flops, %0d cycles",
             PATTERN_BITS, CHAINS, LONGEST, CYCLES);

    // Sample each chain, then drive its next bit, on the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - chain_length(chain);
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = driven[chain][position] ^ INVERTING[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = position;
            end
          end
        end
        lfsr[chain] = lfsr_next(lfsr[chain]);
        driven[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      if (cycle % 1000 == 999) begin
        $display("  cycle %0d of %0d", cycle + 1, CYCLES);
        $fflush;
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    $display("  chain  length  parity      bits  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == PATTERN_BITS && mismatches[chain] == 0) begin
        passed++;
        $display("  %5d  %6d  %s  %5d  %10d  %7d  PASS", chain, chain_length(chain),
                 INVERTING[chain] ? "inverting" : "true     ", compared[chain], mismatches[chain],
                 unknown[chain]);
      end else begin
        failed++;
        $display("  %5d  %6d  %s  %5d  %10d  %7d  FAIL from bit %0d", chain, chain_length(chain),
                 INVERTING[chain] ? "inverting" : "true     ", compared[chain], mismatches[chain],
                 unknown[chain], first_mismatch[chain]);
      end
    end
    $display("scan_shift: %0d chains passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
