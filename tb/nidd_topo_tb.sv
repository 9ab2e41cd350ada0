// Nidd-TOPO top-level testbench
`timescale 1ns/1ps
module nidd_topo_tb;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_SEED_THR = 16'h000C;
  localparam logic [15:0] ADDR_GROW_THR = 16'h0010;
  localparam logic [15:0] ADDR_CONFIG = 16'h0014;
  localparam logic [15:0] ADDR_EVENTS = 16'h0020;
  localparam logic [15:0] ADDR_DROPPED = 16'h0024;
  localparam logic [15:0] ADDR_RECORDS = 16'h0028;
  localparam logic [15:0] ADDR_TRUNCATED = 16'h002C;
  localparam logic [15:0] ADDR_EXPANDED = 16'h0030;
  localparam logic [15:0] ADDR_UNISSUED = 16'h0034;
  localparam logic [15:0] NOISE_BASE = 16'h1000;
  localparam logic [15:0] ADJACENCY_BASE = 16'h2000;

  localparam logic [31:0] BLOCK_ID = 32'h4E54_0001;
  localparam logic [31:0] JTAG_IDCODE = 32'h0000_0001;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;
  localparam logic [31:0] CTRL_TABLES_LOADED = 32'h4;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;

  // March C- makes 10 accesses to each of 512 addresses with each of two backgrounds
  localparam int BIST_MIN_CYCLES = 10 * 512 * 2;

  // BIST starts among register accesses: six kinds of access, each begun at eight
  // hclk offsets from the start
  localparam int BIST_SWEEP_OFFSETS = 8;
  localparam int BIST_SWEEP_STARTS = 6 * BIST_SWEEP_OFFSETS;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNUSED = 4'b0101;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // Case storage
  localparam int STIM_DEPTH = 32768;
  localparam int TAIL_CYCLES = 640;
  localparam int MAX_EVENTS = 128;

  // Inputs change this long after their clock edge, so flops behind clock gates
  // never race the bench
  localparam real SKEW_NS = 1.0;
  localparam real RESET_OKAY_WINDOW_NS = 41.0;

  // Clocks
  real core_period_ns = 8.316;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.316;
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      hclk = 1'b1;
      #10.0;
      hclk = 1'b0;
      #10.0;
    end
  end

  initial begin
    #11.3;
    forever begin
      tck = 1'b1;
      #25.0;
      tck = 1'b0;
      #25.0;
    end
  end

  // Device under test
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        twr_valid = 1'b0;
  logic        twr_sop = 1'b0;
  logic [63:0] twr_data = '0;
  logic        clu_valid;
  logic        clu_first;
  logic        clu_last;
  logic [63:0] clu_data;
  logic        ahb_hsel;
  logic        ahb_hwrite;
  logic        ahb_hready;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // last rise of ahb_hreadyout, for the window in which a core reset may follow an OKAY
  real hreadyout_rise_ns = 0.0;
  always @(posedge ahb_hreadyout)
    hreadyout_rise_ns = $realtime;
  logic [31:0] ahb_hrdata;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  // Pin driver. The test procedures below never write a pin themselves: Verilator
  // does not order the logic behind a net that a class method writes, and a core
  // reset released that way left the clock-gate enables a cycle stale.
  logic        core_rst_drive = 1'b0;
  logic        hresetn_drive = 1'b0;
  logic        trst_drive = 1'b0;
  logic [65:0] twr_drive = '0;

  initial begin
    forever begin
      @(core_rst_drive or hresetn_drive or trst_drive or twr_drive);
      core_rst_n = core_rst_drive;
      hresetn = hresetn_drive;
      trst_n = trst_drive;
      {twr_valid, twr_sop, twr_data} = twr_drive;
    end
  end

  // Single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  nidd_topo dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .twr_valid     (twr_valid),
    .twr_sop       (twr_sop),
    .twr_data      (twr_data),
    .clu_valid     (clu_valid),
    .clu_first     (clu_first),
    .clu_last      (clu_last),
    .clu_data      (clu_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  tb_jtag_driver u_jtag (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .tdo    (jtag_tdo)
  );

  // Failure reporting
  int errors = 0;
  string test_name = "";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL: %s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Watchdog
  int core_cycles = 0;
  int cycle_limit = 300000;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (core_cycles == cycle_limit) begin
      $display("BENCH FAIL: watchdog, %0d core cycles without finishing %s", cycle_limit, test_name);
      $finish;
    end
  end

  // Output must stay quiet (no record, all fields zero) while this is set
  bit quiet_check = 0;
  int quiet_errors = 0;

  always @(negedge core_clk) begin
    if (quiet_check && {clu_valid, clu_first, clu_last, clu_data} !== 67'h0) begin
      quiet_errors++;
      if (quiet_errors <= 3)
        fail($sformatf("%s: output not quiet at %0.1f ns: valid %b first %b last %b data %h",
                       test_name, $realtime, clu_valid, clu_first, clu_last, clu_data));
    end
  end

  // Reset values of the outputs, from the moment each reset falls. Nothing is judged
  // before a reset has acted, so the power-up reset is checked only after its first edge.
  int reset_value_errors = 0;

  function automatic void reset_value_fail(input string message);
    reset_value_errors++;
    if (reset_value_errors <= 3)
      fail($sformatf("%s: %s at %0.1f ns", test_name, message, $realtime));
  endfunction

  task automatic check_core_reset_values();
    if ({clu_valid, clu_first, clu_last, clu_data} !== 67'h0)
      reset_value_fail($sformatf("clu_* not 0 while core_rst_n is low: valid %b first %b last %b data %h",
                                 clu_valid, clu_first, clu_last, clu_data));
  endtask

  task automatic check_bus_reset_values();
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      reset_value_fail($sformatf("ahb_hreadyout %b ahb_hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
  endtask

  always @(negedge core_rst_n) begin
    #0.1;
    if (core_rst_n === 1'b0)
      check_core_reset_values();
  end

  always @(negedge core_clk)
    if (core_rst_n === 1'b0 && core_cycles > 0)
      check_core_reset_values();

  always @(negedge hresetn) begin
    #0.1;
    if (hresetn === 1'b0)
      check_bus_reset_values();
  end

  always @(negedge trst_n) begin
    #0.1;
    if (trst_n === 1'b0 && jtag_tdo !== 1'b0)
      reset_value_fail($sformatf("jtag_tdo %b while trst_n is low", jtag_tdo));
  end

  // Case files

  string case_root = "tests/cases";
  string case_name = "";
  bit case_ready = 0;
  int stim_length = 0;
  int accepted_events = 0;
  int case_engines = 0;
  int event_start [MAX_EVENTS];
  int event_expanded [MAX_EVENTS];
  logic [67:0] stim_words [STIM_DEPTH];
  logic [67:0] expect_words [STIM_DEPTH + TAIL_CYCLES];
  logic [63:0] noise_words [256];
  logic [63:0] adjacency_words [1024];
  logic [31:0] case_config [16 + 2 * MAX_EVENTS];

  function automatic bit is_hex_digit(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // Data lines of a hex file (a first line starting with // names the generator)
  function automatic int data_lines(input string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while (!$feof(fd)) begin
      int read;
      line = "";
      read = $fgets(line, fd);
      if (read > 0 && line.len() > 0) begin
        if (is_hex_digit(line[0]))
          count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit file_lines_ok(input string path, input int expected, input bit at_least);
    int count;
    count = data_lines(path);
    if (count < 0) begin
      fail($sformatf("%s: case file %s is missing", test_name, path));
      return 0;
    end
    if ((at_least && count < expected) || (!at_least && count != expected)) begin
      fail($sformatf("%s: case file %s has %0d lines, expected %s%0d",
                     test_name, path, count, at_least ? "at least " : "", expected));
      return 0;
    end
    return 1;
  endfunction

  int stim_cycle = -1;
  int virus_start_cycle = -1;
  int virus_end_cycle = -1;
  real virus_start_ns = 0.0;
  real virus_end_ns = 0.0;
  int compared_cycles = 0;
  int record_count = 0;

  function automatic string record_text(input logic [63:0] data);
    return $sformatf("energy %0d eta %0d phi %0d seed %0d count %0d trunc %b sat %b lost %b bit0 %b",
                     data[63:42], data[41:33], data[32:24], data[23:14], data[13:4],
                     data[3], data[2], data[1], data[0]);
  endfunction

  // EXPANDED after each window, read between cycle 530 of one event and the next window's end
  int expanded_seen [MAX_EVENTS];

  localparam int JTAG_IDLE = 0;
  localparam int JTAG_IR = 2;
  localparam int JTAG_DR = 3;
  localparam int JTAG_DR_PARTIAL = 4;

  // Test procedures

  // The procedures are methods of a class because Verilator inlines a module
  // task at every call, which made the build take minutes.
  class Bench;

    real pulse_ns = 0.0;
    real finish_ns = 0.0;

    // AHB accesses

    task bus_access(input logic [15:0] addr, input bit write, input logic [2:0] size,
                    input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
      bit hung;
      u_ahb.access(1'b0, addr, write, size, wdata, rdata, error, hung);
      if (hung)
        fail($sformatf("%s: AHB %s of 0x%04h never completed", test_name, write ? "write" : "read", addr));
    endtask

    task bus_read(input logic [15:0] addr, output logic [31:0] data);
      bit error;
      bus_access(addr, 1'b0, 3'd2, 32'h0, data, error);
      if (error)
        fail($sformatf("%s: read of 0x%04h ended with ERROR", test_name, addr));
    endtask

    task bus_write(input logic [15:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bus_access(addr, 1'b1, 3'd2, data, unused, error);
      if (error)
        fail($sformatf("%s: write of 0x%08h to 0x%04h ended with ERROR", test_name, data, addr));
    endtask

    task bus_check(input logic [15:0] addr, input logic [31:0] mask,
                   input logic [31:0] expected, input string what);
      logic [31:0] data;
      bus_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                       test_name, what, data, expected, mask));
    endtask

    task bus_refused(input logic [15:0] addr, input bit write, input logic [2:0] size,
                     input logic [31:0] wdata, input string what);
      logic [31:0] unused;
      bit error;
      bus_access(addr, write, size, wdata, unused, error);
      if (!error)
        fail($sformatf("%s: %s completed OKAY, expected ERROR", test_name, what));
    endtask

    task check_status(input logic [5:0] mask, input logic [5:0] expected, input string where);
      bus_check(ADDR_STATUS, {26'h0, mask}, {26'h0, expected}, {"STATUS ", where});
    endtask

    // Case loading

    task load_case(input string name);
      string dir;
      bit ok;
      case_name = name;
      case_ready = 0;
      stim_cycle = -1;
      dir = {case_root, "/", name, "/"};

      ok = file_lines_ok({dir, "config.hex"}, 16, 1);
      if (!ok)
        return;
      $readmemh({dir, "config.hex"}, case_config);
      stim_length = case_config[2];
      accepted_events = case_config[8];
      case_engines = case_config[9];
      if (stim_length < 1 || stim_length > STIM_DEPTH) begin
        fail($sformatf("%s: case %s has %0d stimulus cycles, the bench holds 1 to %0d",
                       test_name, name, stim_length, STIM_DEPTH));
        return;
      end
      if (accepted_events > MAX_EVENTS) begin
        fail($sformatf("%s: case %s has %0d events, the bench holds %0d", test_name, name,
                       accepted_events, MAX_EVENTS));
        return;
      end

      ok = file_lines_ok({dir, "config.hex"}, 16 + 2 * accepted_events, 1);
      ok &= file_lines_ok({dir, "noise.hex"}, 256, 0);
      ok &= file_lines_ok({dir, "adjacency.hex"}, 1024, 0);
      ok &= file_lines_ok({dir, "stim.hex"}, stim_length, 0);
      ok &= file_lines_ok({dir, "expect.hex"}, stim_length + TAIL_CYCLES, 0);
      if (!ok)
        return;
      $readmemh({dir, "noise.hex"}, noise_words);
      $readmemh({dir, "adjacency.hex"}, adjacency_words);
      $readmemh({dir, "stim.hex"}, stim_words, 0, stim_length - 1);
      $readmemh({dir, "expect.hex"}, expect_words, 0, stim_length + TAIL_CYCLES - 1);

      for (int k = 0; k < accepted_events; k++) begin
        event_start[k] = case_config[16 + k];
        event_expanded[k] = case_config[16 + accepted_events + k];
        if (event_start[k] < 0 || event_start[k] + 256 > stim_length) begin
          fail($sformatf("%s: case %s event %0d starts at cycle %0d, outside the stimulus",
                         test_name, name, k, event_start[k]));
          return;
        end
      end
      case_ready = 1;
      note($sformatf("case %s: %0d cycles, %0d accepted events, made for %0d engines",
                     name, stim_length, accepted_events, case_engines));
    endtask

    // Table load and enable

    task check_engines();
      logic [31:0] data;
      bus_read(ADDR_CONFIG, data);
      if (data[2:0] < 3 || data[2:0] > 5)
        fail($sformatf("%s: CONFIG.ENGINES is %0d, outside 3 to 5", test_name, data[2:0]));
      if (case_ready && int'(data[2:0]) != case_engines)
        fail($sformatf("%s: case %s was made for %0d engines but CONFIG.ENGINES is %0d",
                       test_name, case_name, case_engines, data[2:0]));
    endtask

    // Posted writes, lower half first: the upper half commits the word
    task write_table_word(input logic [15:0] base, input int index, input logic [63:0] word);
      u_ahb.posted_write(base + 16'(8 * index), word[31:0]);
      u_ahb.posted_write(base + 16'(8 * index + 4), word[63:32]);
    endtask

    task check_table_word(input logic [15:0] base, input int index,
                          input logic [63:0] expected, input string what);
      logic [31:0] low;
      logic [31:0] high;
      bus_read(base + 16'(8 * index), low);
      bus_read(base + 16'(8 * index + 4), high);
      if ({high, low} !== expected)
        fail($sformatf("%s: %s word %0d reads 0x%016h, expected 0x%016h",
                       test_name, what, index, {high, low}, expected));
    endtask

    task load_tables();
      bus_write(ADDR_SEED_THR, case_config[0]);
      bus_write(ADDR_GROW_THR, case_config[1]);
      for (int i = 0; i < 256; i++)
        write_table_word(NOISE_BASE, i, noise_words[i]);
      for (int t = 0; t < 1024; t++)
        write_table_word(ADJACENCY_BASE, t, adjacency_words[t]);

      // Spot check both adjacency macros and the noise table
      check_table_word(NOISE_BASE, 0, noise_words[0], "noise");
      check_table_word(NOISE_BASE, 255, noise_words[255], "noise");
      check_table_word(ADJACENCY_BASE, 0, adjacency_words[0], "adjacency");
      check_table_word(ADJACENCY_BASE, 1023, adjacency_words[1023], "adjacency");
      check_table_word(ADJACENCY_BASE, 514, adjacency_words[514], "adjacency");
      check_table_word(ADJACENCY_BASE, 301, adjacency_words[301], "adjacency");
      bus_check(ADDR_SEED_THR, 32'hFFFF, case_config[0], "SEED_THR");
      bus_check(ADDR_GROW_THR, 32'hFFFF, case_config[1], "GROW_THR");

      bus_write(ADDR_CTRL, CTRL_TABLES_LOADED);
      check_status(6'b000011, 6'b000011, "after tables_loaded");
    endtask

    task enable_block();
      bus_write(ADDR_CTRL, CTRL_ENABLE);
      bus_check(ADDR_CTRL, 32'h7, CTRL_ENABLE, "CTRL after enable");
      check_status(6'b000011, 6'b000010, "after enable");
      repeat (4) @(posedge core_clk);
    endtask

    // Stimulus and comparison

    task drive_word(input int cycle);
      if (cycle >= 0 && cycle < stim_length) begin
        twr_drive = stim_words[cycle][65:0];
      end else begin
        twr_drive = '0;
      end
    endtask

    // Plays case cycles first..last-1 and compares clu_* in each of them. Ends in
    // the middle of cycle last-1; the caller drives the next cycle.
    task play(input int first, input int last, input bit compare = 1'b1);
      int mismatches;
      int first_bad;
      logic [67:0] want;
      logic [67:0] got;
      mismatches = 0;
      first_bad = -1;
      for (int i = first; i < last; i++) begin
        @(posedge core_clk);
        #(SKEW_NS);
        stim_cycle = i;
        if (i == virus_start_cycle)
          virus_start_ns = $realtime;
        if (i == virus_end_cycle)
          virus_end_ns = $realtime;
        drive_word(i);
        @(negedge core_clk);
        if (!compare)
          continue;
        want = expect_words[i];
        got = {1'b0, clu_valid, clu_first, clu_last, clu_data};
        if (got[66] === 1'b1)
          record_count++;
        if (got !== want) begin
          mismatches++;
          if (first_bad < 0)
            first_bad = i;
          if (mismatches <= 6)
            $display("BENCH FAIL: %s cycle %0d: expected valid %b first %b last %b %s, got valid %b first %b last %b %s (data %h)",
                     case_name, i, want[66], want[65], want[64], record_text(want[63:0]),
                     got[66], got[65], got[64], record_text(got[63:0]), got[63:0]);
        end
      end
      if (compare)
        compared_cycles += last - first;
      if (mismatches > 0)
        fail($sformatf("%s: case %s, %0d of %0d cycles differ from expect.hex, first at cycle %0d",
                       test_name, case_name, mismatches, last - first, first_bad));
    endtask

    task play_whole_case();
      play(0, stim_length + TAIL_CYCLES);
      @(posedge core_clk);
      #(SKEW_NS);
      drive_word(-1);
    endtask

    task watch_expanded();
      logic [31:0] data;
      for (int k = 0; k < accepted_events; k++) begin
        wait (stim_cycle >= event_start[k] + 540);
        bus_read(ADDR_EXPANDED, data);
        expanded_seen[k] = data;
        if (data !== event_expanded[k])
          fail($sformatf("%s: EXPANDED after the window of event %0d (start cycle %0d) is %0d, expected %0d",
                         test_name, k, event_start[k], data, event_expanded[k]));
      end
    endtask

    task check_counters(input string where, input bit with_expanded);
      bus_check(ADDR_EVENTS, 32'hFFFF_FFFF, case_config[3], {"EVENTS ", where});
      bus_check(ADDR_DROPPED, 32'hFFFF_FFFF, case_config[4], {"DROPPED ", where});
      bus_check(ADDR_RECORDS, 32'hFFFF_FFFF, case_config[5], {"RECORDS ", where});
      bus_check(ADDR_TRUNCATED, 32'hFFFF_FFFF, case_config[6], {"TRUNCATED ", where});
      bus_check(ADDR_UNISSUED, 32'hFFFF_FFFF, case_config[7], {"UNISSUED ", where});
      if (with_expanded && accepted_events > 0)
        bus_check(ADDR_EXPANDED, 32'hFFFF_FFFF, event_expanded[accepted_events - 1], {"EXPANDED ", where});
    endtask

    task check_counters_clear(input string where);
      bus_check(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, {"EVENTS ", where});
      bus_check(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, {"DROPPED ", where});
      bus_check(ADDR_RECORDS, 32'hFFFF_FFFF, 32'h0, {"RECORDS ", where});
      bus_check(ADDR_TRUNCATED, 32'hFFFF_FFFF, 32'h0, {"TRUNCATED ", where});
      bus_check(ADDR_UNISSUED, 32'hFFFF_FFFF, 32'h0, {"UNISSUED ", where});
    endtask

    // A well-formed copy of the case's first event, then idle, with the output held quiet
    task ignored_event(input string where);
      int source;
      source = accepted_events > 0 ? event_start[0] : 0;
      quiet_check = 1;
      for (int i = 0; i < 256 + TAIL_CYCLES; i++) begin
        if (i > 0) begin
          @(posedge core_clk);
          #(SKEW_NS);
        end
        drive_word(i < 256 ? source + i : -1);
      end
      @(posedge core_clk);
      #(SKEW_NS);
      drive_word(-1);
      repeat (4) @(posedge core_clk);
      quiet_check = 0;
      bus_check(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, {"EVENTS ", where});
      bus_check(ADDR_DROPPED, 32'hFFFF_FFFF, 32'h0, {"DROPPED ", where});
      bus_check(ADDR_RECORDS, 32'hFFFF_FFFF, 32'h0, {"RECORDS ", where});
      check_status(6'b100001, 6'b000001, where);
    endtask

    // JTAG sequences

    task jtag_ir(input logic [3:0] instruction, output logic [3:0] captured);
      logic [63:0] out;
      u_jtag.run(JTAG_IR, 4, {60'h0, instruction}, out);
      captured = out[3:0];
    endtask

    task jtag_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
      u_jtag.run(JTAG_DR, length, data, captured);
    endtask

    task jtag_idle(input int cycles);
      logic [63:0] unused;
      u_jtag.run(JTAG_IDLE, cycles, 64'h0, unused);
    endtask

    // From Test-Logic-Reset: the first TMS bit goes to Run-Test/Idle, then IDCODE is shifted
    task check_idcode_from_reset(input string where);
      logic [63:0] captured;
      jtag_idle(1);
      jtag_dr(32, 64'h0, captured);
      if (captured[31:0] !== JTAG_IDCODE)
        fail($sformatf("%s: IDCODE %s reads 0x%08h, expected 0x%08h", test_name, where,
                       captured[31:0], JTAG_IDCODE));
    endtask

    task check_instruction(input logic [3:0] instruction, input string where);
      logic [3:0] captured;
      jtag_ir(instruction, captured);
      if (captured[1:0] !== 2'b01)
        fail($sformatf("%s: IR capture %s is %b, expected xx01", test_name, where, captured));
    endtask

    task check_bypass(input logic [3:0] instruction, input string where);
      logic [63:0] captured;
      logic [15:0] pattern;
      pattern = 16'hB4E1;
      check_instruction(instruction, where);
      jtag_dr(17, {47'h0, 1'b0, pattern}, captured);
      if (captured[16:0] !== {pattern, 1'b0})
        fail($sformatf("%s: bypass %s returns 0x%05h, expected 0x%05h", test_name, where,
                       captured[16:0], {pattern, 1'b0}));
    endtask

    task bist_start();
      logic [3:0] unused_ir;
      logic [63:0] unused_dr;
      jtag_ir(IR_MBIST_CTRL, unused_ir);
      jtag_dr(2, 64'h1, unused_dr);
    endtask

    task bist_status(output logic [18:0] status);
      logic [3:0] unused_ir;
      logic [63:0] captured;
      jtag_ir(IR_MBIST_STATUS, unused_ir);
      jtag_dr(19, 64'h0, captured);
      status = captured[18:0];
    endtask

    // Reset sequences

    task reset_all();
      core_rst_drive = 1'b0;
      hresetn_drive = 1'b0;
      trst_drive = 1'b0;
      fork
        begin
          repeat (8) @(posedge core_clk);
          #(SKEW_NS) core_rst_drive = 1'b1;
        end
        begin
          repeat (4) @(posedge hclk);
          #(SKEW_NS) hresetn_drive = 1'b1;
        end
        begin
          repeat (2) @(posedge tck);
          #(SKEW_NS) trst_drive = 1'b1;
        end
      join
      repeat (6) @(posedge hclk);
    endtask

    // Write with a core reset pulse of one core cycle placed between two hclk edges,
    // after delay data-phase cycles
    task write_with_core_pulse(input logic [15:0] addr, input logic [31:0] data,
                               input int delay, output bit pulsed, output bit error);
      bit hung;
      bit done;
      logic [31:0] rdata;
      pulsed = 0;
      error = 0;
      done = 0;
      u_ahb.drain();
      u_ahb.start(1'b0, addr, 1'b1, 3'd2, data, hung);
      if (hung) begin
        fail($sformatf("%s: write of 0x%04h never left its address phase", test_name, addr));
        u_ahb.abort();
        return;
      end
      for (int k = 0; k < delay && !done; k++)
        u_ahb.step(done, error, rdata);
      if (done)
        return;
      #(SKEW_NS);
      if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) begin
        pulsed = 1;
        fork
          begin
            @(posedge core_clk);
            #(SKEW_NS / 2.0);
            pulse_ns = $realtime;
            core_rst_drive = 1'b0;
            @(posedge core_clk);
            #(SKEW_NS / 2.0);
            core_rst_drive = 1'b1;
          end
        join_none
      end
      u_ahb.finish(rdata, error, hung);
      finish_ns = hreadyout_rise_ns;
      if (hung)
        fail($sformatf("%s: write interrupted by a core reset pulse never completed", test_name));
    endtask

    // hresetn during an access after delay data-phase cycles, then another access placed
    // in the first hclk cycle after the release
    task access_with_bus_reset(input logic [15:0] addr, input bit write, input logic [31:0] data,
                               input int delay, input logic [15:0] next_addr, input bit next_write,
                               input logic [31:0] next_data, input logic [31:0] next_mask,
                               input string what);
      bit hung;
      bit done;
      bit error;
      logic [31:0] rdata;
      done = 0;
      u_ahb.drain();
      u_ahb.start(1'b0, addr, write, 3'd2, data, hung);
      for (int k = 0; k < delay && !done && !hung; k++)
        u_ahb.step(done, error, rdata);
      #2;
      hresetn_drive = 1'b0;
      u_ahb.abort();
      repeat (3) @(posedge hclk);
      #(SKEW_NS);
      hresetn_drive = 1'b1;
      u_ahb.access(1'b1, next_addr, next_write, 3'd2, next_data, rdata, error, hung);
      if (hung)
        fail($sformatf("%s: first access after hresetn (%s) never completed", test_name, what));
      else if (error)
        fail($sformatf("%s: first access after hresetn (%s) ended with ERROR", test_name, what));
      else if (!next_write && (rdata & next_mask) !== (next_data & next_mask))
        fail($sformatf("%s: first access after hresetn (%s) read 0x%08h, expected 0x%08h",
                       test_name, what, rdata, next_data));
    endtask

    // Runs

    // Model cases: every output cycle, EXPANDED after every window and the counters
    task run_case(input string name);
      load_case(name);
      if (!case_ready)
        return;
      check_engines();
      load_tables();
      enable_block();
      if (name == "virus") begin
        if (accepted_events < 2) begin
          fail($sformatf("%s: the virus case needs at least two events, it has %0d", test_name, accepted_events));
        end else begin
          virus_start_cycle = event_start[1] + 264;
          virus_end_cycle = event_start[accepted_events - 1] + 520;
        end
      end
      fork
        play_whole_case();
        watch_expanded();
      join
      check_counters("at the end of the case", 1'b1);
      check_status(6'b100011, 6'b000010, "at the end of the case");
      if (name == "dense" && record_count != 32)
        fail($sformatf("%s: the dense event sent %0d records, all 32 clusters must be reported",
                       test_name, record_count));
      if (name == "virus" && accepted_events >= 2)
        virus_figures();
    endtask

    task virus_figures();
      logic [31:0] data;
      real sum;
      real mean;
      real peak;
      int engines;
      int lanes;
      sum = 0.0;
      for (int k = 1; k < accepted_events; k++)
        sum += real'(expanded_seen[k]);
      mean = sum / real'(accepted_events - 1);
      bus_read(ADDR_CONFIG, data);
      engines = int'(data[2:0]);
      lanes = 2 * engines < 8 ? 2 * engines : 8;
      peak = real'(lanes * 256) / 6.0;
      $display("FIGURE towers_per_window %0.2f", mean);
      $display("FIGURE peak_towers_per_window %0.2f", peak);
      $display("FIGURE virus_start_ns %0.3f", virus_start_ns);
      $display("FIGURE virus_end_ns %0.3f", virus_end_ns);
      note($sformatf("sustained %0.1f%% of peak over events 2 to %0d", 100.0 * mean / peak, accepted_events));
    endtask

    // Core reset in the middle of an event's record output, then the block from scratch
    task run_core_reset();
      int reset_cycle;
      int pulses;
      bit pulsed;
      bit error;
      load_case("basic");
      if (!case_ready)
        return;
      check_engines();

      // The traffic before the reset only has to keep the block busy and sending,
      // so the adjacency table is not loaded for it and its output is not compared.
      // The case is replayed in full after the reload below.
      bus_write(ADDR_SEED_THR, case_config[0]);
      bus_write(ADDR_GROW_THR, case_config[1]);
      for (int i = 0; i < 256; i++)
        write_table_word(NOISE_BASE, i, noise_words[i]);
      bus_write(ADDR_CTRL, CTRL_TABLES_LOADED);
      enable_block();

      // The reset falls in a cycle whose record was registered at its start edge, so
      // clu_* must clear without a clock edge. Records begin in cycle 560.
      reset_cycle = event_start[0] + 561;
      play(0, reset_cycle, 1'b0);
      while (!(clu_valid === 1'b1 && clu_last === 1'b0) && reset_cycle < event_start[0] + 592) begin
        play(reset_cycle, reset_cycle + 1, 1'b0);
        reset_cycle++;
      end
      if (reset_cycle >= event_start[0] + 592)
        fail($sformatf("%s: the first event sent no two records in a row, so the core reset missed the record output",
                       test_name));
      note($sformatf("core reset in cycle %0d of the first event, after a record that is not the last",
                     reset_cycle - event_start[0]));

      // Assert in cycle reset_cycle, towers still arriving, and release after 40 cycles
      fork
        begin
          for (int i = reset_cycle; i < reset_cycle + 40; i++) begin
            @(posedge core_clk);
            #(SKEW_NS);
            drive_word(i);
            if (i == reset_cycle) begin
              core_rst_drive = 1'b0;
              quiet_check = 1;
            end
          end
        end
        begin
          @(posedge core_clk);
          repeat (6) @(posedge hclk);
          bus_refused(ADDR_ID, 1'b0, 3'd2, 32'h0, "read of ID during core reset");
        end
      join

      // First core cycle after the release carries the start of an event
      @(posedge core_clk);
      #(SKEW_NS);
      core_rst_drive = 1'b1;
      fork
        ignored_event("after core reset, with an event from the first cycle");

        // The hclk side may still see the reset, so ERROR is allowed here, but a
        // completed read must return the reset value
        begin
          logic [31:0] status;
          bit refused;
          bit hung;
          u_ahb.access(1'b0, ADDR_STATUS, 1'b0, 3'd2, 32'h0, status, refused, hung);
          if (hung || (!refused && status[5:0] !== 6'b000001))
            fail($sformatf("%s: STATUS read in the first hclk cycle after core reset: hung %b error %b data 0x%08h",
                           test_name, hung, refused, status));
        end
      join

      check_status(6'b111111, 6'b000001, "after core reset");
      bus_check(ADDR_CTRL, 32'h7, 32'h0, "CTRL after core reset");
      bus_check(ADDR_SEED_THR, 32'hFFFF, 32'hFFFF, "SEED_THR after core reset");
      bus_check(ADDR_GROW_THR, 32'hFFFF, 32'hFFFF, "GROW_THR after core reset");
      check_counters_clear("after core reset");
      bus_refused(ADDR_CTRL, 1'b1, 3'd2, CTRL_ENABLE, "enable after core reset (tables invalid)");
      bus_check(ADDR_CTRL, 32'h7, 32'h0, "CTRL after refused enable");

      // Short core reset pulses at successive points of a write
      pulses = 0;
      for (int delay = 0; delay < 8; delay++) begin
        write_with_core_pulse(ADDR_SEED_THR, 32'h1000 + delay, delay, pulsed, error);
        if (!pulsed)
          break;
        pulses++;
        // A pulse that starts in the last 41 ns before ahb_hreadyout rises comes after the
        // acknowledge was sampled, so the write may complete OKAY; the reset then restores it.
        if (!error && finish_ns - pulse_ns > RESET_OKAY_WINDOW_NS)
          fail($sformatf("%s: write with a core reset pulse at %0.1f ns, after %0d wait cycles, completed OKAY, %0.1f ns before ahb_hreadyout rose",
                         test_name, pulse_ns, delay, finish_ns - pulse_ns));
        bus_check(ADDR_SEED_THR, 32'hFFFF, 32'hFFFF, $sformatf("SEED_THR after pulse %0d", delay));
        bus_check(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, $sformatf("ID after pulse %0d", delay));
        bus_write(ADDR_GROW_THR, 32'h2000 + delay);
        bus_check(ADDR_GROW_THR, 32'hFFFF, 32'h2000 + delay, $sformatf("GROW_THR after pulse %0d", delay));
        check_status(6'b000010, 6'b000000, $sformatf("after pulse %0d", delay));
      end
      if (pulses < 2)
        fail($sformatf("%s: only %0d core reset pulses fell inside a write", test_name, pulses));
      note($sformatf("%0d core reset pulses placed inside a write", pulses));

      // Reload, and reset the core again while the first event is being ingested, towers still
      // arriving. The reset falls after 29 words have reached the banks, which leaves every bank
      // part way round its ingest buffer. Then the virus case, which classes every tower, must
      // run from a reload.
      load_tables();
      enable_block();
      reset_cycle = event_start[0] + 35;
      play(0, reset_cycle);
      for (int i = reset_cycle; i < reset_cycle + 20; i++) begin
        @(posedge core_clk);
        #(SKEW_NS);
        drive_word(i);
        if (i == reset_cycle) begin
          core_rst_drive = 1'b0;
          quiet_check = 1;
        end
      end
      @(posedge core_clk);
      #(SKEW_NS);
      core_rst_drive = 1'b1;
      drive_word(-1);
      repeat (4) @(posedge core_clk);
      quiet_check = 0;
      check_counters_clear("after core reset during ingest");
      load_case("virus");
      if (!case_ready)
        return;
      load_tables();
      enable_block();
      fork
        play_whole_case();
        watch_expanded();
      join
      check_counters("after core reset during ingest and reload", 1'b1);
    endtask

    // Power-up values, address decoding and table staging on an idle block
    task idle_register_checks();
      bus_check(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID");
      bus_check(ADDR_CTRL, 32'h7, 32'h0, "CTRL after reset");
      check_status(6'b111111, 6'b000001, "after reset");
      bus_check(ADDR_SEED_THR, 32'hFFFF, 32'hFFFF, "SEED_THR after reset");
      bus_check(ADDR_GROW_THR, 32'hFFFF, 32'hFFFF, "GROW_THR after reset");
      check_counters_clear("after reset");
      bus_check(ADDR_EXPANDED, 32'hFFFF_FFFF, 32'h0, "EXPANDED after reset");

      // Decoding
      bus_refused(ADDR_ID, 1'b0, 3'd0, 32'h0, "byte read of ID");
      bus_refused(ADDR_ID, 1'b0, 3'd1, 32'h0, "halfword read of ID");
      bus_refused(ADDR_ID + 16'h2, 1'b0, 3'd2, 32'h0, "unaligned word read");
      bus_refused(ADDR_SEED_THR, 1'b1, 3'd1, 32'h0123, "halfword write of SEED_THR");
      bus_refused(ADDR_SEED_THR + 16'h1, 1'b1, 3'd2, 32'h0123, "unaligned write of SEED_THR");
      bus_check(ADDR_SEED_THR, 32'hFFFF, 32'hFFFF, "SEED_THR after refused writes");
      begin
        logic [15:0] unmapped [10];
        unmapped = '{16'h0018, 16'h001C, 16'h0038, 16'h0100, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h4000, 16'h8000, 16'hFFFC};
        foreach (unmapped[i])
          bus_refused(unmapped[i], 1'b0, 3'd2, 32'h0, $sformatf("read of unmapped 0x%04h", unmapped[i]));
        bus_refused(16'h0018, 1'b1, 3'd2, 32'h1, "write of unmapped 0x0018");
      end

      // Enable needs valid tables
      bus_refused(ADDR_CTRL, 1'b1, 3'd2, CTRL_ENABLE, "enable with tables invalid");
      bus_check(ADDR_CTRL, 32'h7, 32'h0, "CTRL after refused enable");
      check_status(6'b000011, 6'b000001, "after refused enable");

      // The upper half commits a table word, the lower half read latches the upper half
      write_table_word(NOISE_BASE, 7, 64'h0123_4567_89AB_CDEF);
      check_table_word(NOISE_BASE, 7, 64'h0123_4567_89AB_CDEF, "noise");
      bus_write(NOISE_BASE + 16'(8 * 7), 32'h1111_2222);
      check_table_word(NOISE_BASE, 7, 64'h0123_4567_89AB_CDEF, "noise after a lower half only");
      bus_write(NOISE_BASE + 16'(8 * 7 + 4), 32'h3333_4444);
      check_table_word(NOISE_BASE, 7, 64'h3333_4444_1111_2222, "noise after the upper half");
      write_table_word(ADJACENCY_BASE, 1022, 64'h0ABC_DEF0_1234_5678);
      write_table_word(ADJACENCY_BASE, 1023, 64'h0FED_CBA9_8765_4321);
      check_table_word(ADJACENCY_BASE, 1022, 64'h0ABC_DEF0_1234_5678, "adjacency");
      check_table_word(ADJACENCY_BASE, 1023, 64'h0FED_CBA9_8765_4321, "adjacency");
      bus_check(NOISE_BASE + 16'(8 * 7), 32'hFFFF_FFFF, 32'h1111_2222, "noise word 7 low half");
      bus_check(ADJACENCY_BASE + 16'(8 * 1023), 32'hFFFF_FFFF, 32'h8765_4321, "adjacency word 1023 low half");
      bus_check(ADJACENCY_BASE + 16'(8 * 1023 + 4), 32'hFFFF_FFFF, 32'h0FED_CBA9,
                "upper half held from the last lower-half read");
    endtask

    // TAP after its power-up reset: IDCODE from Test-Logic-Reset, IR capture, bypass
    task tap_checks();
      logic [63:0] captured;
      check_idcode_from_reset("after power-up reset");
      check_bypass(IR_BYPASS, "BYPASS");
      check_bypass(IR_UNUSED, "unused code");
      check_instruction(IR_IDCODE, "IDCODE");
      jtag_dr(32, 64'h0, captured);
      if (captured[31:0] !== JTAG_IDCODE)
        fail($sformatf("%s: IDCODE after loading the instruction reads 0x%08h", test_name, captured[31:0]));
    endtask

    // Memory BIST through the TAP on an idle block. The run clears tables_valid,
    // so tables_loaded is set first to see it fall.
    task bist_run();
      logic [18:0] status;
      logic [31:0] data;
      int polls;
      real start_ns;
      real cycles;
      int noise_words_checked [2] = '{0, 255};
      int adjacency_words_checked [4] = '{0, 301, 514, 1023};

      // Zero words in the noise table and in both adjacency macros
      foreach (noise_words_checked[i])
        write_table_word(NOISE_BASE, noise_words_checked[i], 64'h0);
      foreach (adjacency_words_checked[i])
        write_table_word(ADJACENCY_BASE, adjacency_words_checked[i], 64'h0);

      bus_write(ADDR_CTRL, CTRL_TABLES_LOADED);
      check_status(6'b011111, 6'b000011, "before BIST");
      start_ns = $realtime;
      bist_start();
      polls = 0;
      forever begin
        bus_read(ADDR_STATUS, data);
        if (data[STATUS_BIST_BUSY] === 1'b1 || data[STATUS_BIST_DONE] === 1'b1)
          break;
        polls++;
        if (polls > 200) begin
          fail($sformatf("%s: STATUS.bist_busy never rose after a BIST start", test_name));
          break;
        end
      end
      if (data[STATUS_BIST_BUSY] === 1'b1) begin
        if (data[STATUS_IDLE] !== 1'b0)
          fail($sformatf("%s: STATUS.idle is 1 during a BIST run", test_name));
        bus_refused(ADDR_CTRL, 1'b1, 3'd2, CTRL_ENABLE, "enable during BIST");
        bus_refused(NOISE_BASE + 16'h10, 1'b0, 3'd2, 32'h0, "noise table read during BIST");
        bus_refused(ADDR_SEED_THR, 1'b1, 3'd2, 32'h10, "SEED_THR write during BIST");
      end else begin
        fail($sformatf("%s: BIST finished before STATUS showed it busy", test_name));
      end

      polls = 0;
      forever begin
        jtag_idle(20);
        bist_status(status);
        if (status[17] === 1'b1)
          break;
        polls++;
        if (polls > 400) begin
          fail($sformatf("%s: MBIST_STATUS.done never rose", test_name));
          break;
        end
      end
      note($sformatf("BIST done after %0d status polls", polls));

      // The start command was still being shifted at start_ns, so this span is longer than the run
      cycles = ($realtime - start_ns) / core_period_ns;
      if (status[17] === 1'b1 && cycles < real'(BIST_MIN_CYCLES))
        fail($sformatf("%s: MBIST_STATUS showed done %0.0f core cycles after the start, a full March C- run takes %0d or more",
                       test_name, cycles, BIST_MIN_CYCLES));
      note($sformatf("BIST done seen %0.0f core cycles after the start", cycles));
      if (status[18:16] !== 3'b010 || status[15:0] !== 16'h0)
        fail($sformatf("%s: MBIST_STATUS at the end: refused %b done %b busy %b fail 0x%04h",
                       test_name, status[18], status[17], status[16], status[15:0]));
      check_status(6'b111111, 6'b001001, "after BIST");
      bus_check(ADDR_CTRL, 32'h7, 32'h0, "CTRL after BIST");
      bus_refused(ADDR_CTRL, 1'b1, 3'd2, CTRL_ENABLE, "enable after BIST (tables invalid)");

      // March C- ends the all-one background with down r1,w0, so a whole run leaves
      // every word of every memory all ones. A run that never reached the memories
      // leaves the zero words above, and with no fail bit set it would pass otherwise.
      foreach (noise_words_checked[i])
        check_table_word(NOISE_BASE, noise_words_checked[i], '1, "noise after BIST");
      foreach (adjacency_words_checked[i])
        check_table_word(ADJACENCY_BASE, adjacency_words_checked[i], '1, "adjacency after BIST");
    endtask

    // One access of the register traffic that meets the BIST starts. None of them is a
    // table access or a CTRL write, so none may refuse a start.
    task start_traffic_access(input int kind);
      case (kind)
        0: bus_check(ADDR_STATUS, 32'h22, 32'h0, "STATUS among BIST starts");
        1: bus_check(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID among BIST starts");
        2: bus_check(ADDR_CTRL, 32'h7, 32'h0, "CTRL among BIST starts");
        3: bus_check(ADDR_SEED_THR, 32'hFFFF, 32'hFFFF, "SEED_THR among BIST starts");
        4: bus_refused(ADDR_ID, 1'b1, 3'd2, 32'h0, "ID write among BIST starts");
        default: bus_check(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS among BIST starts");
      endcase
    endtask

    // BIST starts on an idle block while the bus repeats one register access. Each
    // start is aborted at once and must show as taken. For each kind of access the
    // traffic begins 0 to 7 hclk cycles into the TAP sequence. An access takes 7 or 8
    // cycles here, so the decisions of the accesses walk across the start's own.
    task bist_starts_in_register_traffic();
      logic [3:0] unused_ir;
      logic [63:0] captured;
      logic [18:0] status;
      bit traffic_done;
      int refused;
      int polls;

      refused = 0;
      for (int start = 0; start < BIST_SWEEP_STARTS; start++) begin
        jtag_ir(IR_MBIST_CTRL, unused_ir);
        @(posedge tck);
        traffic_done = 0;
        fork
          begin
            repeat (start % BIST_SWEEP_OFFSETS) @(posedge hclk);
            while (!traffic_done)
              start_traffic_access(start / BIST_SWEEP_OFFSETS);
          end
          begin
            jtag_idle(2);
            jtag_dr(2, 64'h1, captured);
            jtag_idle(2);
            traffic_done = 1;
          end
        join

        // Abort, then wait for busy to clear
        jtag_dr(2, 64'h2, captured);
        jtag_ir(IR_MBIST_STATUS, unused_ir);
        polls = 0;
        do begin
          jtag_dr(19, 64'h0, captured);
          status = captured[18:0];
          polls++;
        end while (status[16] !== 1'b0 && polls < 20);

        // An accepted start clears refused and done, and an aborted run sets no done
        if (status[18] === 1'b1)
          refused++;
        if (status[18:16] !== 3'b000 || status[15:0] !== 16'h0)
          fail($sformatf("%s: BIST start %0d among register accesses (offset %0d hclk): refused %b done %b busy %b fail 0x%04h after the abort, expected all clear",
                         test_name, start, start % BIST_SWEEP_OFFSETS, status[18], status[17], status[16],
                         status[15:0]));
      end
      note($sformatf("%0d BIST starts among register accesses, %0d refused", BIST_SWEEP_STARTS, refused));
    endtask

    // A BIST start while an event is in flight is refused, then trst_n falls in the
    // middle of a DR shift and the TAP is driven from the first edge after it
    task tap_in_traffic();
      logic [18:0] status;
      logic [3:0] unused_ir;
      logic [63:0] unused_dr;
      bist_start();
      jtag_idle(10);
      bist_status(status);
      if (status[18] !== 1'b1 || status[16] !== 1'b0 || status[15:0] !== 16'h0)
        fail($sformatf("%s: MBIST_STATUS after a start while busy is refused %b busy %b fail 0x%04h, expected refused only",
                       test_name, status[18], status[16], status[15:0]));
      check_status(6'b110111, 6'b100010, "after a refused BIST start");

      jtag_ir(IR_MBIST_STATUS, unused_ir);
      u_jtag.run(JTAG_DR_PARTIAL, 7, 64'h5A, unused_dr);
      #3;
      trst_drive = 1'b0;
      repeat (3) @(posedge tck);
      #(SKEW_NS);
      trst_drive = 1'b1;
      check_idcode_from_reset("from the first edge after trst_n");
      check_bypass(IR_BYPASS, "BYPASS after trst_n");
    endtask

    // hresetn with the bus idle and with a read or a write in flight, each followed by
    // an access in the first hclk cycle after the release
    task bus_resets_in_traffic();
      logic [31:0] rdata;
      bit error;
      bit hung;

      u_ahb.drain();
      @(posedge hclk);
      #2;
      hresetn_drive = 1'b0;
      repeat (3) @(posedge hclk);
      #(SKEW_NS);
      hresetn_drive = 1'b1;
      u_ahb.access(1'b1, ADDR_ID, 1'b0, 3'd2, 32'h0, rdata, error, hung);
      if (hung || error || rdata !== BLOCK_ID)
        fail($sformatf("%s: ID read in the first cycle after hresetn: hung %b error %b data 0x%08h",
                       test_name, hung, error, rdata));

      for (int delay = 0; delay < 4; delay++)
        access_with_bus_reset(ADDR_EVENTS, 1'b0, 32'h0, delay, ADDR_SEED_THR, 1'b0, case_config[0],
                              32'hFFFF, $sformatf("SEED_THR read after a read, delay %0d", delay));
      for (int delay = 0; delay < 4; delay++)
        access_with_bus_reset(ADDR_CTRL, 1'b1, CTRL_ENABLE, delay, ADDR_CTRL, 1'b1, CTRL_ENABLE,
                              32'h0, $sformatf("CTRL write after a write, delay %0d", delay));

      // Each access gets its own answer
      bus_check(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID after bus resets");
      bus_check(ADDR_GROW_THR, 32'hFFFF, case_config[1], "GROW_THR after bus resets");
      bus_check(ADDR_CONFIG, 32'h7, case_engines, "CONFIG after bus resets");
      bus_check(ADDR_SEED_THR, 32'hFFFF, case_config[0], "SEED_THR after bus resets");
      bus_check(ADDR_CTRL, 32'h7, CTRL_ENABLE, "CTRL after bus resets");
      check_status(6'b100011, 6'b100010, "after bus resets");
    endtask

    // Table, threshold and tables_loaded accesses while an event is in flight
    task collisions_in_traffic();
      check_status(6'b100011, 6'b100010, "during an event");
      // A lower-half write only loads the staging register, so it completes at once
      bus_write(NOISE_BASE + 16'(8 * 3), 32'hDEAD_BEEF);
      bus_refused(NOISE_BASE + 16'(8 * 3 + 4), 1'b1, 3'd2, 32'hDEAD_BEEF, "noise upper-half write while busy");
      bus_refused(NOISE_BASE + 16'(8 * 3), 1'b0, 3'd2, 32'h0, "noise read while busy");
      bus_refused(ADJACENCY_BASE + 16'(8 * 9 + 4), 1'b1, 3'd2, 32'h0000_0001, "adjacency upper-half write while busy");
      bus_refused(ADJACENCY_BASE + 16'(8 * 9), 1'b0, 3'd2, 32'h0, "adjacency read while busy");
      bus_refused(ADDR_SEED_THR, 1'b1, 3'd2, 32'h0000_0001, "SEED_THR write while busy");
      bus_refused(ADDR_GROW_THR, 1'b1, 3'd2, 32'h0000_0001, "GROW_THR write while busy");
      bus_refused(ADDR_CTRL, 1'b1, 3'd2, CTRL_ENABLE | CTRL_TABLES_LOADED, "tables_loaded while busy");
      bus_check(ADDR_SEED_THR, 32'hFFFF, case_config[0], "SEED_THR after a refused write");
      bus_check(ADDR_GROW_THR, 32'hFFFF, case_config[1], "GROW_THR after a refused write");
      bus_check(ADDR_CTRL, 32'h7, CTRL_ENABLE, "CTRL after refused writes");
      bus_write(ADDR_CTRL, CTRL_ENABLE);
    endtask

    // Control side: idle checks, BIST, then the basic case with a refused BIST start,
    // a TAP reset, bus resets, refused accesses and enable cleared during the last
    // event, then clear_counters and an ignored event
    task run_control();
      int disable_cycle;
      int busy_until;

      tap_checks();
      idle_register_checks();
      bist_run();
      bist_starts_in_register_traffic();

      load_case("basic");
      if (!case_ready)
        return;
      check_engines();
      load_tables();
      enable_block();

      disable_cycle = 0;
      for (int i = 0; i < stim_length; i++)
        if (stim_words[i][65:64] == 2'b11)
          disable_cycle = i + 20;
      if (accepted_events > 0 && event_start[accepted_events - 1] + 20 > disable_cycle)
        disable_cycle = event_start[accepted_events - 1] + 20;
      busy_until = accepted_events > 0 ? event_start[accepted_events - 1] + 560 : 0;

      fork
        play_whole_case();
        begin
          wait (stim_cycle >= event_start[0] + 10);
          tap_in_traffic();
          bus_resets_in_traffic();
          collisions_in_traffic();
          if (stim_cycle >= busy_until)
            fail($sformatf("%s: the checks in traffic ran until cycle %0d, past the last event (%0d)",
                           test_name, stim_cycle, busy_until));

          // Clearing enable during the last event lets it finish
          wait (stim_cycle >= disable_cycle);
          bus_write(ADDR_CTRL, 32'h0);
          bus_check(ADDR_CTRL, 32'h7, 32'h0, "CTRL after clearing enable");
          if (stim_cycle < busy_until)
            check_status(6'b000001, 6'b000000, "while the last event is still in flight");
        end
      join

      check_counters("after the case", 1'b1);
      check_status(6'b100011, 6'b000011, "after the last event");
      check_table_word(NOISE_BASE, 3, noise_words[3], "noise after refused writes");
      check_table_word(ADJACENCY_BASE, 9, adjacency_words[9], "adjacency after refused writes");

      // Clear counters
      bus_write(ADDR_CTRL, CTRL_CLEAR);
      bus_check(ADDR_CTRL, 32'h7, 32'h0, "CTRL after clear_counters");
      check_counters_clear("after clear_counters");

      // A disabled block ignores a well-formed event
      ignored_event("with enable clear");
      bus_write(ADDR_SEED_THR, case_config[0] ^ 32'h1);
      bus_check(ADDR_SEED_THR, 32'hFFFF, case_config[0] ^ 32'h1, "SEED_THR written while idle");
    endtask

  endclass

  Bench bench = new;

  // Main

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    void'($value$plusargs("cases=%s", case_root));
    test_name = test;
    for (int k = 0; k < MAX_EVENTS; k++) begin
      event_start[k] = 0;
      event_expanded[k] = 0;
      expanded_seen[k] = 0;
    end

    bench.reset_all();
    bench.bus_check(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID after reset");

    case (test)
      "basic", "virus", "dense", "lowhalf", "truncation", "malformed", "seam", "heavy",
      "steal_burst", "steal_traffic", "branching":
        bench.run_case(test);
      // The branching case follows after every reset, to keep within twelve runs
      "backlog": begin
        bench.run_case("backlog");
        bench.reset_all();
        bench.run_case("branching");
      end
      // The steal correction cases follow, each after every reset, to keep within twelve runs
      "adjacent": begin
        bench.run_case("adjacent");
        bench.reset_all();
        bench.run_case("steal_burst");
        bench.reset_all();
        bench.run_case("steal_traffic");
      end
      "core_reset":
        bench.run_core_reset();
      "control":
        bench.run_control();
      default:
        fail($sformatf("unknown test '%s'", test));
    endcase

    repeat (4) @(posedge hclk);
    if (quiet_errors > 3)
      fail($sformatf("%s: output not quiet in %0d cycles", test_name, quiet_errors));
    errors += u_ahb.protocol_errors + u_ahb.posted_failures + u_jtag.protocol_errors;
    $display("%s: %0d core cycles, %0d compared, %0d records, %0d AHB accesses, finished at %0.1f ns",
             test_name, core_cycles, compared_cycles, record_count, u_ahb.accesses, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
