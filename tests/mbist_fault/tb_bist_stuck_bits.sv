// Memory BIST through the TAP on the whole block, with one stuck bit cell in a claim bank or a FIFO
`timescale 1ns/1ps
module tb_bist_stuck_bits;

  `include "functional_harness.svh"

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int POLL_TCK_CYCLES = 20;
  localparam int POLL_LIMIT = 400;
  localparam int NO_FAULT = -1;

  typedef struct {
    int         memory;
    logic [7:0] address;
    logic [4:0] position;
    logic       value;
  } fault_t;

  int errors = 0;
  int runs = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // Fail bit b is claim bank b (0 to 7) and FIFO e is bit 8 + e.
  `define STUCK_CELL(path) begin \
    path.stuck_active = active; \
    path.stuck_address = fault.address; \
    path.stuck_bit = fault.position; \
    path.stuck_value = fault.value; \
  end

  task automatic place(input fault_t fault, input bit active);
    case (fault.memory)
      0: `STUCK_CELL(dut.u_growth.g_bank[0].u_bank.u_sram.u_macro.u_core)
      1: `STUCK_CELL(dut.u_growth.g_bank[1].u_bank.u_sram.u_macro.u_core)
      2: `STUCK_CELL(dut.u_growth.g_bank[2].u_bank.u_sram.u_macro.u_core)
      3: `STUCK_CELL(dut.u_growth.g_bank[3].u_bank.u_sram.u_macro.u_core)
      4: `STUCK_CELL(dut.u_growth.g_bank[4].u_bank.u_sram.u_macro.u_core)
      5: `STUCK_CELL(dut.u_growth.g_bank[5].u_bank.u_sram.u_macro.u_core)
      6: `STUCK_CELL(dut.u_growth.g_bank[6].u_bank.u_sram.u_macro.u_core)
      7: `STUCK_CELL(dut.u_growth.g_bank[7].u_bank.u_sram.u_macro.u_core)
      8: `STUCK_CELL(dut.u_growth.g_engine[0].u_engine.u_fifo.u_sram.u_macro.u_core)
      9: `STUCK_CELL(dut.u_growth.g_engine[1].u_engine.u_fifo.u_sram.u_macro.u_core)
      10: `STUCK_CELL(dut.u_growth.g_engine[2].u_engine.u_fifo.u_sram.u_macro.u_core)
      11: `STUCK_CELL(dut.u_growth.g_engine[3].u_engine.u_fifo.u_sram.u_macro.u_core)
      default: fail($sformatf("no stuck cell model for memory %0d", fault.memory));
    endcase
  endtask

  task automatic jtag_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    u_jtag.run(JTAG_IR, 4, {60'h0, instruction}, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("IR capture %b, expected xx01", captured[3:0]));
  endtask

  // One run from Run-Test/Idle, judged against the fault it was given
  task automatic bist_run(input fault_t fault);
    logic [63:0] captured;
    logic [18:0] result;
    logic [15:0] expected;
    logic [31:0] status;
    bit          error;
    bit          hung;
    int          polls;
    string       what;
    int          errors_before;

    errors_before = errors;
    expected = fault.memory == NO_FAULT ? 16'h0000 : 16'h0001 << fault.memory;
    what = fault.memory == NO_FAULT ? "no fault" :
           $sformatf("memory %0d word %0d bit %0d stuck at %0b", fault.memory, fault.address, fault.position,
                     fault.value);
    if (fault.memory != NO_FAULT)
      place(fault, 1'b1);

    u_jtag.run(JTAG_IDLE, 2, 64'h0, captured);
    jtag_ir(IR_MBIST_CTRL);
    u_jtag.run(JTAG_DR, 2, 64'h1, captured);
    jtag_ir(IR_MBIST_STATUS);
    polls = 0;
    forever begin
      u_jtag.run(JTAG_IDLE, POLL_TCK_CYCLES, 64'h0, captured);
      u_jtag.run(JTAG_DR, 19, 64'h0, captured);
      result = captured[18:0];
      polls++;
      if ($isunknown(result)) begin
        fail($sformatf("%s: MBIST_STATUS unknown: %b", what, result));
        break;
      end
      if (result[17] === 1'b1 || result[18] === 1'b1)
        break;
      if (polls == POLL_LIMIT) begin
        fail($sformatf("%s: MBIST_STATUS.done not set after %0d polls", what, polls));
        break;
      end
    end
    runs++;
    $display("run %0d, %s: refused %b done %b busy %b fail 0x%04h", runs, what, result[18], result[17], result[16],
             result[15:0]);

    if (result[18:16] !== 3'b010)
      fail($sformatf("%s: MBIST_STATUS ends with refused %b done %b busy %b", what, result[18], result[17], result[16]));
    if (result[15:0] !== expected)
      fail($sformatf("%s: fail bits 0x%04h, expected 0x%04h", what, result[15:0], expected));
    u_ahb.access(1'b0, ADDR_STATUS, 1'b0, 3'd2, 32'h0, status, error, hung);
    if (error || hung || status[STATUS_BIST_FAIL] !== (expected != 16'h0000))
      fail($sformatf("%s: STATUS 0x%08h (error %b, hung %b), bist_fail should be %0b", what, status, error, hung,
                     expected != 16'h0000));

    if (fault.memory != NO_FAULT)
      place(fault, 1'b0);
    if (errors == errors_before)
      passed++;
    else
      failed++;
  endtask

  initial begin
    fault_t faults [$];

    fork
      core_reset();
      bus_reset();
      tap_reset();
    join
    repeat (10) @(posedge core_clk);

    // The banks and FIFOs in turn, bank 7 and FIFO 3 first, between two clean runs
    faults.push_back('{NO_FAULT, 8'd0, 5'd0, 1'b0});
    faults.push_back('{7, 8'd154, 5'd5, 1'b0});
    faults.push_back('{11, 8'd33, 5'd14, 1'b1});
    for (int memory = 0; memory < 11; memory++)
      if (memory != 7)
        faults.push_back('{memory, 8'(37 * memory + 11), 5'(memory % 16), 1'(memory % 2)});
    faults.push_back('{NO_FAULT, 8'd0, 5'd0, 1'b0});
    foreach (faults[i])
      bist_run(faults[i]);

    if (u_ahb.protocol_errors + u_jtag.protocol_errors != 0) begin
      fail($sformatf("%0d bus and TAP protocol errors", u_ahb.protocol_errors + u_jtag.protocol_errors));
      failed++;
    end
    $display("tb_bist_stuck_bits: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("tb_bist_stuck_bits failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL watchdog at %0.1f ns", $realtime);
    $display("tb_bist_stuck_bits: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
