// Whole core against the model's case files, with the tables written straight
// into the macro models and the configuration forced, so the datapath and the
// growth core are checked without the host interface
module tb_cases;

  localparam int MAX_STIMULUS = 8192;
  localparam int TAIL = 640;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        tck = 1'b0;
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
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        jtag_tdo;
  logic [9:0]  scan_out;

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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out)
  );

  always #4.158 core_clk = !core_clk;
  always #10 hclk = !hclk;
  always #25 tck = !tck;

  logic [67:0] stimulus [MAX_STIMULUS];
  logic [67:0] expected [MAX_STIMULUS + TAIL];
  logic [63:0] noise [256];
  logic [63:0] adjacency [1024];
  logic [31:0] config_words [16 + 64];

  // Counter events as the registers would count them
  int events = 0;
  int dropped = 0;
  int records = 0;
  int truncated = 0;
  int unissued = 0;
  int windows = 0;
  int window_value [64];
  int window_cycle [64];
  int now = -1000;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      events    += int'(dut.cnt_event_accepted);
      dropped   += int'(dut.cnt_event_dropped);
      records   += int'(dut.cnt_record);
      truncated += int'(dut.cnt_truncated);
      if (dut.unissued_valid)
        unissued += int'(dut.unissued_count);
      if (dut.expanded_valid && windows < 64) begin
        window_value[windows] = int'(dut.expanded_count);
        window_cycle[windows] = now;
        windows++;
      end
    end
  end

  int errors = 0;

  task automatic expect_count(string name, int got, int want);
    if (got != want) begin
      $display("FAIL %s %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  initial begin
    string name;
    string folder;
    int    length;
    int    accepted;

    if (!$value$plusargs("case=%s", name))
      name = "basic";
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "config.hex"}, config_words);
    length = int'(config_words[2]);
    accepted = int'(config_words[8]);
    if (length <= 0 || length > MAX_STIMULUS)
      $fatal(1, "FAIL tb_cases: case %s has a stimulus length of %0d", name, length);
    $readmemh({folder, "noise.hex"}, noise);
    $readmemh({folder, "adjacency.hex"}, adjacency);
    $readmemh({folder, "stim.hex"}, stimulus, 0, length - 1);
    $readmemh({folder, "expect.hex"}, expected, 0, length + TAIL - 1);

    force dut.cfg_seed_thr = config_words[0][15:0];
    force dut.cfg_grow_thr = config_words[1][15:0];
    force dut.cfg_enable   = 1'b1;

    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    trst_n     = 1'b1;
    for (int word = 0; word < 256; word++)
      dut.u_ingest.u_noise.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = noise[word];
    for (int tower = 0; tower < 1024; tower += 2) begin
      dut.u_growth.u_adjacency.g_macro[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[tower / 2] = adjacency[tower];
      dut.u_growth.u_adjacency.g_macro[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[tower / 2] = adjacency[tower + 1];
    end
    repeat (5) @(negedge core_clk);

    // Stimulus cycle i is on the pins during cycle i, and the outputs are compared in it
    for (int cycle = 0; cycle < length + TAIL; cycle++) begin
      if (cycle < length) begin
        twr_valid = stimulus[cycle][65];
        twr_sop   = stimulus[cycle][64];
        twr_data  = stimulus[cycle][63:0];
      end else begin
        twr_valid = 1'b0;
        twr_sop   = 1'b0;
        twr_data  = '0;
      end
      now = cycle;
      #1;
      if ({clu_valid, clu_first, clu_last, clu_data} !== {expected[cycle][66:64], expected[cycle][63:0]}) begin
        if (errors < 10)
          $display("FAIL cycle %0d: %b%b%b %016h, expected %b%b%b %016h", cycle, clu_valid, clu_first, clu_last,
                   clu_data, expected[cycle][66], expected[cycle][65], expected[cycle][64], expected[cycle][63:0]);
        errors++;
      end
      @(negedge core_clk);
    end

    expect_count("EVENTS", events, int'(config_words[3]));
    expect_count("DROPPED", dropped, int'(config_words[4]));
    expect_count("RECORDS", records, int'(config_words[5]));
    expect_count("TRUNCATED", truncated, int'(config_words[6]));
    expect_count("UNISSUED", unissued, int'(config_words[7]));

    // EXPANDED after each window, matched to its event by the start cycle
    for (int window = 0; window < windows; window++) begin
      int owner;
      owner = -1;
      for (int event_number = 0; event_number < accepted; event_number++) begin
        int age;
        age = window_cycle[window] - int'(config_words[16 + event_number]);
        if (age >= 500 && age < 560)
          owner = event_number;
      end
      if (owner < 0) begin
        $display("FAIL window %0d at cycle %0d belongs to no event", window, window_cycle[window]);
        errors++;
      end else if (window_value[window] != int'(config_words[16 + accepted + owner])) begin
        $display("FAIL EXPANDED of event %0d is %0d, expected %0d", owner, window_value[window],
                 config_words[16 + accepted + owner]);
        errors++;
      end
    end
    expect_count("windows", windows, int'(config_words[3]));

    if (errors != 0)
      $fatal(1, "FAIL tb_cases %s: %0d errors", name, errors);
    $display("PASS tb_cases %s (%0d cycles, %0d records)", name, length, records);
    $finish;
  end

endmodule
