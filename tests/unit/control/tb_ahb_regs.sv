// Unit testbench for topo_ahb_slave and topo_regs
`timescale 1ns / 1ps

module tb_ahb_regs;

  // Clocks and resets
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst_n = 1'b0;

  always #10.0 hclk = ~hclk;
  always #4.158 core_clk = ~core_clk;

  // AHB
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Handshake
  logic        host_req;
  logic [13:0] host_addr;
  logic        host_write;
  logic [31:0] host_wdata;
  logic [31:0] host_stage;
  logic        host_ack;
  logic        host_error;
  logic        host_busy;
  logic [63:0] host_rdata;
  logic        host_reset_pending;
  logic        host_reset_answer;

  // Core side
  logic        cfg_enable;
  logic [15:0] cfg_seed_thr;
  logic [15:0] cfg_grow_thr;
  logic        core_busy = 1'b0;
  logic        cnt_event_accepted = 1'b0;
  logic        cnt_event_dropped = 1'b0;
  logic        cnt_record = 1'b0;
  logic        cnt_truncated = 1'b0;
  logic        expanded_valid = 1'b0;
  logic [10:0] expanded_count = '0;
  logic        unissued_valid = 1'b0;
  logic [5:0]  unissued_count = '0;
  logic        tbl_req;
  logic        tbl_write;
  logic        tbl_noise;
  logic [9:0]  tbl_index;
  logic [63:0] tbl_wdata;
  logic        tbl_ack = 1'b0;
  logic [63:0] tbl_rdata = '0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_fail_any = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_idle;

  topo_ahb_slave u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .host_req   (host_req),
    .host_addr  (host_addr),
    .host_write (host_write),
    .host_wdata (host_wdata),
    .host_stage (host_stage),
    .host_ack   (host_ack),
    .host_error (host_error),
    .host_busy  (host_busy),
    .host_rdata (host_rdata),
    .host_reset_pending (host_reset_pending),
    .host_reset_answer  (host_reset_answer)
  );

  topo_regs u_regs (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .host_req           (host_req),
    .host_addr          (host_addr),
    .host_write         (host_write),
    .host_wdata         (host_wdata),
    .host_stage         (host_stage),
    .host_ack           (host_ack),
    .host_error         (host_error),
    .host_busy          (host_busy),
    .host_rdata         (host_rdata),
    .host_reset_pending (host_reset_pending),
    .host_reset_answer  (host_reset_answer),
    .cfg_enable         (cfg_enable),
    .cfg_seed_thr       (cfg_seed_thr),
    .cfg_grow_thr       (cfg_grow_thr),
    .core_busy          (core_busy),
    .cnt_event_accepted (cnt_event_accepted),
    .cnt_event_dropped  (cnt_event_dropped),
    .cnt_record         (cnt_record),
    .cnt_truncated      (cnt_truncated),
    .expanded_valid     (expanded_valid),
    .expanded_count     (expanded_count),
    .unissued_valid     (unissued_valid),
    .unissued_count     (unissued_count),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_noise          (tbl_noise),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail_any      (bist_fail_any),
    .bist_start         (bist_start),
    .bist_idle          (bist_idle)
  );

  // Bookkeeping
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

  // Table units
  // Both tables answer after a programmable delay and count what they perform.
  logic [63:0] noise_table [256];
  logic [63:0] adjacency_table [1024];
  int          table_writes = 0;
  int          table_reads = 0;
  int          table_delay = 3;
  realtime     last_table_write = 0;
  realtime     last_table_read = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      if (tbl_req && !tbl_ack) begin
        automatic int wait_cycles = table_delay;
        automatic logic was_write = tbl_write;
        automatic logic was_noise = tbl_noise;
        automatic logic [9:0] index = tbl_index;
        automatic logic [63:0] data = tbl_wdata;
        automatic bit dropped = 0;
        repeat (wait_cycles) begin
          @(posedge core_clk);
          if (!tbl_req) dropped = 1;
        end
        if (!dropped && tbl_req) begin
          // The unit performs on the edge where it still sees the request
          automatic realtime performed_at = $realtime;
          #0.5;
          if (was_write) begin
            if (was_noise) noise_table[index[7:0]] = data;
            else adjacency_table[index] = data;
            table_writes++;
            last_table_write = performed_at;
            tbl_rdata = 'x;
          end else begin
            tbl_rdata = was_noise ? noise_table[index[7:0]] : adjacency_table[index];
            table_reads++;
            last_table_read = performed_at;
          end
          tbl_ack = 1'b1;
          @(posedge core_clk);
          #0.5;
          tbl_ack = 1'b0;
        end
      end
    end
  end

  // The held request registers never move while a request is up
  logic req_before;
  always @(negedge hclk) req_before <= host_req;
  always @(host_addr or host_write or host_wdata or host_stage) begin
    if (hresetn && req_before)
      check(1'b0, "held request data changed under a raised request");
  end

  // A clear beats an increment in the same cycle
  always @(posedge core_clk) begin
    if (core_rst_n && u_regs.clear_counters) begin
      #1;
      check(u_regs.count_events_q == 0, "clear wins over a same-cycle increment");
    end
  end

  // AHB master
  // Transfers are pipelined: the next address phase is driven in the last
  // cycle of the previous data phase.
  typedef struct {
    logic        write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        resp;
    bit          protocol_ok;
    int          wait_cycles;
  } transfer_t;

  transfer_t queue [$];
  event      take_event;
  realtime   take_time = 0;
  realtime   ready_time = 0;

  task automatic drive_address(input transfer_t t);
    hsel   = 1'b1;
    htrans = t.trans;
    haddr  = t.addr;
    hwrite = t.write;
    hsize  = t.size;
  endtask

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = '0;
    hwrite = 1'b0;
  endtask

  task automatic run_queue();
    int count = queue.size();
    @(posedge hclk);
    #1;
    drive_address(queue[0]);
    do @(negedge hclk); while (!hreadyout);
    @(posedge hclk);
    take_time = $realtime;
    -> take_event;
    for (int i = 0; i < count; i++) begin
      bit saw_error_wait = 0;
      bit saw_ok_wait_after_error = 0;
      #1;
      hwdata = queue[i].write ? queue[i].wdata : 32'hDEAD_BEEF;
      if (i + 1 < count) drive_address(queue[i + 1]);
      else drive_idle();
      queue[i].wait_cycles = 0;
      queue[i].protocol_ok = 1;
      forever begin
        @(negedge hclk);
        if (hreadyout) begin
          ready_time = $realtime - 10.0;
          break;
        end
        queue[i].wait_cycles++;
        if (hresp) saw_error_wait = 1;
        else if (saw_error_wait) saw_ok_wait_after_error = 1;
        if (queue[i].wait_cycles > 2000) begin
          queue[i].protocol_ok = 0;
          break;
        end
      end
      queue[i].resp  = hresp;
      queue[i].rdata = hrdata;
      if (hresp && !saw_error_wait) queue[i].protocol_ok = 0;
      if (!hresp && saw_error_wait) queue[i].protocol_ok = 0;
      if (saw_ok_wait_after_error) queue[i].protocol_ok = 0;
      @(posedge hclk);
    end
  endtask

  function automatic transfer_t make(input logic write, input logic [15:0] addr,
                                     input logic [31:0] wdata = '0, input logic [2:0] size = 3'd2,
                                     input logic [1:0] trans = 2'b10);
    transfer_t t;
    t.write = write;
    t.addr  = addr;
    t.wdata = wdata;
    t.size  = size;
    t.trans = trans;
    t.rdata = '0;
    t.resp  = 1'b0;
    t.protocol_ok = 1;
    t.wait_cycles = 0;
    return t;
  endfunction

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output logic resp);
    queue.delete();
    queue.push_back(make(1'b1, addr, data));
    run_queue();
    check(queue[0].protocol_ok, $sformatf("write 0x%04h: response protocol", addr));
    resp = queue[0].resp;
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output logic resp);
    queue.delete();
    queue.push_back(make(1'b0, addr));
    run_queue();
    check(queue[0].protocol_ok, $sformatf("read 0x%04h: response protocol", addr));
    data = queue[0].rdata;
    resp = queue[0].resp;
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input logic error,
                              input string what);
    logic resp;
    ahb_write(addr, data, resp);
    check(resp == error, $sformatf("%s: write 0x%04h ends with %s", what, addr, error ? "ERROR" : "OKAY"));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic error,
                             input string what);
    logic resp;
    logic [31:0] data;
    ahb_read(addr, data, resp);
    check(resp == error, $sformatf("%s: read 0x%04h ends with %s", what, addr, error ? "ERROR" : "OKAY"));
    if (!error)
      check(data == value, $sformatf("%s: read 0x%04h gives %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic pulse(ref logic signal, input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #0.5;
      signal = 1'b1;
      @(posedge core_clk);
      #0.5;
      signal = 1'b0;
    end
  endtask

  task automatic reset_both();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    drive_idle();
    repeat (4) @(posedge hclk);
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b1;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  endtask

  // Register addresses
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_SEED = 16'h000C;
  localparam logic [15:0] A_GROW = 16'h0010;
  localparam logic [15:0] A_CONFIG = 16'h0014;
  localparam logic [15:0] A_EVENTS = 16'h0020;
  localparam logic [15:0] A_DROPPED = 16'h0024;
  localparam logic [15:0] A_RECORDS = 16'h0028;
  localparam logic [15:0] A_TRUNCATED = 16'h002C;
  localparam logic [15:0] A_EXPANDED = 16'h0030;
  localparam logic [15:0] A_UNISSUED = 16'h0034;

  function automatic logic [15:0] noise_addr(input int index, input bit high);
    return 16'h1000 + 16'(8 * index) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [15:0] adjacency_addr(input int index, input bit high);
    return 16'h2000 + 16'(8 * index) + (high ? 16'd4 : 16'd0);
  endfunction

  // Tests
  task automatic test_map();
    expect_read(A_ID, 32'h4E54_0001, 1'b0, "ID");
    expect_read(A_CONFIG, 32'd4, 1'b0, "CONFIG");
    expect_read(A_STATUS, 32'h0000_0001, 1'b0, "STATUS after reset");
    expect_read(A_CTRL, 32'h0, 1'b0, "CTRL after reset");
    expect_read(A_SEED, 32'h0000_FFFF, 1'b0, "SEED_THR after reset");
    expect_read(A_GROW, 32'h0000_FFFF, 1'b0, "GROW_THR after reset");
    for (int i = 0; i < 6; i++)
      expect_read(16'h0020 + 16'(4 * i), 32'h0, 1'b0, "counter after reset");
    expect_write(A_SEED, 32'hABCD_1234, 1'b0, "SEED_THR");
    expect_write(A_GROW, 32'h0000_00FF, 1'b0, "GROW_THR");
    expect_read(A_SEED, 32'h0000_1234, 1'b0, "SEED_THR keeps 16 bits");
    expect_read(A_GROW, 32'h0000_00FF, 1'b0, "GROW_THR");
    check(cfg_seed_thr == 16'h1234 && cfg_grow_thr == 16'h00FF, "thresholds reach the datapath");

    // Errors decided on the AHB side
    expect_read(16'h0018, 0, 1'b1, "unmapped");
    expect_read(16'h001C, 0, 1'b1, "unmapped");
    expect_read(16'h0038, 0, 1'b1, "unmapped");
    expect_read(16'h0040, 0, 1'b1, "unmapped");
    expect_read(16'h0800, 0, 1'b1, "unmapped");
    expect_read(16'h1800, 0, 1'b1, "beyond the noise table");
    expect_read(16'h4000, 0, 1'b1, "beyond the adjacency table");
    expect_read(16'hFFFC, 0, 1'b1, "unmapped");
    expect_read(16'h0002, 0, 1'b1, "misaligned");
    expect_write(16'h000D, 32'h1, 1'b1, "misaligned");
    begin
      queue.delete();
      queue.push_back(make(1'b0, A_ID, 0, 3'd1));
      queue.push_back(make(1'b1, A_SEED, 32'h5555, 3'd0));
      queue.push_back(make(1'b0, A_ID, 0, 3'd3));
      run_queue();
      foreach (queue[i])
        check(queue[i].protocol_ok && queue[i].resp, "size other than 32 bits ends with ERROR");
    end
    expect_read(A_SEED, 32'h0000_1234, 1'b0, "a refused write changes nothing");

    // Errors decided on the core side
    expect_write(A_ID, 32'h0, 1'b1, "ID is read-only");
    expect_write(A_STATUS, 32'h0, 1'b1, "STATUS is read-only");
    expect_write(A_CONFIG, 32'h0, 1'b1, "CONFIG is read-only");
    expect_write(A_EVENTS, 32'h0, 1'b1, "counters are read-only");
    expect_write(A_UNISSUED, 32'h0, 1'b1, "counters are read-only");
  endtask

  task automatic test_idle_and_busy_transfers();
    bit ok = 1;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = A_SEED;
    hwrite = 1'b1;
    @(posedge hclk);
    #1;
    htrans = 2'b01;
    hwdata = 32'h7777;
    for (int i = 0; i < 4; i++) begin
      @(negedge hclk);
      if (!hreadyout || hresp) ok = 0;
    end
    #1;
    drive_idle();
    check(ok, "IDLE and BUSY transfers get zero-wait OKAY");
    expect_read(A_SEED, 32'h0000_1234, 1'b0, "IDLE and BUSY transfers write nothing");
  endtask

  task automatic test_pipelined();
    queue.delete();
    queue.push_back(make(1'b1, A_SEED, 32'h0101));
    queue.push_back(make(1'b0, A_SEED));
    queue.push_back(make(1'b1, A_GROW, 32'h0202));
    queue.push_back(make(1'b0, 16'h0018));
    queue.push_back(make(1'b0, A_GROW));
    queue.push_back(make(1'b0, A_ID));
    run_queue();
    check(queue[0].protocol_ok && !queue[0].resp, "pipelined write");
    check(queue[1].protocol_ok && !queue[1].resp && queue[1].rdata == 32'h0101, "pipelined read after write");
    check(queue[2].protocol_ok && !queue[2].resp, "pipelined write");
    check(queue[3].protocol_ok && queue[3].resp, "pipelined unmapped read ends with ERROR");
    check(queue[4].protocol_ok && !queue[4].resp && queue[4].rdata == 32'h0202, "pipelined read after ERROR");
    check(queue[5].protocol_ok && !queue[5].resp && queue[5].rdata == 32'h4E54_0001, "pipelined ID read");
    foreach (queue[i])
      check(queue[i].wait_cycles >= 1, "every access waits for the core");
    $display("wait states: register write %0d, register read %0d, refused %0d",
             queue[0].wait_cycles, queue[5].wait_cycles, queue[3].wait_cycles);
  endtask

  task automatic test_tables();
    int writes_before;
    int reads_before;
    logic resp;
    logic [31:0] data;

    // Noise word 5 and adjacency word 1000
    writes_before = table_writes;
    expect_write(noise_addr(5, 0), 32'h1111_2222, 1'b0, "noise low half");
    check(table_writes == writes_before, "a low-half write only stages");
    expect_write(noise_addr(5, 1), 32'h3333_4444, 1'b0, "noise high half");
    check(table_writes == writes_before + 1, "a high-half write commits once");
    check(noise_table[5] == 64'h3333_4444_1111_2222, "noise word 5 holds both halves");
    expect_write(adjacency_addr(1000, 0), 32'h0ABC_DEF0, 1'b0, "adjacency low half");
    expect_write(adjacency_addr(1000, 1), 32'h1234_5678, 1'b0, "adjacency high half");
    check(adjacency_table[1000] == 64'h1234_5678_0ABC_DEF0, "adjacency word 1000 holds both halves");
    expect_write(adjacency_addr(1023, 0), 32'hFFFF_0000, 1'b0, "adjacency last word low");
    expect_write(adjacency_addr(1023, 1), 32'h0000_FFFF, 1'b0, "adjacency last word high");
    check(adjacency_table[1023] == 64'h0000_FFFF_FFFF_0000, "adjacency word 1023");
    expect_write(noise_addr(255, 0), 32'hCAFE_0001, 1'b0, "noise last word low");
    expect_write(noise_addr(255, 1), 32'hCAFE_0002, 1'b0, "noise last word high");
    check(noise_table[255] == 64'hCAFE_0002_CAFE_0001, "noise word 255");

    // Reads: low half fetches, high half returns the held upper bits
    queue.delete();
    queue.push_back(make(1'b0, noise_addr(5, 0)));
    run_queue();
    $display("wait states: table low-half read %0d with a %0d-cycle table unit", queue[0].wait_cycles, table_delay);
    reads_before = table_reads;
    expect_read(noise_addr(5, 0), 32'h1111_2222, 1'b0, "noise low read");
    expect_read(noise_addr(5, 1), 32'h3333_4444, 1'b0, "noise high read");
    check(table_reads == reads_before + 1, "only the low-half read reaches the table");
    expect_read(adjacency_addr(1000, 0), 32'h0ABC_DEF0, 1'b0, "adjacency low read");
    expect_read(adjacency_addr(1000, 1), 32'h1234_5678, 1'b0, "adjacency high read");
    noise_table[5] = 64'h9999_9999_8888_8888;
    expect_read(adjacency_addr(1000, 1), 32'h1234_5678, 1'b0, "high read repeats the held half");

    // A staged low half survives other accesses and is used by the next commit
    expect_write(noise_addr(7, 0), 32'h7777_0000, 1'b0, "noise low half");
    expect_read(A_ID, 32'h4E54_0001, 1'b0, "ID between halves");
    expect_write(noise_addr(9, 1), 32'h0000_9999, 1'b0, "high half of another word");
    check(noise_table[9] == 64'h0000_9999_7777_0000, "the commit takes the staged low half");
  endtask

  task automatic test_ctrl_and_idle();
    int writes_before;

    expect_write(A_CTRL, 32'h1, 1'b1, "enable without tables");
    check(!cfg_enable, "enable stays 0 after a refused write");
    expect_write(A_CTRL, 32'h4, 1'b0, "tables_loaded");
    expect_read(A_STATUS, 32'h0000_0003, 1'b0, "STATUS idle and tables_valid");
    expect_read(A_CTRL, 32'h0, 1'b0, "CTRL command bits read 0");

    bist_busy = 1'b1;
    expect_write(A_CTRL, 32'h1, 1'b1, "enable while BIST is busy");
    expect_read(A_STATUS, 32'h0000_0006, 1'b0, "STATUS during BIST");
    expect_write(noise_addr(1, 1), 32'h0, 1'b1, "table write during BIST");
    bist_busy = 1'b0;

    expect_write(A_CTRL, 32'h1, 1'b0, "enable");
    check(cfg_enable, "cfg_enable set");
    check(!bist_idle, "a BIST start is not idle while enabled");
    expect_read(A_STATUS, 32'h0000_0002, 1'b0, "STATUS while enabled");
    expect_read(A_CTRL, 32'h1, 1'b0, "CTRL enable reads back");

    writes_before = table_writes;
    expect_write(noise_addr(2, 0), 32'hBAD0_BAD0, 1'b0, "low half while enabled only stages");
    expect_write(noise_addr(2, 1), 32'hBAD1_BAD1, 1'b1, "high half while enabled");
    expect_read(noise_addr(5, 0), 0, 1'b1, "table read while enabled");
    expect_read(noise_addr(5, 1), 0, 1'b1, "high-half read while enabled");
    expect_write(A_SEED, 32'h2, 1'b1, "threshold while enabled");
    expect_write(A_GROW, 32'h2, 1'b1, "threshold while enabled");
    expect_write(A_CTRL, 32'h5, 1'b1, "tables_loaded while enabled");
    expect_write(A_CTRL, 32'h4, 1'b1, "disable and tables_loaded in one write");
    check(cfg_enable, "a refused CTRL write leaves enable set");
    check(table_writes == writes_before, "refused table accesses write nothing");

    // Disabled but still draining
    core_busy = 1'b1;
    expect_write(A_CTRL, 32'h0, 1'b0, "disable");
    expect_read(A_STATUS, 32'h0000_0022, 1'b0, "STATUS while draining");
    expect_write(A_SEED, 32'h3, 1'b1, "threshold while draining");
    expect_write(adjacency_addr(3, 1), 32'h3, 1'b1, "table while draining");
    check(!bist_idle, "a BIST start is not idle while draining");
    core_busy = 1'b0;
    expect_read(A_STATUS, 32'h0000_0003, 1'b0, "STATUS idle again");
    check(bist_idle, "a BIST start is idle again");

    // The refused commit left the low half staged while enabled unused
    expect_write(noise_addr(2, 1), 32'h0000_0002, 1'b0, "high half after disable");
    check(noise_table[2] == 64'h0000_0002_BAD0_BAD0, "the commit after a refused one takes the staged half");

    // Flags from BIST
    bist_done = 1'b1;
    bist_fail_any = 1'b1;
    expect_read(A_STATUS, 32'h0000_001B, 1'b0, "STATUS shows BIST done and fail");
    bist_done = 1'b0;
    bist_fail_any = 1'b0;
    pulse(bist_start, 1);
    expect_read(A_STATUS, 32'h0000_0001, 1'b0, "a BIST run clears tables_valid");
    expect_write(A_CTRL, 32'h1, 1'b1, "enable after BIST without reload");
    expect_write(A_CTRL, 32'h4, 1'b0, "tables_loaded");
    expect_write(A_CTRL, 32'h5, 1'b0, "enable together with tables_loaded while valid");
    check(cfg_enable, "enabled");
    expect_write(A_CTRL, 32'h0, 1'b0, "disable");
  endtask

  task automatic test_counters();
    logic resp;
    logic [31:0] data;
    fork
      pulse(cnt_event_accepted, 5);
      pulse(cnt_event_dropped, 3);
      pulse(cnt_record, 7);
      pulse(cnt_truncated, 2);
    join
    // Back-to-back drops
    @(posedge core_clk);
    #0.5;
    cnt_event_dropped = 1'b1;
    repeat (4) @(posedge core_clk);
    #0.5;
    cnt_event_dropped = 1'b0;
    @(posedge core_clk);
    #0.5;
    expanded_count = 11'd341;
    expanded_valid = 1'b1;
    unissued_count = 6'd28;
    unissued_valid = 1'b1;
    @(posedge core_clk);
    #0.5;
    expanded_count = 11'd1024;
    unissued_count = 6'd63;
    @(posedge core_clk);
    #0.5;
    expanded_valid = 1'b0;
    unissued_valid = 1'b0;
    expanded_count = 11'd5;
    expect_read(A_EVENTS, 32'd5, 1'b0, "EVENTS");
    expect_read(A_DROPPED, 32'd7, 1'b0, "DROPPED with consecutive pulses");
    expect_read(A_RECORDS, 32'd7, 1'b0, "RECORDS");
    expect_read(A_TRUNCATED, 32'd2, 1'b0, "TRUNCATED");
    expect_read(A_EXPANDED, 32'd1024, 1'b0, "EXPANDED holds the last window");
    expect_read(A_UNISSUED, 32'd91, 1'b0, "UNISSUED accumulates");

    // Clear while events keep arriving every cycle
    cnt_event_accepted = 1'b1;
    expect_write(A_CTRL, 32'h2, 1'b0, "clear_counters");
    cnt_event_accepted = 1'b0;
    expect_read(A_CTRL, 32'h0, 1'b0, "clear_counters reads 0");
    expect_read(A_DROPPED, 32'd0, 1'b0, "DROPPED cleared");
    expect_read(A_EXPANDED, 32'd0, 1'b0, "EXPANDED cleared");
    expect_read(A_UNISSUED, 32'd0, 1'b0, "UNISSUED cleared");

    // Wrap
    force u_regs.count_records_q = 32'hFFFF_FFFF;
    @(posedge core_clk);
    release u_regs.count_records_q;
    pulse(cnt_record, 2);
    expect_read(A_RECORDS, 32'd1, 1'b0, "RECORDS wraps");
  endtask

  // Reset cases
  task automatic test_core_reset_during_table_write();
    int writes_before = table_writes;
    logic resp;
    table_delay = 40;
    fork
      ahb_write(noise_addr(11, 1), 32'h1111_1111, resp);
      begin
        wait (tbl_req);
        repeat (5) @(posedge core_clk);
        #1.3;
        core_rst_n = 1'b0;
        @(posedge core_clk);
        #0.5;
        core_rst_n = 1'b1;
      end
    join
    table_delay = 3;
    check(resp == 1'b1, "core reset during a table write ends it with ERROR");
    check(table_writes == writes_before, "the interrupted table write was not performed");
    expect_read(A_SEED, 32'h0000_FFFF, 1'b0, "first access after the core reset");
    expect_write(noise_addr(11, 1), 32'h1111_1111, 1'b0, "table write after core reset");
    check(table_writes == writes_before + 1, "exactly one table write");
  endtask

  // One short core reset pulse at a given offset after the request rises
  task automatic core_pulse_during_write(input real offset, input bit to_table, output logic resp,
                                         output int performed);
    int writes_before = table_writes;
    logic [15:0] addr = to_table ? adjacency_addr(77, 1) : A_SEED;
    fork
      ahb_write(addr, 32'h0000_5A5A, resp);
      begin
        wait (host_req);
        #(offset);
        core_rst_n = 1'b0;
        #3.0;
        core_rst_n = 1'b1;
      end
    join
    performed = table_writes - writes_before;
  endtask

  task automatic test_core_reset_sweep();
    int errors = 0;
    int oks = 0;
    int repeats = 0;
    logic resp;
    int performed;
    for (int step = 0; step < 300; step++) begin
      core_pulse_during_write(0.7 * step, 1'b1, resp, performed);
      if (resp) errors++;
      else oks++;
      if (performed > 1 || (!resp && performed != 1)) repeats++;
      expect_read(A_ID, 32'h4E54_0001, 1'b0, "access after a core reset pulse");
      expect_write(adjacency_addr(78, 1), 32'h0000_0078 + step, 1'b0, "table write after a core reset pulse");
      check(adjacency_table[78][63:32] == 32'h0000_0078 + step, "table write after pulse landed");
    end
    $display("core reset sweep over a table write: %0d ERROR, %0d OKAY, %0d bad", errors, oks, repeats);
    check(repeats == 0, "no core reset pulse repeats a write or loses an OKAY one");
    check(errors > 0 && oks > 0, "the sweep covers the whole access");

    errors = 0;
    for (int step = 0; step < 80; step++) begin
      core_pulse_during_write(0.7 * step, 1'b0, resp, performed);
      if (resp) errors++;
      expect_read(A_ID, 32'h4E54_0001, 1'b0, "access after a core reset pulse");
      expect_write(A_GROW, 32'h0000_0100 + step, 1'b0, "register write after a core reset pulse");
      expect_read(A_GROW, 32'h0000_0100 + step, 1'b0, "register read after a core reset pulse");
    end
    check(errors > 0, "a core reset pulse during a register write ends it with ERROR");
  endtask

  // The brief case: one pulse shorter than an hclk period, between two hclk
  // edges, while the core has not yet answered.
  task automatic test_core_reset_between_edges();
    logic resp;
    fork
      ahb_write(A_SEED, 32'h0000_4242, resp);
      begin
        wait (host_req);
        @(negedge hclk);
        #2;
        core_rst_n = 1'b0;
        @(posedge core_clk);
        #0.5;
        core_rst_n = 1'b1;
      end
    join
    check(resp == 1'b1, "a one-cycle core reset during a write ends it with ERROR");
    expect_read(A_SEED, 32'h0000_FFFF, 1'b0, "next access completes normally");
  endtask

  task automatic test_core_reset_held();
    logic resp;
    logic [31:0] data;
    core_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    begin
      bit raised = 0;
      bit finished = 0;
      fork
        begin
          expect_read(A_ID, 0, 1'b1, "access while core reset is held");
          expect_write(A_SEED, 32'h1, 1'b1, "write while core reset is held");
          finished = 1;
        end
        while (!finished) begin
          @(posedge hclk);
          if (host_req) raised = 1;
        end
      join
      check(!raised, "no request is raised toward a core in reset");
    end
    // An access already waiting when the reset is asserted
    fork
      ahb_read(A_ID, data, resp);
      begin
        #35;
        core_rst_n = 1'b0;
      end
    join
    // Release and access in the first hclk cycle after it
    @(posedge hclk);
    #0.5;
    core_rst_n = 1'b1;
    queue.delete();
    queue.push_back(make(1'b0, A_ID));
    queue.push_back(make(1'b0, A_ID));
    queue.push_back(make(1'b0, A_ID));
    queue.push_back(make(1'b0, A_ID));
    run_queue();
    foreach (queue[i]) check(queue[i].protocol_ok, "access right after core reset release");
    check(queue[0].resp == 1'b1 || queue[0].rdata == 32'h4E54_0001, "first access after core reset release");
    $display("first access after core reset release ends with %s", queue[0].resp ? "ERROR" : "OKAY");
    for (int i = 1; i < 4; i++)
      check(queue[i].resp == 1'b0 && queue[i].rdata == 32'h4E54_0001, "access after the synchronized release");
  endtask

  task automatic test_core_reset_access_waiting();
    logic resp;
    logic [31:0] data;
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    table_delay = 200;
    fork
      ahb_read(noise_addr(9, 0), data, resp);
      begin
        wait (tbl_req);
        repeat (3) @(posedge core_clk);
        core_rst_n = 1'b0;
        repeat (30) @(posedge hclk);
        core_rst_n = 1'b1;
      end
    join
    table_delay = 3;
    check(resp == 1'b1, "an access waiting on the core ends with ERROR when core reset is seen");
    repeat (4) @(posedge hclk);
    expect_read(noise_addr(9, 0), 32'h7777_0000, 1'b0, "table read after a long core reset");
  endtask

  task automatic test_hreset_first_cycle();
    logic resp;
    logic [31:0] data;
    int writes_before;
    // hresetn alone while the core performs a slow table write
    table_delay = 60;
    writes_before = table_writes;
    fork
      begin
        fork
          ahb_write(noise_addr(20, 1), 32'h2020_2020, resp);
        join_none
        wait (tbl_req);
        repeat (2) @(posedge hclk);
        disable fork;
      end
    join
    #1;
    hresetn = 1'b0;
    drive_idle();
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    table_delay = 3;
    // First cycle after release
    queue.delete();
    queue.push_back(make(1'b0, A_SEED));
    queue.push_back(make(1'b0, A_ID));
    run_queue();
    check(queue[0].protocol_ok && !queue[0].resp && queue[0].rdata == 32'h0000_FFFF,
          "read in the first cycle after hresetn waits out the old request");
    check(queue[1].protocol_ok && !queue[1].resp && queue[1].rdata == 32'h4E54_0001,
          "next read after hresetn");
    check(table_writes == writes_before + 1, "the write cut by hresetn is done once");
    check(noise_table[20][63:32] == 32'h2020_2020, "the write cut by hresetn landed");
  endtask

  task automatic test_hreset_sweep();
    int bad = 0;
    logic resp;
    for (int step = 0; step < 60; step++) begin
      int writes_before = table_writes;
      fork
        begin
          fork
            ahb_write(adjacency_addr(500, 1), 32'h5000_0000 + step, resp);
          join_none
          wait (host_req);
          #(1.0 * step);
          disable fork;
        end
      join
      hresetn = 1'b0;
      drive_idle();
      #3;
      @(posedge hclk);
      #0.5;
      hresetn = 1'b1;
      expect_write(A_GROW, 32'h0000_0200 + step, 1'b0, "first-cycle write after hresetn");
      expect_read(A_GROW, 32'h0000_0200 + step, 1'b0, "read back after hresetn");
      if (table_writes - writes_before > 1) bad++;
    end
    check(bad == 0, "hresetn never repeats a write");
  endtask


  // Low-half table writes complete at once, whatever the core is doing
  task automatic test_low_half_zero_wait();
    int writes_before = table_writes;
    logic resp;
    queue.delete();
    queue.push_back(make(1'b1, noise_addr(40, 0), 32'h4040_0001));
    queue.push_back(make(1'b1, noise_addr(40, 1), 32'h4040_0002));
    queue.push_back(make(1'b1, adjacency_addr(41, 0), 32'h4141_0001));
    queue.push_back(make(1'b1, adjacency_addr(41, 0), 32'h4141_0011));
    queue.push_back(make(1'b1, adjacency_addr(41, 1), 32'h4141_0002));
    queue.push_back(make(1'b0, A_ID));
    run_queue();
    foreach (queue[i])
      check(queue[i].protocol_ok && !queue[i].resp, "pipelined table halves complete OKAY");
    check(queue[0].wait_cycles == 0 && queue[2].wait_cycles == 0 && queue[3].wait_cycles == 0,
          "a low-half write has no wait state");
    check(noise_table[40] == 64'h4040_0002_4040_0001, "noise word from back-to-back halves");
    check(adjacency_table[41] == 64'h4141_0002_4141_0011, "the last staged low half is committed");
    check(table_writes == writes_before + 2, "only the high halves reach the table");
    $display("wait states: table low-half write %0d, high-half write %0d",
             queue[0].wait_cycles, queue[1].wait_cycles);

    // A low half with a bad size still ends with ERROR
    queue.delete();
    queue.push_back(make(1'b1, noise_addr(42, 0), 32'h4242_4242, 3'd1));
    run_queue();
    check(queue[0].protocol_ok && queue[0].resp, "a halfword low-half write ends with ERROR");

    // During a held core reset the low half is staged and the high half refused
    core_rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    queue.delete();
    queue.push_back(make(1'b1, noise_addr(43, 0), 32'h4343_0001));
    run_queue();
    check(queue[0].protocol_ok && !queue[0].resp && queue[0].wait_cycles == 0,
          "a low-half write during core reset completes at once");
    expect_write(noise_addr(43, 1), 32'h4343_0002, 1'b1, "high half during core reset");
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b1;
    expect_write(noise_addr(43, 1), 32'h4343_0002, 1'b0, "high half after core reset");
    check(noise_table[43] == 64'h4343_0002_4343_0001, "the half staged during core reset is committed");
  endtask

  // One pulse of one core cycle on core_rst_n, offset ns after the address
  // phase of a single access ends. Kinds: 0 register write, 1 register read,
  // 2 table high-half write, 3 table low-half read.
  int sweep_bad = 0;

  task automatic pulse_sweep_step(input int kind, input real offset, input int step,
                                  output bit in_flight, output bit error, output bit late_okay);
    realtime pulse_time;
    int writes_before;
    int reads_before;
    logic [15:0] addr;
    logic [31:0] value;
    bit write;
    bit bad;

    // Known state before the access
    if (kind == 1) begin
      expect_write(A_GROW, 32'h0000_3000 + step, 1'b0, "register before the read");
    end
    if (kind == 3) begin
      expect_write(adjacency_addr(90, 0), 32'h9000_0000 + step, 1'b0, "table word before the read");
      expect_write(adjacency_addr(90, 1), 32'h9100_0000 + step, 1'b0, "table word before the read");
    end
    repeat (2) @(posedge hclk);

    case (kind)
      0: begin addr = A_GROW; write = 1; value = 32'h0000_5000 + step; end
      1: begin addr = A_GROW; write = 0; value = 32'h0000_3000 + step; end
      2: begin addr = adjacency_addr(91, 1); write = 1; value = 32'h5100_0000 + step; end
      default: begin addr = adjacency_addr(90, 0); write = 0; value = 32'h9000_0000 + step; end
    endcase

    writes_before = table_writes;
    reads_before = table_reads;
    queue.delete();
    queue.push_back(make(write, addr, value));
    fork
      run_queue();
      begin
        @(take_event);
        #(offset);
        pulse_time = $realtime;
        core_rst_n = 1'b0;
        #8.316;
        core_rst_n = 1'b1;
      end
    join
    error = queue[0].resp;
    in_flight = pulse_time < ready_time + 20.0;
    late_okay = 0;
    bad = !queue[0].protocol_ok;

    // An OKAY is possible only where the front end has already taken the
    // answer, two hclk edges before HREADYOUT rises.
    if (in_flight && !error) begin
      late_okay = 1;
      if (pulse_time < ready_time - 41.0) bad = 1;
    end

    // Nothing is performed after the reset
    if (in_flight) begin
      case (kind)
        0: if (cfg_grow_thr != 16'hFFFF) bad = 1;
        1: if (!error && queue[0].rdata != value) bad = 1;
        2: if (table_writes > writes_before && last_table_write >= pulse_time) bad = 1;
        default: begin
          if (table_reads > reads_before && last_table_read >= pulse_time) bad = 1;
          if (!error && queue[0].rdata != value) bad = 1;
        end
      endcase
    end
    if (table_writes > writes_before + 1 || table_reads > reads_before + 1) bad = 1;
    if (bad) begin
      sweep_bad++;
      $display("FAIL pulse sweep kind %0d offset %0.1f ns: %s, pulse %0.1f ns before HREADYOUT, writes %0d reads %0d",
               kind, offset, error ? "ERROR" : "OKAY", ready_time - pulse_time,
               table_writes - writes_before, table_reads - reads_before);
    end

    // The next accesses complete normally
    expect_write(A_GROW, 32'h0000_6000 + step, 1'b0, "register write after a pulse");
    expect_read(A_GROW, 32'h0000_6000 + step, 1'b0, "register read after a pulse");
    if (kind >= 2) begin
      writes_before = table_writes;
      expect_write(adjacency_addr(92, 0), 32'h9200_0000 + step, 1'b0, "table low half after a pulse");
      expect_write(adjacency_addr(92, 1), 32'h9300_0000 + step, 1'b0, "table high half after a pulse");
      check(adjacency_table[92] == {32'h9300_0000 + step, 32'h9200_0000 + step}, "table word after a pulse");
      check(table_writes == writes_before + 1, "one table write after a pulse");
    end
  endtask

  task automatic test_core_pulse_sweep();
    string names [4] = '{"register write", "register read", "table write", "table read"};
    for (int kind = 0; kind < 4; kind++) begin
      int errors = 0;
      int late = 0;
      int step = 0;
      bit in_flight = 1;
      bit error;
      bit late_okay;
      while (in_flight) begin
        pulse_sweep_step(kind, 0.9 * step, step, in_flight, error, late_okay);
        if (in_flight && error) errors++;
        if (late_okay) late++;
        step++;
      end
      $display("one-cycle core reset over a %s: %0d positions in flight, %0d ERROR, %0d OKAY in the last two cycles",
               names[kind], step - 1, errors, late);
      check(errors > 0, {"pulses during a ", names[kind], " end it with ERROR"});
    end
    check(sweep_bad == 0, "every access in flight at a core reset pulse ends as specified");
  endtask

  // Watchdog
  initial begin
    #60ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    reset_both();
    test_map();
    test_idle_and_busy_transfers();
    test_pipelined();
    test_tables();
    test_ctrl_and_idle();
    test_counters();
    test_core_reset_during_table_write();
    test_core_reset_between_edges();
    test_core_reset_sweep();
    test_core_reset_held();
    test_core_reset_access_waiting();
    test_hreset_first_cycle();
    test_hreset_sweep();
    test_low_half_zero_wait();
    test_core_pulse_sweep();
    $display("tb_ahb_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("tb_ahb_regs failed");
    $finish;
  end

endmodule
