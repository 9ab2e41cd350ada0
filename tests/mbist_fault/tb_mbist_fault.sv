// Memory BIST against one SRAM with a stuck bit cell and one good SRAM
`timescale 1ns / 1ps

module tb_mbist_fault;

  import nidd_pkg::*;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  always #4.158 core_clk = ~core_clk;

  // The testbench plays the TAP side of the command handshake.
  logic        cmd_req = 1'b0;
  logic        cmd_start = 1'b0;
  logic        cmd_abort = 1'b0;
  logic        cmd_ack;
  logic        status_refused;
  logic        status_done;
  logic        status_busy;
  logic [15:0] status_fail;
  logic        status_fail_any;
  logic        run_start;
  bist_req_t   bist;
  logic [15:0] bist_fail;

  topo_mbist u_mbist (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tap_rst_n       (core_rst_n),
    .cmd_req         (cmd_req),
    .cmd_start       (cmd_start),
    .cmd_abort       (cmd_abort),
    .cmd_ack         (cmd_ack),
    .status_refused  (status_refused),
    .status_done     (status_done),
    .status_busy     (status_busy),
    .status_fail     (status_fail),
    .status_fail_any (status_fail_any),
    .run_start       (run_start),
    .block_idle      (1'b1),
    .bist            (bist),
    .bist_fail       (bist_fail)
  );

  logic [31:0] bank_a_rdata;
  logic [31:0] bank_b_rdata;
  logic [63:0] noise_rdata;
  logic        bank_fail;
  logic        noise_fail;

  topo_sram_2p_256x32 u_bank (
    .clk       (core_clk),
    .a_en      (1'b0),
    .a_write   (1'b0),
    .a_addr    (8'd0),
    .a_wdata   (32'd0),
    .a_rdata   (bank_a_rdata),
    .b_en      (1'b0),
    .b_write   (1'b0),
    .b_addr    (8'd0),
    .b_wdata   (32'd0),
    .b_rdata   (bank_b_rdata),
    .bist      (bist),
    .bist_fail (bank_fail)
  );

  topo_sram_1p_256x64 u_noise (
    .clk       (core_clk),
    .en        (1'b0),
    .write     (1'b0),
    .addr      (8'd0),
    .wdata     (64'd0),
    .rdata     (noise_rdata),
    .bist      (bist),
    .bist_fail (noise_fail)
  );

  assign bist_fail = {noise_fail, 14'b0, bank_fail};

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

  task automatic run_bist();
    @(posedge core_clk);
    #1;
    cmd_start = 1'b1;
    cmd_abort = 1'b0;
    cmd_req = 1'b1;
    wait (cmd_ack);
    #1;
    cmd_req = 1'b0;
    wait (!cmd_ack);
    wait (status_busy);
    wait (!status_busy);
    repeat (2) @(posedge core_clk);
    $display("run %s: fail %04h, done %0b", u_noise.u_macro.stuck_active ? "with stuck bit" : "without fault",
             status_fail, status_done);
  endtask

  initial begin
    #5ms;
    $display("FAIL watchdog");
    $display("tb_mbist_fault: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    #50;
    core_rst_n = 1'b1;

    // Word 77 bit 13 stuck at one
    run_bist();
    check(status_done, "run completes");
    check(status_fail[15], "stuck-at-one bit sets the noise macro's fail bit");
    check(!status_fail[0], "the good claim bank stays clear");
    check(status_fail_any, "any-fail flag");

    // Same macro without the fault: the sticky bit is cleared by the new run
    u_noise.u_macro.stuck_active = 1'b0;
    run_bist();
    check(status_done && status_fail == 16'd0, "a clean run clears the sticky fail bit");

    // Word 200 bit 63 stuck at zero
    u_noise.u_macro.stuck_active = 1'b1;
    u_noise.u_macro.stuck_address = 8'd200;
    u_noise.u_macro.stuck_bit = 6'd63;
    u_noise.u_macro.stuck_value = 1'b0;
    run_bist();
    check(status_fail == 16'h8000, "stuck-at-zero bit is found, good macro clear");

    $display("tb_mbist_fault: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("tb_mbist_fault failed");
    $finish;
  end

endmodule
