// Scan shift through every chain of the netlist
`timescale 1ns/1ps
module scan_tb;

  `include "chains.svh"

  // The chain latencies are computed for this period and skew, so scan_chains.py must
  // use the same values.
  localparam real PERIOD_NS = 40.0;
  localparam real FIRST_EDGE_NS = 20.0;
  localparam real SKEW_NS = 1.0;
  localparam int PATTERN_BITS = LONGEST_CHAIN;
  localparam int CYCLES = LONGEST_LATENCY + PATTERN_BITS;

  // Shift clocks, all three in phase
  logic shift_clk = 1'b0;

  initial begin
    #(FIRST_EDGE_NS);
    forever begin
      shift_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      shift_clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // Device in shift mode, resets released, functional inputs quiet
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;
  wire        clu_valid;
  wire        clu_first;
  wire        clu_last;
  wire [63:0] clu_data;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        jtag_tdo;

  nidd_topo dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .hclk          (shift_clk),
    .hresetn       (1'b1),
    .tck           (shift_clk),
    .trst_n        (1'b1),
    .twr_valid     (1'b0),
    .twr_sop       (1'b0),
    .twr_data      (64'h0),
    .clu_valid     (clu_valid),
    .clu_first     (clu_first),
    .clu_last      (clu_last),
    .clu_data      (clu_data),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'b00),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Pattern bits, one pseudo-random sequence a chain
  bit pattern [CHAIN_COUNT][CYCLES];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
    end
  end

  // Shift and compare. Sample k is taken just before rising edge k, and the bit driven after
  // edge n must appear at sample n + CHAIN_LATENCY.
  int compared [CHAIN_COUNT];
  int ones [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_miss [CHAIN_COUNT];

  initial begin
    int failed;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      compared[chain] = 0;
      ones[chain] = 0;
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end

    #(FIRST_EDGE_NS - SKEW_NS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int bit_index;
        logic expected;
        bit_index = cycle - CHAIN_LATENCY[chain];
        if (bit_index >= 0 && bit_index < PATTERN_BITS) begin
          expected = pattern[chain][bit_index] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          ones[chain] += expected;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = bit_index;
              $display("chain %0d: bit %0d came out as %b, expected %b (%0.1f ns)",
                       chain, bit_index, scan_out[chain], expected, $realtime);
            end
          end
        end
      end

      @(posedge shift_clk);
      #(SKEW_NS);
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD_NS - 2.0 * SKEW_NS);
    end

    failed = 0;
    $display("chain  flops  latency  inverted  compared  mismatches");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d  %5d  %7d  %8s  %8d  %10d", chain, CHAIN_LENGTH[chain], CHAIN_LATENCY[chain],
               CHAIN_INVERTED[chain] ? "yes" : "no", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS || ones[chain] == 0 ||
          ones[chain] == compared[chain])
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits each, %0d shift cycles", CHAIN_COUNT, PATTERN_BITS, CYCLES);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
