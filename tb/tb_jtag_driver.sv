// IEEE 1149.1 driver with a TAP state mirror
`timescale 1ns/1ps
module tb_jtag_driver (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam int OP_IDLE = 0;
  localparam int OP_RESET = 1;
  localparam int OP_IR = 2;
  localparam int OP_DR = 3;
  localparam int OP_DR_PARTIAL = 4;
  localparam int MAX_STEPS = 80;
  localparam real SKEW_NS = 1.0;

  tap_state_t state = TEST_LOGIC_RESET;
  int protocol_errors = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(input tap_state_t current, input bit mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(negedge trst_n)
    state = TEST_LOGIC_RESET;

  // One TCK cycle. TMS and TDI change on the falling edge and TDO is taken on
  // the rising edge. Outside the two shift states TDO must be held at 0.
  task automatic step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    #(SKEW_NS);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    if (trst_n !== 1'b1) begin
      state = TEST_LOGIC_RESET;
    end else begin
      if (state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
        protocol_errors++;
        if (protocol_errors <= 10)
          $display("BENCH FAIL: JTAG at %0.1f ns: TDO is %b in state %s", $realtime, tdo, state.name());
      end
      if ((state == SHIFT_DR || state == SHIFT_IR) && $isunknown(tdo)) begin
        protocol_errors++;
        if (protocol_errors <= 10)
          $display("BENCH FAIL: JTAG at %0.1f ns: TDO unknown while shifting", $realtime);
      end
      state = next_state(state, mode);
    end
  endtask

  // Operation server, one process for every TCK sequence (see the AHB master).
  // The shift operations start and end in Run-Test/Idle, LSB first.
  int          request_op = OP_IDLE;
  int          request_length = 0;
  logic [63:0] request_data = '0;
  int          request_count = 0;
  int          done_count = 0;
  logic [63:0] reply_data = '0;

  initial begin
    bit mode_bits [MAX_STEPS];
    bit data_bits [MAX_STEPS];
    int steps;
    int first_shift;
    int length;
    bit out;
    forever begin
      wait (request_count != done_count);
      steps = 0;
      first_shift = 0;
      length = request_length;
      case (request_op)
        OP_RESET: begin
          repeat (5) begin
            mode_bits[steps] = 1'b1;
            steps++;
          end
          mode_bits[steps] = 1'b0;
          steps++;
        end
        OP_IR, OP_DR, OP_DR_PARTIAL: begin
          mode_bits[steps] = 1'b1;
          steps++;
          if (request_op == OP_IR) begin
            mode_bits[steps] = 1'b1;
            steps++;
          end
          mode_bits[steps] = 1'b0;
          steps++;
          mode_bits[steps] = 1'b0;
          steps++;
          first_shift = steps;
          for (int i = 0; i < length; i++) begin
            mode_bits[steps] = (request_op != OP_DR_PARTIAL) && (i == length - 1);
            data_bits[steps] = request_data[i];
            steps++;
          end
          if (request_op != OP_DR_PARTIAL) begin
            mode_bits[steps] = 1'b1;
            steps++;
            mode_bits[steps] = 1'b0;
            steps++;
          end
        end
        default: begin
          for (int i = 0; i < length; i++) begin
            mode_bits[steps] = 1'b0;
            steps++;
          end
        end
      endcase
      reply_data = '0;
      for (int i = 0; i < steps; i++) begin
        step(mode_bits[i], (i >= first_shift && i < first_shift + length) ? data_bits[i] : 1'b0, out);
        if (i >= first_shift && i < first_shift + length)
          reply_data[i - first_shift] = out;
      end
      done_count++;
    end
  end

  task automatic run(input int op, input int length, input logic [63:0] data, output logic [63:0] captured);
    wait (request_count == done_count);
    request_op = op;
    request_length = length;
    request_data = data;
    request_count++;
    wait (done_count == request_count);
    captured = reply_data;
  endtask

endmodule
