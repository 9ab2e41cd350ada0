// Memory BIST of the netlist, started and read through the TAP
`timescale 1ns/1ps
module bist_tb;

  `include "functional_harness.svh"

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_TABLES_VALID = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int POLL_TCK_CYCLES = 20;
  localparam int POLL_LIMIT = 400;

  // The 16 fail bits in the order of MBIST_STATUS
  string memory_name [16] = '{"claim bank 0", "claim bank 1", "claim bank 2", "claim bank 3",
                              "claim bank 4", "claim bank 5", "claim bank 6", "claim bank 7",
                              "FIFO 0", "FIFO 1", "FIFO 2", "FIFO 3", "FIFO 4",
                              "adjacency 0", "adjacency 1", "noise table"};

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("bist check: %s", message);
  endtask

  task automatic read_status(input string when, output logic [31:0] status);
    bit error;
    bit hung;
    u_ahb.access(1'b0, ADDR_STATUS, 1'b0, 3'd2, 32'h0, status, error, hung);
    $display("STATUS %s: 0x%08h", when, status);
    if (error || hung)
      fail($sformatf("STATUS read %s ended with error %b, hung %b", when, error, hung));
  endtask

  task automatic jtag_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    u_jtag.run(JTAG_IR, 4, {60'h0, instruction}, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR capture %b, expected xx01", captured[3:0]));
  endtask

  initial begin
    logic [31:0] status;
    logic [63:0] captured;
    logic [18:0] bist;
    int polls;
    int start_cycle;
    int done_cycle;
    bit busy_seen;

    // Power-on reset of all three domains
    fork
      core_reset();
      bus_reset();
      tap_reset();
    join
    repeat (10) @(posedge core_clk);

    read_status("after reset", status);
    if (status[STATUS_IDLE] !== 1'b1 || status[STATUS_BIST_BUSY] !== 1'b0)
      fail("the block is not idle after reset");

    // Start, from Run-Test/Idle
    u_jtag.run(JTAG_IDLE, 2, 64'h0, captured);
    jtag_ir(IR_MBIST_CTRL);
    u_jtag.run(JTAG_DR, 2, 64'h1, captured);
    start_cycle = core_cycles;
    $display("BIST started at %0.1f ns", $realtime);

    // Poll MBIST_STATUS {refused, done, busy, fail[15:0]} until done
    jtag_ir(IR_MBIST_STATUS);
    busy_seen = 0;
    polls = 0;
    forever begin
      u_jtag.run(JTAG_IDLE, POLL_TCK_CYCLES, 64'h0, captured);
      u_jtag.run(JTAG_DR, 19, 64'h0, captured);
      bist = captured[18:0];
      polls++;
      if ($isunknown(bist)) begin
        fail($sformatf("MBIST_STATUS unknown: %b", bist));
        break;
      end
      busy_seen |= bist[16];
      if (bist[17] === 1'b1 || bist[18] === 1'b1)
        break;
      if (polls == POLL_LIMIT) begin
        fail($sformatf("MBIST_STATUS.done not set after %0d polls, %0d core cycles", polls, core_cycles - start_cycle));
        break;
      end
    end
    done_cycle = core_cycles;
    $display("MBIST_STATUS after %0d polls, %0d core cycles: refused %b done %b busy %b fail 0x%04h",
             polls, done_cycle - start_cycle, bist[18], bist[17], bist[16], bist[15:0]);

    // Result
    if (!busy_seen)
      fail("MBIST_STATUS.busy was never seen");
    if (bist[18:16] !== 3'b010)
      fail($sformatf("MBIST_STATUS ends with refused %b done %b busy %b, expected done alone", bist[18], bist[17], bist[16]));
    for (int memory = 0; memory < 16; memory++)
      if (bist[memory] !== 1'b0)
        fail($sformatf("memory %s (fail bit %0d) failed", memory_name[memory], memory));

    read_status("after the run", status);
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_FAIL] !== 1'b0 ||
        status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_TABLES_VALID] !== 1'b0 ||
        status[STATUS_IDLE] !== 1'b1)
      fail("STATUS after the run is not idle with bist_done alone");

    errors += u_ahb.protocol_errors + u_jtag.protocol_errors;
    if (errors == 0) begin
      $display("BIST PASS: done after %0d core cycles, no memory failed", done_cycle - start_cycle);
    end else begin
      $error("BIST FAIL: %0d errors", errors);
      $display("BIST FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $error("BIST FAIL: watchdog at %0.1f ns", $realtime);
    $display("BIST FAIL");
    $finish;
  end

endmodule
