// March C- controller on core_clk for every SRAM of the block at once. A run
// walks 512 addresses per element with an all-zero and then an all-one
// background; each wrapper masks the addresses beyond its own depth, writes on
// port A and reads on port B where it has two ports, and keeps its own sticky
// fail bit. Commands come from the TAP by a four-phase handshake, and a start
// is refused unless the block is idle. The TAP reads the status as one held
// word, which we load again each time the TAP has answered the last one. The
// sender of that word is reset with the TAP, never by a core reset. The rest
// of the controller takes the core reset on core_clk edges, so none of its
// registers changes between edges.
module topo_mbist (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                tap_rst_n,

  // Command from the TAP
  input  logic                cmd_req,
  input  logic                cmd_start,
  input  logic                cmd_abort,
  output logic                cmd_ack,

  // Status word to the TAP, by a two-phase handshake
  output logic                status_req,
  output logic [18:0]         status_word,
  input  logic                status_ack,

  // Live status, for the register file
  output logic                status_refused,
  output logic                status_done,
  output logic                status_busy,
  output logic [15:0]         status_fail,
  output logic                status_fail_any,
  output logic                run_start,

  input  logic                block_idle,

  // Memories
  output nidd_pkg::bist_req_t bist,
  input  logic [15:0]         bist_fail
);

  typedef enum logic [2:0] {
    M_IDLE,
    M_ENTER,
    M_RUN,
    M_FLUSH,
    M_LEAVE
  } state_t;

  state_t state_q;

  // Core reset on core_clk edges
  // A register that the core reset cleared between edges could be taken part
  // old and part cleared by one loaded on the next edge, the status word among
  // them. So every register below is cleared synchronously, from two flops
  // that follow reset_seen_q. That flop is cleared by the reset itself, however
  // short, and set again only once the second flop has passed the reset on.
  // The controller is thus cleared on the third or fourth edge after
  // core_rst_n falls, and runs again from the fourth edge after the release.
  logic       reset_seen_q;
  logic [1:0] reset_q;
  logic       ctl_rst_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      reset_seen_q <= 1'b0;
    else if (!reset_q[1])
      reset_seen_q <= 1'b1;
  end

  always_ff @(posedge core_clk)
    reset_q <= {reset_q[0], reset_seen_q};

  assign ctl_rst_n = reset_q[1];

  // Command synchronizer and refill after core reset
  // The synchronizer has no reset: the settle chain ignores its output for the
  // two edges after the reset, by which time it follows cmd_req again.
  logic       req_sync;
  logic [1:0] settle_q;
  logic       settled;
  logic       fresh_q;

  topo_sync #(.WIDTH(1)) u_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (cmd_req),
    .q     (req_sync)
  );

  // The block's idle level comes from registers that the core reset clears
  // between edges, so it may rise at any time then. A start is accepted only
  // when it has also been idle for two edges, so that level is never taken
  // part old and part new. It falls only on an edge.
  logic idle_sync;

  topo_sync #(.WIDTH(1)) u_idle_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (block_idle),
    .q     (idle_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!ctl_rst_n)
      settle_q <= '0;
    else
      settle_q <= {settle_q[0], 1'b1};
  end

  assign settled = settle_q[1];

  always_ff @(posedge core_clk) begin
    if (!ctl_rst_n)
      fresh_q <= 1'b1;
    else if (settled && !req_sync)
      fresh_q <= 1'b0;
  end

  // Command decode
  logic command;
  logic accept;
  logic refuse;
  logic abort;

  assign command = settled && req_sync && !cmd_ack;
  assign abort   = command && !fresh_q && cmd_abort && (state_q != M_IDLE);
  assign accept  = command && !fresh_q && !cmd_abort && cmd_start && (state_q == M_IDLE) && block_idle && idle_sync;
  assign refuse  = command && cmd_start && !accept && !abort;

  assign run_start = accept;

  always_ff @(posedge core_clk) begin
    if (!ctl_rst_n)
      cmd_ack <= 1'b0;
    else if (command)
      cmd_ack <= 1'b1;
    else if (!req_sync)
      cmd_ack <= 1'b0;
  end

  // March sequence
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 down r0, with 0 and 1 meaning the background and its inverse.
  logic [2:0] element_q;
  logic [8:0] address_q;
  logic       second_q;
  logic       background_q;
  logic [2:0] wait_q;

  logic       two_ops;
  logic       going_down;
  logic       op_read;
  logic       op_value;
  logic       last_address;
  logic       last_op;

  assign two_ops      = (element_q != 3'd0) && (element_q != 3'd5);
  assign going_down   = (element_q >= 3'd3);
  assign op_read      = (element_q != 3'd0) && !second_q;
  assign last_address = going_down ? (address_q == 9'd0) : (address_q == 9'd511);
  assign last_op      = (element_q == 3'd5) && last_address && background_q;

  always_comb begin
    case (element_q)
      3'd0:    op_value = 1'b0;
      3'd1:    op_value = second_q;
      3'd2:    op_value = !second_q;
      3'd3:    op_value = second_q;
      3'd4:    op_value = !second_q;
      default: op_value = 1'b0;
    endcase
  end

  logic abort_seen_q;

  always_ff @(posedge core_clk) begin
    if (!ctl_rst_n)
      abort_seen_q <= 1'b0;
    else if (accept)
      abort_seen_q <= 1'b0;
    else if (abort)
      abort_seen_q <= 1'b1;
  end

  // BIST_EN changes only with two idle cycles on either side.
  logic        bist_enable_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic        data_q;
  logic [1:0]  compare_q;
  logic [1:0]  expect_q;
  logic        done_q;
  logic        refused_q;
  logic        busy_q;
  logic [15:0] fail_q;

  always_ff @(posedge core_clk) begin
    if (!ctl_rst_n) begin
      state_q       <= M_IDLE;
      bist_enable_q <= 1'b0;
      men_q         <= 1'b0;
      wen_q         <= 1'b0;
      ren_q         <= 1'b0;
      element_q     <= '0;
      address_q     <= '0;
      second_q      <= 1'b0;
      background_q  <= 1'b0;
      wait_q        <= '0;
      done_q        <= 1'b0;
      refused_q     <= 1'b0;
      busy_q        <= 1'b0;
    end else begin
      if (refuse)
        refused_q <= 1'b1;

      case (state_q)
        M_IDLE: begin
          if (accept) begin
            state_q       <= M_ENTER;
            bist_enable_q <= 1'b1;
            busy_q        <= 1'b1;
            done_q        <= 1'b0;
            refused_q     <= 1'b0;
            element_q     <= '0;
            address_q     <= '0;
            second_q      <= 1'b0;
            background_q  <= 1'b0;
            wait_q        <= 3'd1;
          end
        end

        M_ENTER: begin
          if (abort) begin
            state_q <= M_FLUSH;
            wait_q  <= 3'd4;
          end else if (wait_q == '0) begin
            state_q <= M_RUN;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end

        M_RUN: begin
          men_q <= 1'b1;
          wen_q <= !op_read;
          ren_q <= op_read;

          if (abort || last_op) begin
            state_q <= M_FLUSH;
            wait_q  <= 3'd4;
          end else if (two_ops && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!last_address) begin
              address_q <= going_down ? address_q - 9'd1 : address_q + 9'd1;
            end else if (element_q == 3'd5) begin
              element_q    <= '0;
              address_q    <= '0;
              background_q <= 1'b1;
            end else begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q >= 3'd2) ? 9'd511 : 9'd0;
            end
          end
        end

        M_FLUSH: begin
          men_q <= 1'b0;
          wen_q <= 1'b0;
          ren_q <= 1'b0;
          if (wait_q == '0) begin
            state_q       <= M_LEAVE;
            bist_enable_q <= 1'b0;
            wait_q        <= 3'd1;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end

        default: begin
          if (wait_q == '0) begin
            state_q <= M_IDLE;
            busy_q  <= 1'b0;
            done_q  <= !abort_seen_q;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end
      endcase
    end
  end

  // Address, data and compare pipeline
  // The compare flag and expected value are delayed by two cycles, so they
  // meet the read data in the wrappers' output registers.
  always_ff @(posedge core_clk) begin
    addr_q <= address_q;
    data_q <= op_value ^ background_q;
  end

  always_ff @(posedge core_clk) begin
    if (!ctl_rst_n) begin
      compare_q <= '0;
      expect_q  <= '0;
    end else begin
      compare_q <= {compare_q[0], ren_q};
      expect_q  <= {expect_q[0], data_q};
    end
  end

  assign bist.en   = bist_enable_q;
  assign bist.men  = men_q;
  assign bist.wen  = wen_q;
  assign bist.ren  = ren_q;
  assign bist.addr = addr_q;
  assign bist.din  = {64{data_q}};
  assign bist.cmp  = compare_q[1];
  assign bist.exp  = {64{expect_q[1]}};

  // Status
  // The wrappers' fail bits have no reset and are cleared only as BIST_EN
  // rises, so we copy them only from then on. fail_q takes its last value on
  // the edge that clears busy and sets done.
  always_ff @(posedge core_clk) begin
    if (!ctl_rst_n)
      fail_q <= '0;
    else if (accept)
      fail_q <= '0;
    else if (state_q == M_RUN || state_q == M_FLUSH || state_q == M_LEAVE)
      fail_q <= bist_fail;
  end

  assign status_fail     = fail_q;
  assign status_fail_any = |fail_q;
  assign status_busy     = busy_q;
  assign status_done     = done_q;
  assign status_refused  = refused_q;

  // Status word to the TAP
  // The word and its request change on the same edge, and only once the TAP
  // has answered the last request, so the word holds still while the TAP
  // takes it. The sender runs on the TAP's reset. A core reset only clears
  // the bits that the next word carries, so it never withdraws a request that
  // the TAP's synchronizer may already hold. The TAP reset clears the request
  // and the TAP's acknowledge together. At its release every flop here
  // already holds what its input gives, but the first settle stage, which
  // synchronizes the release, so we send only once that has passed.
  logic [1:0] status_settle_q;
  logic       status_ack_sync;
  logic       status_send;

  always_ff @(posedge core_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      status_settle_q <= '0;
    else
      status_settle_q <= {status_settle_q[0], 1'b1};
  end

  topo_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (tap_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign status_send = status_settle_q[1] && (status_req == status_ack_sync);

  always_ff @(posedge core_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      status_req <= 1'b0;
    else if (status_send)
      status_req <= !status_req;
  end

  // Held word, without reset
  always_ff @(posedge core_clk) begin
    if (status_send)
      status_word <= {refused_q, done_q, busy_q, fail_q};
  end

endmodule
