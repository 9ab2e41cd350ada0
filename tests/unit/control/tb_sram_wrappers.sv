// Unit testbench for the SRAM wrappers' functional ports
`timescale 1ns / 1ps

module tb_sram_wrappers;

  import nidd_pkg::*;

  logic clk = 1'b0;
  always #4.158 clk = ~clk;

  bist_req_t bist;
  initial bist = '0;

  // Two-port 256x32
  logic        a_en = 1'b0;
  logic        a_write = 1'b0;
  logic [7:0]  a_addr = '0;
  logic [31:0] a_wdata = '0;
  logic [31:0] a_rdata;
  logic        b_en = 1'b0;
  logic        b_write = 1'b0;
  logic [7:0]  b_addr = '0;
  logic [31:0] b_wdata = '0;
  logic [31:0] b_rdata;
  logic        fail_2p32;

  topo_sram_2p_256x32 u_2p32 (
    .clk       (clk),
    .a_en      (a_en),
    .a_write   (a_write),
    .a_addr    (a_addr),
    .a_wdata   (a_wdata),
    .a_rdata   (a_rdata),
    .b_en      (b_en),
    .b_write   (b_write),
    .b_addr    (b_addr),
    .b_wdata   (b_wdata),
    .b_rdata   (b_rdata),
    .bist      (bist),
    .bist_fail (fail_2p32)
  );

  // Two-port 256x16, driven from the same controls
  logic [15:0] a_rdata16;
  logic [15:0] b_rdata16;
  logic        fail_2p16;

  topo_sram_2p_256x16 u_2p16 (
    .clk       (clk),
    .a_en      (a_en),
    .a_write   (a_write),
    .a_addr    (a_addr),
    .a_wdata   (a_wdata[15:0]),
    .a_rdata   (a_rdata16),
    .b_en      (b_en),
    .b_write   (b_write),
    .b_addr    (b_addr),
    .b_wdata   (b_wdata[15:0]),
    .b_rdata   (b_rdata16),
    .bist      (bist),
    .bist_fail (fail_2p16)
  );

  // Single-port 512x64 and 256x64
  logic        s_en = 1'b0;
  logic        s_write = 1'b0;
  logic [8:0]  s_addr = '0;
  logic [63:0] s_wdata = '0;
  logic [63:0] s_rdata512;
  logic [63:0] s_rdata256;
  logic        fail_512;
  logic        fail_256;

  topo_sram_1p_512x64 u_1p512 (
    .clk       (clk),
    .en        (s_en),
    .write     (s_write),
    .addr      (s_addr),
    .wdata     (s_wdata),
    .rdata     (s_rdata512),
    .bist      (bist),
    .bist_fail (fail_512)
  );

  topo_sram_1p_256x64 u_1p256 (
    .clk       (clk),
    .en        (s_en),
    .write     (s_write),
    .addr      (s_addr[7:0]),
    .wdata     (s_wdata),
    .rdata     (s_rdata256),
    .bist      (bist),
    .bist_fail (fail_256)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic logic [63:0] pattern(input int address);
    return {32'(address) * 32'h9E37_79B9, ~(32'(address) * 32'h85EB_CA6B)};
  endfunction

  // Inputs change just after the rising edge, so a value set in cycle c is
  // taken by the edge that ends cycle c.
  task automatic next_cycle();
    @(posedge clk);
    #0.5;
  endtask

  initial begin
    #100_000;
    $display("FAIL watchdog");
    $display("tb_sram_wrappers: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    next_cycle();

    // Fill: port A of the two-port macros, and the single-port macros. The
    // 256-word macro keeps the second pass, words 256 to 511.
    for (int i = 0; i < 512; i++) begin
      a_en    = (i < 256);
      a_write = 1'b1;
      a_addr  = 8'(i);
      a_wdata = pattern(i)[31:0];
      s_en    = 1'b1;
      s_write = 1'b1;
      s_addr  = 9'(i);
      s_wdata = pattern(i);
      next_cycle();
    end
    a_en = 1'b0;
    s_en = 1'b0;
    next_cycle();

    // Read on port B while port A reads another word; data is on rdata two
    // cycles after the address cycle and stays there while idle.
    for (int i = 0; i < 256; i += 37) begin
      b_en    = 1'b1;
      b_write = 1'b0;
      b_addr  = 8'(i);
      a_en    = 1'b1;
      a_write = 1'b0;
      a_addr  = 8'(255 - i);
      s_en    = 1'b1;
      s_write = 1'b0;
      s_addr  = 9'(511 - i);
      next_cycle();
      b_en = 1'b0;
      a_en = 1'b0;
      s_en = 1'b0;
      if (i > 0)
        check(b_rdata != pattern(i)[31:0], "rdata is not yet valid one cycle after the address");
      next_cycle();
      check(b_rdata == pattern(i)[31:0], $sformatf("2p32 port B word %0d two cycles after the address", i));
      check(a_rdata == pattern(255 - i)[31:0], $sformatf("2p32 port A word %0d", 255 - i));
      check(b_rdata16 == pattern(i)[15:0], $sformatf("2p16 port B word %0d", i));
      check(a_rdata16 == pattern(255 - i)[15:0], $sformatf("2p16 port A word %0d", 255 - i));
      check(s_rdata512 == pattern(511 - i), $sformatf("1p512 word %0d", 511 - i));
      check(s_rdata256 == pattern(511 - i), $sformatf("1p256 word %0d", 255 - i));
      // Held while the port does not read, even across a write on the other port
      a_en    = 1'b1;
      a_write = 1'b1;
      a_addr  = 8'(i);
      a_wdata = pattern(i)[31:0];
      next_cycle();
      a_en = 1'b0;
      next_cycle();
      next_cycle();
      check(b_rdata == pattern(i)[31:0], "2p32 port B holds its word while not reading");
      check(s_rdata512 == pattern(511 - i), "1p512 holds its word while not reading");
      check(s_rdata256 == pattern(511 - i), "1p256 holds its word while not reading");
    end

    // Back-to-back reads on every cycle
    for (int i = 0; i < 8; i++) begin
      s_en    = 1'b1;
      s_write = 1'b0;
      s_addr  = 9'(100 + i);
      next_cycle();
      if (i >= 1)
        check(s_rdata512 == pattern(100 + i - 1), "back-to-back reads, two cycles apart");
    end
    s_en = 1'b0;

    // Port B writes too
    b_en    = 1'b1;
    b_write = 1'b1;
    b_addr  = 8'd3;
    b_wdata = 32'h0BAD_F00D;
    next_cycle();
    b_write = 1'b0;
    a_en    = 1'b1;
    a_write = 1'b0;
    a_addr  = 8'd3;
    next_cycle();
    a_en = 1'b0;
    b_en = 1'b0;
    next_cycle();
    check(a_rdata == 32'h0BAD_F00D, "a port B write is read on port A");

    $display("tb_sram_wrappers: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("tb_sram_wrappers failed");
    $finish;
  end

endmodule
