// IEEE 1149.1 TAP controller on tck with IDCODE, BYPASS and the two memory
// BIST registers. An MBIST_CTRL update is sent to the core clock domain by a
// four-phase handshake whose command bits stay put while the request is up.
// A command written while the previous one is still in flight waits in a
// pending register and is sent next. MBIST_STATUS reads our copy of the core's
// status word, which arrives whole by a two-phase handshake.
module topo_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_en,

  // BIST command to the core side
  output logic        cmd_req,
  output logic        cmd_start,
  output logic        cmd_abort,
  input  logic        cmd_ack,

  // BIST status word from the core side, {refused, done, busy, fail[15:0]}
  input  logic        status_req,
  input  logic [18:0] status_word,
  output logic        status_ack
);

  import nidd_pkg::*;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  tap_state_t state_q;
  tap_state_t state_next;

  // State machine
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state_q <= TEST_LOGIC_RESET;
    else
      state_q <= state_next;
  end

  // Instruction register
  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_IDCODE;
      ir_q       <= IR_IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: ir_q <= IR_IDCODE;
        CAPTURE_IR:       ir_shift_q <= 4'b0001;
        SHIFT_IR:         ir_shift_q <= {tdi, ir_shift_q[3:1]};
        UPDATE_IR:        ir_q <= ir_shift_q;
        default:          ;
      endcase
    end
  end

  // Command acknowledge
  logic ack_sync;

  topo_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (cmd_ack),
    .q     (ack_sync)
  );

  // Status word
  // The core holds the word from its request until our acknowledge. We take
  // it on the edge after the synchronized request differs from the
  // acknowledge, two or more cycles after the first stage could see the
  // request, so every bit of it has settled by then.
  logic        status_req_sync;
  logic        status_take;
  logic [18:0] status_q;
  logic        status_busy;

  topo_sync #(.WIDTH(1)) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  assign status_take = status_req_sync != status_ack;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_ack <= 1'b0;
      status_q   <= '0;
    end else if (status_take) begin
      status_ack <= !status_ack;
      status_q   <= status_word;
    end
  end

  // Data registers
  // One shift register serves every instruction. It is 32 bits long for
  // IDCODE and shorter instructions use its low bits, with TDI entering at
  // the register's own length.
  logic [31:0] dr_q;
  logic        dr_gclk;

  topo_clock_gate u_dr_gate (
    .clk       (tck),
    .enable    (state_q == CAPTURE_DR || state_q == SHIFT_DR),
    .scan_en   (scan_en),
    .gated_clk (dr_gclk)
  );

  always_ff @(posedge dr_gclk) begin
    if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:       dr_q <= JTAG_IDCODE;
        IR_MBIST_CTRL:   dr_q <= '0;
        IR_MBIST_STATUS: dr_q <= {13'b0, status_q[18:17], status_busy, status_q[15:0]};
        default:         dr_q <= '0;
      endcase
    end else begin
      case (ir_q)
        IR_IDCODE:       dr_q <= {tdi, dr_q[31:1]};
        IR_MBIST_CTRL:   dr_q <= {30'b0, tdi, dr_q[1]};
        IR_MBIST_STATUS: dr_q <= {13'b0, tdi, dr_q[18:1]};
        default:         dr_q <= {31'b0, tdi};
      endcase
    end
  end

  // Command handshake
  // A TAP reset only lowers the request. The core side then sees it fall and
  // lowers its acknowledge, and we wait for both synchronizer stages to refill
  // before raising anything again.
  logic [1:0] settle_q;
  logic       pending_q;
  logic       pending_start_q;
  logic       pending_abort_q;
  logic       command_update;
  logic       launch;

  assign command_update = (state_q == UPDATE_DR) && (ir_q == IR_MBIST_CTRL) && (dr_q[1:0] != 2'b00);
  assign launch         = settle_q[1] && !cmd_req && !ack_sync && pending_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      settle_q <= '0;
    else
      settle_q <= {settle_q[0], 1'b1};
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      pending_q <= 1'b0;
      cmd_req   <= 1'b0;
    end else begin
      if (command_update)
        pending_q <= 1'b1;
      else if (launch)
        pending_q <= 1'b0;

      if (launch)
        cmd_req <= 1'b1;
      else if (ack_sync)
        cmd_req <= 1'b0;
    end
  end

  always_ff @(posedge tck) begin
    if (command_update) begin
      pending_start_q <= dr_q[0];
      pending_abort_q <= dr_q[1];
    end
  end

  // Held command bits, without reset
  always_ff @(posedge tck) begin
    if (launch) begin
      cmd_start <= pending_start_q;
      cmd_abort <= pending_abort_q;
    end
  end

  // Busy from a start until the core's answer
  // Right after a start the copy still holds the last run's word, with busy
  // clear, and a start can wait here while the core is in reset. So from the
  // launch of a start we show busy until the acknowledge has arrived (3) and
  // two more words have been taken (2, 1), a take on the acknowledge's own
  // edge counting as the first. The first word may predate the command, but
  // the second was loaded after the core saw our acknowledge of the first.
  logic [1:0] start_hold_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      start_hold_q <= '0;
    else if (launch && pending_start_q)
      start_hold_q <= 2'd3;
    else if (start_hold_q == 2'd3 && ack_sync)
      start_hold_q <= status_take ? 2'd1 : 2'd2;
    else if (start_hold_q != 2'd3 && start_hold_q != 2'd0 && status_take)
      start_hold_q <= start_hold_q - 2'd1;
  end

  assign status_busy = status_q[16] || (start_hold_q != 2'd0);

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state_q == SHIFT_IR)
      tdo <= ir_shift_q[0];
    else if (state_q == SHIFT_DR)
      tdo <= dr_q[0];
    else
      tdo <= 1'b0;
  end

endmodule
