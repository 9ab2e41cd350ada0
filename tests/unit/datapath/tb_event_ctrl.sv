// Event control against a reference of the event rules, every error case
module tb_event_ctrl;

  localparam int CYCLES = 9000;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       in_valid = 1'b0;
  logic       in_sop = 1'b0;
  logic       cfg_enable = 1'b0;
  logic       word_valid;
  logic [7:0] word_index;
  logic       ingest_parity;
  logic       ingest_busy;
  logic       seed_clear;
  logic       seed_load;
  logic       grow_start;
  logic       grow_parity;
  logic       table_due;
  logic       table_copy;
  logic       record_start;
  logic       core_busy;
  logic       cnt_event_accepted;
  logic       cnt_event_dropped;

  topo_event_ctrl dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_sop             (in_sop),
    .cfg_enable         (cfg_enable),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .ingest_parity      (ingest_parity),
    .ingest_busy        (ingest_busy),
    .seed_clear         (seed_clear),
    .seed_load          (seed_load),
    .grow_start         (grow_start),
    .grow_parity        (grow_parity),
    .table_due          (table_due),
    .table_copy         (table_copy),
    .record_start       (record_start),
    .core_busy          (core_busy),
    .cnt_event_accepted (cnt_event_accepted),
    .cnt_event_dropped  (cnt_event_dropped)
  );

  always #5 clk = !clk;

  // Stimulus by pin cycle: valid, sop and the enable seen with them
  logic stim_valid  [CYCLES];
  logic stim_sop    [CYCLES];
  logic stim_enable [CYCLES];

  task automatic event_words(int start, int words, bit enable_after);
    for (int k = 0; k < words; k++) begin
      stim_valid[start+k]  = 1'b1;
      stim_sop[start+k]    = (k == 0);
      stim_enable[start+k] = (k == 0) ? 1'b1 : enable_after;
    end
  endtask

  // Scenarios
  int scenario_end;

  task automatic build();
    int base;
    for (int p = 0; p < CYCLES; p++) begin
      stim_valid[p]  = 1'b0;
      stim_sop[p]    = 1'b0;
      stim_enable[p] = 1'b1;
    end

    // Stray words before any event, and a start while disabled
    stim_valid[3] = 1'b1;
    stim_valid[4] = 1'b1;
    event_words(6, 256, 1'b1);
    for (int p = 6; p < 262; p++)
      stim_enable[p] = 1'b0;

    // Whole event, the next exactly 288 later with enable cleared after its start
    base = 300;
    event_words(base, 256, 1'b1);
    event_words(base + 288, 256, 1'b0);

    // A start one cycle early is refused and its words ignored, the next one is taken
    base = base + 2 * 288;
    event_words(base, 256, 1'b1);
    event_words(base + 287, 256, 1'b1);
    event_words(base + 288, 256, 1'b1);

    // Valid low in word 100 (a), a start inside the slot refused, the slot kept
    base = base + 3 * 288;
    event_words(base, 256, 1'b1);
    stim_valid[base+100] = 1'b0;
    stim_sop[base+200]   = 1'b1;

    // Start word inside an event (b): two drops, then the words are ignored
    base = base + 288;
    event_words(base, 256, 1'b1);
    stim_sop[base+50] = 1'b1;

    // Start word with valid low inside an event: one drop
    base = base + 288;
    event_words(base, 256, 1'b1);
    stim_valid[base+30] = 1'b0;
    stim_sop[base+30]   = 1'b1;

    // Start word inside an event while disabled: the event is dropped, nothing refused
    base = base + 288;
    event_words(base, 256, 1'b1);
    stim_sop[base+77]    = 1'b1;
    stim_enable[base+77] = 1'b0;

    // Errors in the first and the last word
    base = base + 288;
    event_words(base, 256, 1'b1);
    stim_valid[base+1] = 1'b0;
    base = base + 288;
    event_words(base, 256, 1'b1);
    stim_valid[base+255] = 1'b0;

    // Back-to-back start words, each refused, then a clean event at spacing
    base = base + 288;
    event_words(base, 256, 1'b1);
    for (int p = base + 260; p < base + 270; p++) begin
      stim_valid[p] = 1'b1;
      stim_sop[p]   = 1'b1;
    end
    event_words(base + 288, 256, 1'b1);

    // Short event: words stop early
    base = base + 2 * 288;
    event_words(base, 120, 1'b1);
    scenario_end = base + 700;
  endtask

  // Reference, by pin cycle p; outputs expected in cycle p + 1 or at event cycle c
  logic exp_word_valid   [CYCLES];
  int   exp_word_index   [CYCLES];
  logic exp_parity       [CYCLES];
  logic exp_seed_clear   [CYCLES];
  logic exp_seed_load    [CYCLES];
  logic exp_grow_start   [CYCLES];
  logic exp_grow_parity  [CYCLES];
  logic exp_table_due    [CYCLES];
  logic exp_table_copy   [CYCLES];
  logic exp_record_start [CYCLES];
  logic exp_busy         [CYCLES];
  logic exp_accepted     [CYCLES];
  int   exp_dropped;

  task automatic reference();
    int  last_start;
    int  start;
    bit  ingesting;
    bit  parity;
    bit  event_parity;
    last_start = -1;
    ingesting  = 1'b0;
    parity     = 1'b0;
    exp_dropped = 0;
    for (int n = 0; n < CYCLES; n++) begin
      exp_word_valid[n]   = 1'b0;
      exp_word_index[n]   = 0;
      exp_parity[n]       = 1'b0;
      exp_seed_clear[n]   = 1'b0;
      exp_seed_load[n]    = 1'b0;
      exp_grow_start[n]   = 1'b0;
      exp_grow_parity[n]  = 1'b0;
      exp_table_due[n]    = 1'b0;
      exp_table_copy[n]   = 1'b0;
      exp_record_start[n] = 1'b0;
      exp_busy[n]         = 1'b0;
      exp_accepted[n]     = 1'b0;
    end

    for (int p = 0; p + 600 < CYCLES; p++) begin
      bit word_taken;
      word_taken = 1'b0;
      if (ingesting && p - start >= 1 && p - start <= 255) begin
        if (!stim_valid[p] || stim_sop[p]) begin
          ingesting = 1'b0;
          exp_dropped++;
        end else begin
          word_taken = 1'b1;
          exp_word_valid[p+1] = 1'b1;
          exp_word_index[p+1] = p - start;
          exp_parity[p+1]     = event_parity;
          if (p - start == 255) begin
            ingesting = 1'b0;
            exp_accepted[p+1] = 1'b1;
            exp_seed_load[start+262]    = 1'b1;
            exp_grow_start[start+264]   = 1'b1;
            exp_grow_parity[start+264]  = event_parity;
            exp_table_due[start+548]    = 1'b1;
            exp_table_copy[start+549]   = 1'b1;
            exp_record_start[start+552] = 1'b1;
          end
        end
      end
      if (!word_taken && stim_valid[p] && stim_sop[p] && stim_enable[p]) begin
        if (last_start < 0 || p - last_start >= 288) begin
          start        = p;
          last_start   = p;
          ingesting    = 1'b1;
          event_parity = parity;
          parity       = !parity;
          exp_seed_clear[p+1] = 1'b1;
          exp_word_valid[p+1] = 1'b1;
          exp_word_index[p+1] = 0;
          exp_parity[p+1]     = event_parity;
          for (int c = 1; c <= 592; c++)
            exp_busy[p+c] = 1'b1;
        end else begin
          exp_dropped++;
        end
      end
    end
  endtask

  // Drive and compare
  int errors = 0;
  int dropped = 0;

  task automatic expect_bit(string name, int n, logic got, logic want);
    if (got !== want) begin
      if (errors < 20)
        $display("FAIL cycle %0d: %s is %b, expected %b", n, name, got, want);
      errors++;
    end
  endtask

  initial begin
    build();
    reference();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Cycle n: the input register holds pin cycle n - 1, enable as of pin cycle n - 1
    for (int n = 0; n < scenario_end; n++) begin
      in_valid   = (n >= 1) ? stim_valid[n-1] : 1'b0;
      in_sop     = (n >= 1) ? stim_sop[n-1] : 1'b0;
      cfg_enable = stim_enable[n];
      #1;
      expect_bit("word_valid", n, word_valid, exp_word_valid[n]);
      if (exp_word_valid[n]) begin
        if (word_index != 8'(exp_word_index[n]) || ingest_parity != exp_parity[n]) begin
          $display("FAIL cycle %0d: word %0d parity %0d, expected %0d and %0d", n, word_index, ingest_parity,
                   exp_word_index[n], exp_parity[n]);
          errors++;
        end
      end
      expect_bit("seed_clear", n, seed_clear, exp_seed_clear[n]);
      expect_bit("seed_load", n, seed_load, exp_seed_load[n]);
      expect_bit("grow_start", n, grow_start, exp_grow_start[n]);
      if (exp_grow_start[n])
        expect_bit("grow_parity", n, grow_parity, exp_grow_parity[n]);
      expect_bit("table_due", n, table_due, exp_table_due[n]);
      expect_bit("table_copy", n, table_copy, exp_table_copy[n]);
      expect_bit("record_start", n, record_start, exp_record_start[n]);
      expect_bit("core_busy", n, core_busy, exp_busy[n]);
      expect_bit("cnt_event_accepted", n, cnt_event_accepted, exp_accepted[n]);
      if (cnt_event_dropped)
        dropped++;
      @(negedge clk);
    end

    if (dropped != exp_dropped) begin
      $display("FAIL dropped pulses %0d, expected %0d", dropped, exp_dropped);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "FAIL tb_event_ctrl: %0d errors", errors);
    $display("PASS tb_event_ctrl (%0d drops)", dropped);
    $finish;
  end

endmodule
