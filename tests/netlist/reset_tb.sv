// Outputs of the netlist after each reset, from an unknown start
`timescale 1ns/1ps
module reset_tb;

  `include "functional_harness.svh"

  localparam int SETTLE_CYCLES = 4;

  // Output checks. Each domain's control outputs are watched from a few cycles after its reset
  // is first asserted, and every output from a few cycles after the last power-on release.
  localparam int OUTPUTS = 10;
  string output_name [OUTPUTS] = '{"clu_valid", "clu_first", "clu_last", "ahb_hreadyout", "ahb_hresp",
                                   "jtag_tdo", "clu_data", "ahb_hrdata", "scan_out[7:0]", "scan_out[9:8]"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  bit core_armed = 0;
  bit bus_armed = 0;
  bit tap_armed = 0;
  bit all_armed = 0;

  function automatic string bits(input logic [63:0] value, input int width);
    string text;
    text = "";
    for (int index = width - 1; index >= 0; index--)
      text = {text, $sformatf("%b", value[index])};
    return text;
  endfunction

  function automatic void sample(input int index, input logic [63:0] value, input int width);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        $display("output %s unknown at %0.1f ns: %s", output_name[index], $realtime, bits(value, width));
      unknown[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_armed) begin
      sample(0, clu_valid, 1);
      sample(1, clu_first, 1);
      sample(2, clu_last, 1);
    end
    if (all_armed) begin
      sample(6, clu_data, 64);
      sample(8, scan_out[7:0], 8);
    end
  end

  always @(negedge hclk) begin
    if (bus_armed) begin
      sample(3, ahb_hreadyout, 1);
      sample(4, ahb_hresp, 1);
    end
    if (all_armed)
      sample(7, ahb_hrdata, 32);
  end

  always @(posedge tck) begin
    if (tap_armed)
      sample(5, jtag_tdo, 1);
    if (all_armed)
      sample(9, scan_out[9:8], 2);
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("reset check: %s", message);
  endtask

  task automatic bus_read(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit error;
    bit hung;
    u_ahb.access(1'b0, addr, 1'b0, 3'd2, 32'h0, data, error, hung);
    if (hung || error || data !== expected)
      fail($sformatf("%s read 0x%08h (error %b, hung %b), expected 0x%08h", name, data, error, hung, expected));
  endtask

  task automatic read_idcode(input string when);
    logic [63:0] captured;
    u_jtag.run(JTAG_IDLE, 2, 64'h0, captured);
    u_jtag.run(JTAG_DR, 32, 64'h0, captured);
    if (captured[31:0] !== JTAG_IDCODE)
      fail($sformatf("IDCODE %s reads 0x%08h, expected 0x%08h", when, captured[31:0], JTAG_IDCODE));
  endtask

  function automatic bit control_known();
    return !$isunknown({clu_valid, clu_first, clu_last, ahb_hreadyout, ahb_hresp, jtag_tdo});
  endfunction

  initial begin
    string unknown_outputs;
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end

    // An unknown start, shown by the control outputs before any reset
    #30;
    if (control_known())
      fail("every control output is known before any reset, so the run did not start from X");

    // Power-on: all three asserted together, released one by one in their own clocks
    fork
      core_reset();
      bus_reset();
      tap_reset();
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_armed = 1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge hclk);
        bus_armed = 1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge tck);
        tap_armed = 1;
      end
    join
    repeat (SETTLE_CYCLES) @(posedge tck);
    all_armed = 1;

    bus_read(ADDR_ID, BLOCK_ID, "ID after power-on");
    read_idcode("after power-on");

    // Each reset alone, with the other domains running
    core_reset();
    repeat (20) @(posedge core_clk);
    bus_read(ADDR_ID, BLOCK_ID, "ID after the core reset");
    bus_reset();
    bus_read(ADDR_ID, BLOCK_ID, "ID after the bus reset");
    repeat (5) @(posedge hclk);
    tap_reset();
    read_idcode("after the TAP reset");
    repeat (20) @(posedge core_clk);

    unknown_outputs = "";
    $display("output         samples  unknown");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s%s  %7d  %7d", output_name[index], {(14 - output_name[index].len()){" "}},
               samples[index], unknown[index]);
      if (samples[index] == 0 || unknown[index] != 0)
        unknown_outputs = {unknown_outputs, " ", output_name[index]};
    end
    errors += u_ahb.protocol_errors + u_jtag.protocol_errors;
    if (unknown_outputs == "" && errors == 0) begin
      $display("RESET PASS: %0d outputs known after each reset, %0d core cycles", OUTPUTS, core_cycles);
    end else begin
      $error("RESET FAIL: unknown after reset:%s; %0d other errors", unknown_outputs == "" ? " none" : unknown_outputs,
             errors);
      $display("RESET FAIL: unknown after reset:%s; %0d other errors", unknown_outputs == "" ? " none" : unknown_outputs,
               errors);
    end
    $finish;
  end

endmodule
