// MBIST_STATUS read through the TAP while every crossing bit arrives with its own random skew
`timescale 1ns / 1ps

// One wire with a transport delay drawn afresh at each change, from 0 to
// max_ps. A change never lands before the one ahead of it, so the wire keeps
// its order of changes.
module tb_skew_bit (
  input  logic d,
  output logic q,
  input  int   max_ps
);

  realtime last_landing = 0.0;

  initial begin
    q = 1'b0;
    #1;
    q = d;
  end

  always @(d) begin
    automatic logic    value = d;
    automatic realtime landing = $realtime + real'($urandom % (max_ps + 1)) / 1000.0;
    if (landing <= last_landing)
      landing = last_landing + 0.001;
    last_landing = landing;
    fork
      begin
        if (landing > $realtime)
          #(landing - $realtime);
        q = value;
      end
    join_none
  end

endmodule

module tb_status_crossing;

  import nidd_pkg::*;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int RUNS = 64;
  localparam int CORE_RESETS = 24;
  localparam int RESETS_AFTER_RUN = 640;
  localparam int POLL_LIMIT = 200;

  // Clocks
  // One low phase of the TAP clock is stretched in each run to sweep the
  // TAP's edges against the run's end, and some runs use a slower TAP clock.
  real     core_period = 8.316;
  real     tck_period = 50.0;
  real     tck_stretch = 0.0;
  logic    core_clk = 1'b0;
  logic    tck = 1'b0;
  logic    core_rst_n = 1'b0;
  logic    trst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #11.3;
    forever begin
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
      #(tck_period / 2.0 + tck_stretch);
      tck_stretch = 0.0;
    end
  end

  // Crossing wires, each bit with its own skew of up to one period of the
  // receiving clock
  logic        cmd_req;
  logic        cmd_start;
  logic        cmd_abort;
  logic        cmd_ack;
  logic        status_req;
  logic [18:0] status_word;
  logic        status_ack;
  logic        cmd_req_skewed;
  logic        cmd_start_skewed;
  logic        cmd_abort_skewed;
  logic        cmd_ack_skewed;
  logic        status_req_skewed;
  logic [18:0] status_word_skewed;
  logic        status_ack_skewed;
  int          into_tck_ps;
  int          into_core_ps;

  assign into_tck_ps = int'(tck_period * 1000.0);
  assign into_core_ps = int'(core_period * 1000.0);

  logic [20:0] into_tck;
  logic [20:0] into_tck_skewed;
  logic [3:0]  into_core;
  logic [3:0]  into_core_skewed;

  assign into_tck = {cmd_ack, status_req, status_word};
  assign {cmd_ack_skewed, status_req_skewed, status_word_skewed} = into_tck_skewed;
  assign into_core = {cmd_req, cmd_start, cmd_abort, status_ack};
  assign {cmd_req_skewed, cmd_start_skewed, cmd_abort_skewed, status_ack_skewed} = into_core_skewed;

  for (genvar i = 0; i < 21; i++) begin : g_into_tck
    tb_skew_bit u_skew (
      .d      (into_tck[i]),
      .q      (into_tck_skewed[i]),
      .max_ps (into_tck_ps)
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_into_core
    tb_skew_bit u_skew (
      .d      (into_core[i]),
      .q      (into_core_skewed[i]),
      .max_ps (into_core_ps)
    );
  end

  // TAP and controller
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        live_refused;
  logic        live_done;
  logic        live_busy;
  logic [15:0] live_fail;
  logic        live_fail_any;
  logic        run_start;
  bist_req_t   bist;
  logic [15:0] bist_fail = '0;

  topo_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_en     (1'b0),
    .cmd_req     (cmd_req),
    .cmd_start   (cmd_start),
    .cmd_abort   (cmd_abort),
    .cmd_ack     (cmd_ack_skewed),
    .status_req  (status_req_skewed),
    .status_word (status_word_skewed),
    .status_ack  (status_ack)
  );

  topo_mbist u_mbist (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tap_rst_n       (trst_n),
    .cmd_req         (cmd_req_skewed),
    .cmd_start       (cmd_start_skewed),
    .cmd_abort       (cmd_abort_skewed),
    .cmd_ack         (cmd_ack),
    .status_req      (status_req),
    .status_word     (status_word),
    .status_ack      (status_ack_skewed),
    .status_refused  (live_refused),
    .status_done     (live_done),
    .status_busy     (live_busy),
    .status_fail     (live_fail),
    .status_fail_any (live_fail_any),
    .run_start       (run_start),
    .block_idle      (1'b1),
    .bist            (bist),
    .bist_fail       (bist_fail)
  );

  // Stand-in for the wrappers' sticky fail bits
  // Bit i sets at compare number fail_at[i] (0 for never) and every bit
  // clears as BIST_EN rises. A run makes 5120 compares.
  int   fail_at [16];
  int   compares = 0;
  logic bist_en_q = 1'b0;

  always @(posedge core_clk) begin
    bist_en_q <= bist.en;
    if (bist.en && !bist_en_q) begin
      bist_fail <= '0;
      compares  <= 0;
    end else if (bist.cmp) begin
      compares <= compares + 1;
      for (int i = 0; i < 16; i++)
        if (fail_at[i] == compares + 1)
          bist_fail[i] <= 1'b1;
    end
  end

  // Run start and end in the core
  realtime busy_rise = 0.0;
  realtime busy_fall = 0.0;

  always @(posedge live_busy)
    busy_rise = $realtime;

  always @(negedge live_busy)
    busy_fall = $realtime;

  // Bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("BENCH FAIL %0.3f ns: %s", $realtime, what);
    end
  endtask

  // JTAG host
  // TMS and TDI change on the falling edge and TDO is taken on the rising
  // edge. The scans go straight from one to the next, without Run-Test/Idle,
  // as the fastest host would.
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle or an Update state to Update-IR
  task automatic ir_scan(input logic [3:0] value);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      step(i == 3, value[i], unused);
    step(1'b1, 1'b0, unused);
  endtask

  // From Run-Test/Idle or an Update state to Update-DR; captured_at is the
  // edge that leaves Capture-DR
  task automatic dr_scan(input int length, input logic [18:0] value, output logic [18:0] out,
                         output realtime captured_at);
    logic bit_out;
    out = '0;
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    captured_at = $realtime;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], bit_out);
      out[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
  endtask

  task automatic read_status(output logic [18:0] status, output realtime captured_at);
    dr_scan(19, '0, status, captured_at);
  endtask

  task automatic tap_reset(input real low_ns);
    @(negedge tck);
    #(low_ns * 0.25);
    trst_n = 1'b0;
    #(low_ns);
    @(posedge tck);
    #1;
    trst_n = 1'b1;
    tms = 1'b1;
  endtask

  // Sweeps
  function automatic real sweep(input int index, input real step_size);
    real value = index * step_size;
    return value - $floor(value);
  endfunction

  int run_cycles = 0;

  // One run by the interface's procedure: load MBIST_CTRL with start, read
  // MBIST_STATUS until busy is clear, check done, refused and fail. The
  // first read follows the start as closely as an IR scan allows. Later
  // reads aim their Capture-DR at offset tck edges from the run's end, where
  // offset 2 captures what the first synchronizer stage took on the first
  // edge after the end.
  task automatic run(input int number, input int offset, input bit with_tap_reset);
    logic [18:0] status;
    logic [15:0] expected;
    realtime     captured_at;
    realtime     started_at;
    realtime     run_end;
    int          polls;
    string       where;

    // Fail plan: none, one bit or several, set anywhere or in the last compares
    expected = '0;
    for (int i = 0; i < 16; i++) begin
      fail_at[i] = 0;
      if ((number % 3 == 1 && i == number % 16) || (number % 3 == 2 && $urandom_range(0, 3) == 0)) begin
        fail_at[i] = ($urandom_range(0, 1) == 1) ? $urandom_range(5117, 5120) : $urandom_range(1, 5120);
        expected[i] = 1'b1;
      end
    end

    // Clock ratio, from Run-Test/Idle
    idle(1);
    tck_period = (number % 4 == 3) ? 50.0 + 50.0 * sweep(number, 0.381966) : 50.0;
    where = $sformatf("run %0d (tck %0.2f ns, offset %0d)", number, tck_period, offset);

    // Start, then the first read
    ir_scan(IR_MBIST_CTRL);
    dr_scan(2, 19'd1, status, captured_at);
    started_at = $realtime;
    ir_scan(IR_MBIST_STATUS);
    read_status(status, captured_at);
    check(status[16], $sformatf("%s: the first read after the start shows busy (%05h)", where, status));

    if (run_cycles == 0) begin
      // Calibration: plain polling, and the run's length in core cycles
      polls = 0;
      do begin
        idle(20);
        read_status(status, captured_at);
        polls++;
      end while (status[16] && polls < POLL_LIMIT);
      run_cycles = int'((busy_fall - busy_rise) / core_period);
      $display("run 0: busy for %0d core cycles, %0d polls", run_cycles, polls);
    end else begin
      // The end is known from the core's start, so we idle up to the aim
      check(busy_rise > started_at, $sformatf("%s: the run has started by the first read", where));
      run_end = busy_rise + run_cycles * core_period;
      idle(1);
      tck_stretch = tck_period * sweep(number, 0.618034);
      idle(1);
      if (with_tap_reset) begin
        while ($realtime + tck_period <= run_end + (offset - 2 - 40 + number % 23) * tck_period)
          idle(1);
        tap_reset(tck_period * (1.0 + sweep(number, 0.7548777)));
        idle(1);
        ir_scan(IR_MBIST_STATUS);
      end
      while ($realtime + tck_period <= run_end + (offset - 2) * tck_period + 0.001)
        idle(1);
      polls = 0;
      do begin
        read_status(status, captured_at);
        polls++;
        if (!status[16] || status[17])
          check(status[17] && !status[18] && status[15:0] == expected,
                $sformatf("%s: capture at %0.3f ns (run end %0.3f ns) reads refused %b done %b busy %b fail %04h, expected done with fail %04h",
                          where, captured_at, run_end, status[18], status[17], status[16], status[15:0], expected));
      end while (status[16] && polls < POLL_LIMIT);
      check(busy_fall > run_end - 0.01 && busy_fall < run_end + 0.01,
            $sformatf("%s: the run ended at %0.3f ns as aimed (%0.3f ns)", where, busy_fall, run_end));
    end
    check(!status[16] && status[17] && !status[18] && status[15:0] == expected,
          $sformatf("%s: the last read shows done with fail %04h (%05h)", where, expected, status));
    idle(1 + number % 5);
  endtask

  // A core reset at any point of the status handshake aborts the run, and
  // the TAP then reads the reset status, which shows the handshake resumed
  task automatic core_reset_during_run(input int number);
    logic [18:0] status;
    realtime     captured_at;
    int          polls;
    for (int i = 0; i < 16; i++)
      fail_at[i] = 0;
    fail_at[number % 16] = 1 + number;
    ir_scan(IR_MBIST_CTRL);
    dr_scan(2, 19'd1, status, captured_at);
    ir_scan(IR_MBIST_STATUS);
    read_status(status, captured_at);
    check(status[16], $sformatf("core reset %0d: busy before the reset", number));
    idle(1 + number % 13);
    #(sweep(number, 0.618034) * tck_period);
    core_rst_n = 1'b0;
    #(1.0 + 40.0 * sweep(number, 0.381966));
    core_rst_n = 1'b1;
    polls = 0;
    do begin
      idle(number % 4);
      read_status(status, captured_at);
      polls++;
    end while (status != 19'd0 && polls < 20);
    check(status == 19'd0, $sformatf("core reset %0d: MBIST_STATUS reads the reset status (%05h after %0d reads)",
                                     number, status, polls));
  endtask

  // A start sent while the core is held in reset waits for it, and reads
  // show busy meanwhile, not the last run's result. The core refuses the
  // start once it leaves reset.
  task automatic start_during_core_reset();
    logic [18:0] status;
    realtime     captured_at;
    int          polls;
    core_rst_n = 1'b0;
    ir_scan(IR_MBIST_CTRL);
    dr_scan(2, 19'd1, status, captured_at);
    ir_scan(IR_MBIST_STATUS);
    for (int i = 0; i < 4; i++) begin
      read_status(status, captured_at);
      check(status[16], $sformatf("start during core reset: read %0d shows busy (%05h)", i, status));
      idle(20);
    end
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    polls = 0;
    do begin
      idle(2);
      read_status(status, captured_at);
      polls++;
    end while (status[16] && polls < 20);
    check(status == 19'h40000, $sformatf("start during core reset: refused once the core leaves reset (%05h)", status));
  endtask

  // A core reset right after a run, at swept points of the status handshake.
  // The run ends with fail bits BA03 and the core keeps sending that word.
  // Every read after the fall must show either the whole word or the cleared
  // one, and the cleared one once its capture is more than ten TAP clock
  // periods after the fall.
  localparam logic [18:0] RUN_WORD = 19'h2BA03;
  localparam real OLD_WORD_PERIODS = 10.0;

  int  old_word_reads = 0;
  int  old_word_trials = 0;
  real old_after_fall_periods = -1.0;
  real old_after_fall_ns = 0.0;
  real old_after_release_periods = -1.0;
  real old_after_release_ns = 0.0;

  // A run from the TAP whose fail bits end as fail_bits, polled until busy
  // clears
  task automatic run_to_end(input logic [15:0] fail_bits, output logic [18:0] status);
    realtime captured_at;
    int      polls;
    for (int i = 0; i < 16; i++)
      fail_at[i] = fail_bits[i] ? $urandom_range(1, 5120) : 0;
    ir_scan(IR_MBIST_CTRL);
    dr_scan(2, 19'd1, status, captured_at);
    ir_scan(IR_MBIST_STATUS);
    polls = 0;
    do begin
      idle(40);
      read_status(status, captured_at);
      polls++;
    end while (status[16] && polls < POLL_LIMIT);
  endtask

  task automatic core_reset_after_run(input int number);
    logic [18:0] status;
    realtime     captured_at;
    realtime     toggled_at;
    realtime     fall;
    realtime     release_at;
    real         after_fall;
    real         after_release;
    int          hold;
    int          idles;
    int          reads;
    bit          old_seen;
    string       where;

    // Run to done with fail BA03, some trials on a slower TAP clock
    idle(1);
    tck_period = (number % 3 == 2) ? 50.0 + 50.0 * sweep(number, 0.381966) : 50.0;
    run_to_end(RUN_WORD[15:0], status);
    check(status == RUN_WORD, $sformatf("core reset after run %0d: the run ends with %05h, read %05h",
                                        number, RUN_WORD, status));
    idle(1);

    // Fall at a swept delay after a request toggle
    // Half the trials fall one to three TAP clock periods after a rising
    // toggle, where the TAP's synchronizer can hold a request that it has not
    // answered yet. The others sweep one round of the handshake or the phase
    // of a later TAP clock cycle.
    case (number % 4)
      0: begin
        @(posedge u_mbist.status_req);
        toggled_at = $realtime;
        #((4.0 * tck_period + 5.0 * core_period) * sweep(number, 0.618034));
      end
      1: begin
        @(u_mbist.status_req);
        toggled_at = $realtime;
        repeat ((number / 4) % 4) @(posedge tck);
        #(tck_period * sweep(number, 0.618034));
      end
      default: begin
        @(posedge u_mbist.status_req);
        toggled_at = $realtime;
        #(tck_period * (1.0 + 2.0 * sweep(number, 0.618034)));
      end
    endcase
    fall = $realtime;
    core_rst_n = 1'b0;

    // Release after 1 to 8 core clock edges
    hold = 1 + int'($floor(8.0 * sweep(number, 0.7548777)));
    repeat (hold) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    release_at = $realtime;
    where = $sformatf("core reset after run %0d (tck %0.2f ns, fall %0.3f ns, %0.3f ns after a status_req toggle, %0d core edges, release %0.3f ns)",
                      number, tck_period, fall, fall - toggled_at, hold, release_at);

    // Reads from the first TAP cycles after the release until the cleared word
    case (number % 5)
      0, 1:    idles = 0;
      2:       idles = 1;
      3:       idles = 2;
      default: idles = 3 + int'($floor(10.0 * sweep(number, 0.5698403)));
    endcase
    idle(idles);
    reads = 0;
    old_seen = 1'b0;
    do begin
      read_status(status, captured_at);
      reads++;
      after_fall = (captured_at - fall) / tck_period;
      after_release = (captured_at - release_at) / tck_period;
      check(status == 19'd0 || (status == RUN_WORD && after_fall <= OLD_WORD_PERIODS),
            $sformatf("%s: read %0d captured at %0.3f ns (%0.2f tck after the fall, %0.2f after the release) reads %05h",
                      where, reads, captured_at, after_fall, after_release, status));
      if (status == RUN_WORD) begin
        old_seen = 1'b1;
        old_word_reads++;
        if (after_fall > old_after_fall_periods) begin
          old_after_fall_periods = after_fall;
          old_after_fall_ns = captured_at - fall;
        end
        if (after_release > old_after_release_periods) begin
          old_after_release_periods = after_release;
          old_after_release_ns = captured_at - release_at;
        end
      end
    end while ((status != 19'd0 || after_fall <= OLD_WORD_PERIODS) && reads < 6);
    if (old_seen)
      old_word_trials++;
    idle(1);
  endtask

  // Core reset just before a load edge
  // Every source bit of the word reaches status_word through a path delay of
  // its own, drawn per trial. We keep each bit's recent changes, and on every
  // edge where status_send is true we force status_word to what the delayed
  // copies hold at that edge, so the TAP takes the word that silicon could
  // load. A change that lands on the edge itself is taken.
  localparam int LOAD_RESETS = 320;
  localparam int PATH_MIN_PS = 200;
  localparam int PATH_MAX_PS = 800;
  localparam int HISTORY = 4;

  logic [18:0] source_word;
  logic [18:0] delayed_word;
  bit          model_on = 1'b0;
  bit          model_forced = 1'b0;
  bit          compare_due = 1'b0;
  int          path_ps [19];
  longint      changed_ps [19][HISTORY];
  logic        changed_to [19][HISTORY];
  int          newest [19];
  longint      fall_ps = -1;
  longint      first_load_ps = -1;
  logic [18:0] first_load_word;
  int          model_loads = 0;
  int          model_settled_loads = 0;
  int          register_compares = 0;
  int          mixed_loads = 0;

  assign source_word = {u_mbist.refused_q, u_mbist.done_q, u_mbist.busy_q, u_mbist.fail_q};

  // $realtime is read into a variable first, because Verilator gives whole
  // nanoseconds for it in a return expression.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'($floor(now * 1000.0 + 0.5));
  endfunction

  // Source history
  task automatic model_start();
    for (int i = 0; i < 19; i++) begin
      path_ps[i] = PATH_MIN_PS;
      newest[i] = 0;
      for (int k = 0; k < HISTORY; k++) begin
        changed_ps[i][k] = 0;
        changed_to[i][k] = source_word[i];
      end
    end
    delayed_word = u_mbist.status_word;
    model_on = 1'b1;
  endtask

  always @(source_word) begin
    if (model_on) begin
      for (int i = 0; i < 19; i++) begin
        if (source_word[i] !== changed_to[i][newest[i]]) begin
          newest[i] = (newest[i] + 1) % HISTORY;
          changed_ps[i][newest[i]] = now_ps();
          changed_to[i][newest[i]] = source_word[i];
        end
      end
    end
  end

  // Value of source bit i at time at_ps, X once the history is too short
  function automatic logic source_at(input int i, input longint at_ps);
    for (int k = 0; k < HISTORY; k++) begin
      automatic int slot = (newest[i] - k + HISTORY) % HISTORY;
      if (changed_ps[i][slot] <= at_ps)
        return changed_to[i][slot];
    end
    return 1'bx;
  endfunction

  // Load edges
  // Where no source has changed within the longest path delay before the
  // edge, the delayed word must be the RTL's own. Outside the forced spans
  // the RTL's register is also compared after the edge.
  always @(posedge core_clk) begin
    if (model_on && u_mbist.status_send) begin
      automatic longint      edge_ps = now_ps();
      automatic logic [18:0] word;
      automatic bit          settled = 1'b1;
      for (int i = 0; i < 19; i++) begin
        word[i] = source_at(i, edge_ps - path_ps[i]);
        for (int k = 0; k < HISTORY; k++)
          if (changed_ps[i][k] > edge_ps - PATH_MAX_PS && changed_ps[i][k] < edge_ps)
            settled = 1'b0;
      end
      model_loads++;
      if (settled) begin
        model_settled_loads++;
        if (word !== source_word)
          check(1'b0, $sformatf("load at %0.3f ns: the delayed word %05h differs from the RTL's %05h with settled sources",
                                $realtime, word, source_word));
      end
      if (model_forced && word !== RUN_WORD && word !== 19'd0)
        mixed_loads++;
      if (fall_ps >= 0 && first_load_ps < fall_ps) begin
        first_load_ps = edge_ps;
        first_load_word = word;
      end
      delayed_word = word;
      compare_due = !model_forced;
    end
  end

  always @(negedge core_clk) begin
    if (compare_due) begin
      compare_due = 1'b0;
      register_compares++;
      if (u_mbist.status_word !== delayed_word)
        check(1'b0, $sformatf("load before %0.3f ns: the RTL loads %05h where the delayed word is %05h",
                              $realtime, u_mbist.status_word, delayed_word));
    end
  end

  // One trial: a run to the word 2BA03, then a reset asserted alone,
  // lead_ps before a load edge, held for one to eight core edges and
  // released 1 ps to 3 ns after an edge. Reads start from the first TAP
  // cycles after the release and go on until the cleared word is read more
  // than ten TAP periods after the fall.
  int  load_old_reads = 0;
  int  load_mixed_reads = 0;
  real load_old_periods = -1.0;
  real load_old_ns = 0.0;

  task automatic core_reset_before_load(input int number);
    logic [18:0] status;
    realtime     captured_at;
    realtime     fall;
    realtime     release_at;
    real         after_fall;
    int          lead_ps;
    int          release_ps;
    int          hold;
    int          reads;
    string       where;

    // Run to done with fail BA03
    idle(1);
    run_to_end(RUN_WORD[15:0], status);
    check(status == RUN_WORD, $sformatf("core reset before load %0d: the run ends with %05h, read %05h",
                                        number, RUN_WORD, status));
    idle(1);

    // Path delays and sweeps
    for (int i = 0; i < 19; i++)
      path_ps[i] = $urandom_range(PATH_MIN_PS, PATH_MAX_PS);
    lead_ps = 1 + int'($floor(999.0 * sweep(number, 0.618034)));
    hold = 1 + int'($floor(8.0 * sweep(number, 0.7548777)));
    release_ps = 1 + int'($floor(2999.0 * sweep(number, 0.5698403)));

    // Fall before the next edge with status_send
    do
      @(negedge core_clk);
    while (!u_mbist.status_send);
    force u_mbist.status_word = delayed_word;
    model_forced = 1'b1;
    #(core_period / 2.0 - lead_ps / 1000.0);
    fall = $realtime;
    fall_ps = now_ps();
    core_rst_n = 1'b0;

    // Release
    repeat (hold) @(posedge core_clk);
    #(release_ps / 1000.0);
    core_rst_n = 1'b1;
    release_at = $realtime;
    where = $sformatf("core reset before load %0d (fall %0.3f ns, %0d ps before the edge, %0d core edges, release %0.3f ns, loaded %05h)",
                      number, fall, lead_ps, hold, release_at, first_load_word);
    check(first_load_ps == fall_ps + lead_ps,
          $sformatf("%s: a load edge follows the fall (load %0d ps, fall %0d ps)", where, first_load_ps, fall_ps));

    // Reads
    idle(number % 3 == 2 ? 1 : 0);
    reads = 0;
    do begin
      read_status(status, captured_at);
      reads++;
      after_fall = (captured_at - fall) / tck_period;
      check(status == 19'd0 || (status == RUN_WORD && after_fall <= OLD_WORD_PERIODS),
            $sformatf("%s: read %0d captured at %0.3f ns (%0.2f tck after the fall) reads %05h",
                      where, reads, captured_at, after_fall, status));
      if (status != 19'd0 && status != RUN_WORD)
        load_mixed_reads++;
      if (status == RUN_WORD) begin
        load_old_reads++;
        if (after_fall > load_old_periods) begin
          load_old_periods = after_fall;
          load_old_ns = captured_at - fall;
        end
      end
    end while ((status != 19'd0 || after_fall <= OLD_WORD_PERIODS) && reads < 6);

    release u_mbist.status_word;
    model_forced = 1'b0;
    fall_ps = -1;
    idle(1);
  endtask

  // Watchdog
  initial begin
    #100ms;
    $display("BENCH FAIL watchdog");
    $display("tb_status_crossing: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    #100;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    idle(2);

    for (int number = 0; number < RUNS; number++)
      run(number, (number % 2 == 0) ? 2 : (number / 2) % 10, number % 8 == 5);
    for (int number = 0; number < CORE_RESETS; number++)
      core_reset_during_run(number);
    start_during_core_reset();
    for (int number = 0; number < RESETS_AFTER_RUN; number++)
      core_reset_after_run(number);
    if (old_word_reads == 0)
      $display("core reset after a run: %0d trials, no read of the old word", RESETS_AFTER_RUN);
    else
      $display("core reset after a run: %0d trials, %0d reads of the old word in %0d trials, latest capture %0.2f tck (%0.1f ns) after the fall and %0.2f tck (%0.1f ns) after the release",
               RESETS_AFTER_RUN, old_word_reads, old_word_trials, old_after_fall_periods, old_after_fall_ns,
               old_after_release_periods, old_after_release_ns);

    tck_period = 50.0;
    model_start();
    for (int number = 0; number < LOAD_RESETS; number++)
      core_reset_before_load(number);
    model_on = 1'b0;
    check(model_settled_loads > 0 && register_compares > 0,
          $sformatf("the delayed word was compared on %0d loads", model_settled_loads));
    $display("core reset before a load edge: %0d trials, %0d mixed loads, %0d mixed reads, %0d reads of the old word, latest capture %0.2f tck (%0.1f ns) after the fall; delayed word checked against the RTL's on %0d of %0d loads and against its register on %0d",
             LOAD_RESETS, mixed_loads, load_mixed_reads, load_old_reads, load_old_periods, load_old_ns,
             model_settled_loads, model_loads, register_compares);
    run(RUNS, 2, 1'b0);

    $display("tb_status_crossing: %0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
