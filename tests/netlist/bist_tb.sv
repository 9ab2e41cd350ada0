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

  // Fail bits that the run must end with
  logic [15:0] expected_fail = 16'h0000;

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

`ifdef STUCK_BITS
  // Stuck cells in the faulty models that stand in for the kit's. The noise table's model has
  // its own (word 77, bit 13 at 1) from time zero. The macros are flat in the netlist, so each
  // is reached by its escaped instance name, and the space before .u_core ends that name.
  `define STUCK_CELL(macro, address, position, value) begin \
    macro .u_core.stuck_address = address; \
    macro .u_core.stuck_bit = position; \
    macro .u_core.stuck_value = value; \
    macro .u_core.stuck_active = 1'b1; \
  end

  task automatic place_stuck_cells();
    case (`STUCK_BANK)
      0: `STUCK_CELL(dut.\u_growth.g_bank[0].u_bank.u_sram.u_macro , 8'd200, 5'd31, 1'b0)
      1: `STUCK_CELL(dut.\u_growth.g_bank[1].u_bank.u_sram.u_macro , 8'd200, 5'd31, 1'b0)
      2: `STUCK_CELL(dut.\u_growth.g_bank[2].u_bank.u_sram.u_macro , 8'd200, 5'd31, 1'b0)
      3: `STUCK_CELL(dut.\u_growth.g_bank[3].u_bank.u_sram.u_macro , 8'd200, 5'd31, 1'b0)
      4: `STUCK_CELL(dut.\u_growth.g_bank[4].u_bank.u_sram.u_macro , 8'd200, 5'd31, 1'b0)
      5: `STUCK_CELL(dut.\u_growth.g_bank[5].u_bank.u_sram.u_macro , 8'd200, 5'd31, 1'b0)
      6: `STUCK_CELL(dut.\u_growth.g_bank[6].u_bank.u_sram.u_macro , 8'd200, 5'd31, 1'b0)
      7: `STUCK_CELL(dut.\u_growth.g_bank[7].u_bank.u_sram.u_macro , 8'd200, 5'd31, 1'b0)
      default: fail($sformatf("no claim bank %0d", `STUCK_BANK));
    endcase
    case (`STUCK_FIFO)
      0: `STUCK_CELL(dut.\u_growth.g_engine[0].u_engine.u_fifo.u_sram.u_macro , 8'd99, 5'd9, 1'b1)
      1: `STUCK_CELL(dut.\u_growth.g_engine[1].u_engine.u_fifo.u_sram.u_macro , 8'd99, 5'd9, 1'b1)
      2: `STUCK_CELL(dut.\u_growth.g_engine[2].u_engine.u_fifo.u_sram.u_macro , 8'd99, 5'd9, 1'b1)
      3: `STUCK_CELL(dut.\u_growth.g_engine[3].u_engine.u_fifo.u_sram.u_macro , 8'd99, 5'd9, 1'b1)
      default: fail($sformatf("no FIFO %0d", `STUCK_FIFO));
    endcase
    expected_fail = 16'h0001 << `STUCK_BANK | 16'h0100 << `STUCK_FIFO | 16'h8000;
    $display("stuck cells in claim bank %0d, FIFO %0d and the noise table, fail bits 0x%04h expected",
             `STUCK_BANK, `STUCK_FIFO, expected_fail);
  endtask
`endif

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

`ifdef STUCK_BITS
    place_stuck_cells();
`endif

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
      if (bist[memory] !== expected_fail[memory])
        fail($sformatf("memory %s (fail bit %0d) %s", memory_name[memory], memory,
                       expected_fail[memory] ? "passed with a stuck cell" : "failed"));

    read_status("after the run", status);
    if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_FAIL] !== |expected_fail ||
        status[STATUS_BIST_BUSY] !== 1'b0 || status[STATUS_TABLES_VALID] !== 1'b0 ||
        status[STATUS_IDLE] !== 1'b1)
      fail($sformatf("STATUS after the run is not idle with bist_done%s", expected_fail == 0 ? " alone" : " and bist_fail"));

    errors += u_ahb.protocol_errors + u_jtag.protocol_errors;
    if (errors == 0) begin
      $display("BIST PASS: done after %0d core cycles, fail bits 0x%04h as expected", done_cycle - start_cycle,
               bist[15:0]);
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
