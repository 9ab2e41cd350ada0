// Unit testbench for topo_tap and topo_mbist with one wrapper of each kind
`timescale 1ns / 1ps

module tb_tap_mbist;

  import nidd_pkg::*;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic trst_n = 1'b0;

  always #4.158 core_clk = ~core_clk;
  always #25.0 tck = ~tck;

  // JTAG
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  // Command and status
  logic        cmd_req;
  logic        cmd_start;
  logic        cmd_abort;
  logic        cmd_ack;
  logic        status_req;
  logic [18:0] status_word;
  logic        status_ack;
  logic        status_refused;
  logic        status_done;
  logic        status_busy;
  logic [15:0] status_fail;
  logic        status_fail_any;
  logic        run_start;
  logic        block_idle = 1'b1;
  bist_req_t   bist;
  logic [15:0] bist_fail;

  topo_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .cmd_req        (cmd_req),
    .cmd_start      (cmd_start),
    .cmd_abort      (cmd_abort),
    .cmd_ack        (cmd_ack),
    .status_req     (status_req),
    .status_word    (status_word),
    .status_ack     (status_ack)
  );

  topo_mbist u_mbist (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tap_rst_n       (trst_n),
    .cmd_req         (cmd_req),
    .cmd_start       (cmd_start),
    .cmd_abort       (cmd_abort),
    .cmd_ack         (cmd_ack),
    .status_req      (status_req),
    .status_word     (status_word),
    .status_ack      (status_ack),
    .status_refused  (status_refused),
    .status_done     (status_done),
    .status_busy     (status_busy),
    .status_fail     (status_fail),
    .status_fail_any (status_fail_any),
    .run_start       (run_start),
    .block_idle      (block_idle),
    .bist            (bist),
    .bist_fail       (bist_fail)
  );

  // One wrapper of each kind, functional ports idle
  logic [31:0] rdata32_a;
  logic [31:0] rdata32_b;
  logic [15:0] rdata16_a;
  logic [15:0] rdata16_b;
  logic [63:0] rdata512;
  logic [63:0] rdata256;
  logic        fail_2p32;
  logic        fail_2p16;
  logic        fail_512;
  logic        fail_256;

  topo_sram_2p_256x32 u_bank (
    .clk       (core_clk),
    .a_en      (1'b0),
    .a_write   (1'b0),
    .a_addr    (8'd0),
    .a_wdata   (32'd0),
    .a_rdata   (rdata32_a),
    .b_en      (1'b0),
    .b_write   (1'b0),
    .b_addr    (8'd0),
    .b_wdata   (32'd0),
    .b_rdata   (rdata32_b),
    .bist      (bist),
    .bist_fail (fail_2p32)
  );

  topo_sram_2p_256x16 u_fifo (
    .clk       (core_clk),
    .a_en      (1'b0),
    .a_write   (1'b0),
    .a_addr    (8'd0),
    .a_wdata   (16'd0),
    .a_rdata   (rdata16_a),
    .b_en      (1'b0),
    .b_write   (1'b0),
    .b_addr    (8'd0),
    .b_wdata   (16'd0),
    .b_rdata   (rdata16_b),
    .bist      (bist),
    .bist_fail (fail_2p16)
  );

  topo_sram_1p_512x64 u_adjacency (
    .clk       (core_clk),
    .en        (1'b0),
    .write     (1'b0),
    .addr      (9'd0),
    .wdata     (64'd0),
    .rdata     (rdata512),
    .bist      (bist),
    .bist_fail (fail_512)
  );

  topo_sram_1p_256x64 u_noise (
    .clk       (core_clk),
    .en        (1'b0),
    .write     (1'b0),
    .addr      (8'd0),
    .wdata     (64'd0),
    .rdata     (rdata256),
    .bist      (bist),
    .bist_fail (fail_256)
  );

  assign bist_fail = {fail_256, 1'b0, fail_512, 4'b0, fail_2p16, 7'b0, fail_2p32};

  // Bookkeeping
  int runs = 0;
  always @(posedge core_clk) if (run_start) runs++;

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

  // TDO moves only on the falling edge and is low outside the shift states
  always @(tdo) begin
    if (trst_n && tck !== 1'b0)
      check(1'b0, "TDO changed away from a falling edge of TCK");
  end

  logic shifting_at_fall;
  always @(negedge tck) begin
    shifting_at_fall <= (u_tap.state_q == 4'd4) || (u_tap.state_q == 4'd11);
    #1;
    if (trst_n && !shifting_at_fall && tdo !== 1'b0)
      check(1'b0, "TDO is driven outside Shift-IR and Shift-DR");
  end

  // BIST_EN moves only with idle macro cycles around it
  // A core reset clears BIST_EN and the macro enables together, on the third
  // or fourth core_clk edge after core_rst_n falls. So a fall of BIST_EN from
  // the reset's fall up to and including the fourth edge after it is left
  // unchecked, and every other change is checked. The window closes on the
  // fifth edge, ahead of that edge's own changes.
  logic [2:0] en_history;
  logic [2:0] men_history;
  logic [2:0] reset_fall_history;
  bit         reset_window = 1'b1;
  bit         reset_fall = 1'b0;
  int         edges_after_reset = 0;
  int         enable_changes = 0;
  int         reset_clears = 0;

  always @(negedge core_rst_n) begin
    reset_window = 1'b1;
    edges_after_reset = 0;
  end

  always @(negedge bist.en)
    if (reset_window)
      reset_fall = 1'b1;

  always @(posedge core_clk) begin
    if (edges_after_reset < 5)
      edges_after_reset++;
    if (edges_after_reset == 5)
      reset_window = 1'b0;
    en_history         <= {en_history[1:0], bist.en};
    men_history        <= {men_history[1:0], bist.men};
    reset_fall_history <= {reset_fall_history[1:0], reset_fall};
    reset_fall = 1'b0;
    if (en_history[2] != en_history[1]) begin
      enable_changes++;
      if (reset_fall_history[1])
        reset_clears++;
      else
        check(!men_history[2] && !men_history[1] && !men_history[0],
              "BIST_EN changes with an idle cycle on each side");
    end
  end

  // Compares made by each collar
  int compares_bank = 0;
  int compares_fifo = 0;
  int compares_adjacency = 0;
  int compares_noise = 0;
  always @(posedge core_clk) begin
    if (bist.cmp && u_bank.bist_read_q[1]) compares_bank++;
    if (bist.cmp && u_fifo.bist_read_q[1]) compares_fifo++;
    if (bist.cmp && u_adjacency.bist_read_q[1]) compares_adjacency++;
    if (bist.cmp && u_noise.bist_read_q[1]) compares_noise++;
  end

  // JTAG host
  // TMS and TDI change on the falling edge; TDO is sampled on the rising edge.
  task automatic tck_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tms_step(input logic tms_value);
    logic unused;
    tck_step(tms_value, 1'b0, unused);
  endtask

  task automatic go_idle();
    repeat (5) tms_step(1'b1);
    tms_step(1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic bit_out;
    tms_step(1'b1);
    tms_step(1'b1);
    tms_step(1'b0);
    tms_step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_step(i == 3, value[i], bit_out);
      captured[i] = bit_out;
    end
    tms_step(1'b1);
    tms_step(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic bit_out;
    captured = '0;
    tms_step(1'b1);
    tms_step(1'b0);
    tms_step(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_step(i == length - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tms_step(1'b1);
    tms_step(1'b0);
  endtask

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CTRL = 4'b1000;
  localparam logic [3:0] IR_STATUS = 4'b1001;

  typedef struct packed {
    logic        refused;
    logic        done;
    logic        busy;
    logic [15:0] fail;
  } status_t;

  task automatic read_status(output status_t status);
    logic [3:0]  ir;
    logic [63:0] out;
    shift_ir(IR_STATUS, ir);
    shift_dr(19, 64'd0, out);
    status = out[18:0];
  endtask

  task automatic send_command(input logic start, input logic abort);
    logic [3:0]  ir;
    logic [63:0] out;
    shift_ir(IR_CTRL, ir);
    shift_dr(2, {62'd0, abort, start}, out);
  endtask

  task automatic wait_done(input int limit, output status_t status, output bit seen_busy);
    seen_busy = 0;
    for (int i = 0; i < limit; i++) begin
      repeat (100) tms_step(1'b0);
      read_status(status);
      if (status.busy) seen_busy = 1;
      if (!status.busy) break;
    end
  endtask

  // Tests
  task automatic test_first_cycle_idcode();
    logic [63:0] out;
    // TMS from the first rising edge after trst_n: Run-Test/Idle, Select-DR,
    // Capture-DR, then 32 shifts of the reset instruction's register.
    @(negedge tck);
    tms = 1'b0;
    trst_n = 1'b1;
    @(posedge tck);
    shift_dr(32, 64'hFFFF_FFFF, out);
    check(out[31:0] == JTAG_IDCODE, $sformatf("IDCODE after trst_n reads %08h", out[31:0]));
  endtask

  task automatic test_instructions();
    logic [3:0]  ir;
    logic [63:0] out;
    shift_ir(IR_BYPASS, ir);
    check(ir == 4'b0001, "Capture-IR loads 0001");
    shift_dr(8, 64'hA5, out);
    check(out[7:0] == 8'h4A, $sformatf("BYPASS delays by one bit (%02h)", out[7:0]));
    shift_ir(4'b0101, ir);
    shift_dr(8, 64'h3C, out);
    check(out[7:0] == 8'h78, "an unused code acts as BYPASS");
    shift_ir(IR_IDCODE, ir);
    shift_dr(32, 64'd0, out);
    check(out[31:0] == JTAG_IDCODE, "IDCODE instruction");
    shift_ir(IR_STATUS, ir);
    shift_dr(19, 64'd0, out);
    check(out[18:0] == 19'd0, "MBIST_STATUS after reset");
    // Test-Logic-Reset brings IDCODE back
    shift_ir(IR_BYPASS, ir);
    go_idle();
    shift_dr(32, 64'd0, out);
    check(out[31:0] == JTAG_IDCODE, "Test-Logic-Reset selects IDCODE");
  endtask

  task automatic test_refused_when_busy_block();
    status_t status;
    block_idle = 1'b0;
    send_command(1'b1, 1'b0);
    repeat (20) tms_step(1'b0);
    read_status(status);
    check(status.refused && !status.busy && !status.done, "a start is refused while the block is busy");
    check(!bist.en, "a refused start leaves BIST_EN low");
    block_idle = 1'b1;
  endtask

  task automatic test_full_run();
    status_t status;
    bit      seen_busy;
    int      starts_before = enable_changes;
    time     started;
    compares_bank = 0;
    compares_fifo = 0;
    compares_adjacency = 0;
    compares_noise = 0;
    send_command(1'b1, 1'b0);
    started = $time;
    wait_done(200, status, seen_busy);
    $display("BIST run took %0d us as seen over JTAG", ($time - started) / 1000);
    check(seen_busy, "busy is seen during the run");
    check(status.done && !status.busy && !status.refused, "run completes with done and clears refused");
    check(status.fail == 16'd0, $sformatf("no fail bit on good memories (%04h)", status.fail));
    check(enable_changes == starts_before + 2, "BIST_EN rose and fell once");
    check(!bist.en && !bist.men, "BIST idle after the run");
    // Five reads per word and background, two backgrounds
    check(compares_bank == 2560 && compares_fifo == 2560, "every 256-word two-port word is read ten times");
    check(compares_noise == 2560, "every noise word is read ten times");
    check(compares_adjacency == 5120, "every adjacency word is read ten times");
  endtask

  task automatic test_start_while_running();
    status_t status;
    bit      seen_busy;
    send_command(1'b1, 1'b0);
    repeat (40) tms_step(1'b0);
    read_status(status);
    check(status.busy && !status.done, "second run is busy and done is cleared");
    send_command(1'b1, 1'b0);
    repeat (20) tms_step(1'b0);
    read_status(status);
    check(status.busy && status.refused, "a start while running is refused and the run goes on");
    wait_done(200, status, seen_busy);
    check(status.done && status.refused && status.fail == 0, "the run still completes");
  endtask

  task automatic test_abort();
    status_t status;
    send_command(1'b1, 1'b0);
    repeat (100) tms_step(1'b0);
    send_command(1'b0, 1'b1);
    repeat (20) tms_step(1'b0);
    read_status(status);
    check(!status.busy && !status.done, "abort ends the run without done");
    check(!bist.en, "abort lowers BIST_EN");
  endtask

  task automatic test_core_reset_aborts();
    status_t status;
    send_command(1'b1, 1'b0);
    repeat (100) tms_step(1'b0);
    check(bist.en, "run started");
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    #30;
    core_rst_n = 1'b1;
    check(!bist.en, "core reset lowers BIST_EN");
    repeat (10) tms_step(1'b0);
    read_status(status);
    check(!status.busy && !status.done && !status.refused, "core reset aborts the run");
    check(reset_clears == 1, $sformatf("the reset's fall of BIST_EN is the one left unchecked (%0d)", reset_clears));
  endtask

  // A command that is still raised when the core leaves reset predates it and
  // is refused, not performed.
  task automatic test_command_across_core_reset();
    status_t status;
    core_rst_n = 1'b0;
    send_command(1'b1, 1'b0);
    repeat (10) tms_step(1'b0);
    check(cmd_req, "the command waits while the core is in reset");
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    repeat (10) tms_step(1'b0);
    read_status(status);
    check(status.refused && !status.busy, "a command raised across core reset is refused");
    check(!bist.en, "and not run");
  endtask

  task automatic test_trst_mid_shift();
    logic [63:0] out;
    logic [3:0]  ir;
    shift_ir(IR_STATUS, ir);
    tms_step(1'b1);
    tms_step(1'b0);
    tms_step(1'b0);
    repeat (7) tms_step(1'b0);
    #7;
    trst_n = 1'b0;
    #20;
    @(negedge tck);
    tms = 1'b0;
    trst_n = 1'b1;
    @(posedge tck);
    shift_dr(32, 64'd0, out);
    check(out[31:0] == JTAG_IDCODE, "IDCODE from the first edge after a mid-shift trst_n");
  endtask

  task automatic test_trst_during_command();
    int runs_before = runs;
    status_t status;
    bit      seen_busy;
    logic [3:0]  ir;
    logic [63:0] out;
    shift_ir(IR_CTRL, ir);
    tms_step(1'b1);
    tms_step(1'b0);
    tms_step(1'b0);
    tck_step(1'b0, 1'b1, out[0]);
    tck_step(1'b1, 1'b0, out[0]);
    tms_step(1'b1);
    tms_step(1'b0);
    tms_step(1'b0);
    #1;
    check(cmd_req, "the command is launched");
    // Reset while the handshake is in flight
    @(negedge tck);
    tms = 1'b0;
    trst_n = 1'b0;
    #60;
    trst_n = 1'b1;
    @(posedge tck);
    wait_done(200, status, seen_busy);
    check(!status.busy, "the run launched before trst_n finishes");
    send_command(1'b1, 1'b0);
    wait_done(200, status, seen_busy);
    check(seen_busy && status.done && !status.refused, "the next start after trst_n runs once");
    check(runs == runs_before + 2, "each command ran exactly once");
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL watchdog");
    $display("tb_tap_mbist: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    #100;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    test_first_cycle_idcode();
    test_instructions();
    test_refused_when_busy_block();
    test_full_run();
    test_start_while_running();
    test_abort();
    test_core_reset_aborts();
    test_command_across_core_reset();
    test_trst_mid_shift();
    test_trst_during_command();
    check(runs == 6, $sformatf("six runs started (%0d)", runs));
    $display("tb_tap_mbist: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("tb_tap_mbist failed");
    $finish;
  end

endmodule
