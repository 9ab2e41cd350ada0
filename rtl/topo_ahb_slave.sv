// AHB-Lite front end on hclk. Every accepted access except a low-half table
// write is passed to the core domain by a four-phase request and acknowledge
// handshake, with HREADYOUT low until the answer comes back. A low-half table
// write only loads the staging register and completes with no wait state. Bad
// sizes, misaligned or unmapped addresses and accesses while the core is in
// reset end here with a two-cycle ERROR. Every core reset raises a flag on the
// core side, which we answer by ending the access in flight with ERROR.
module topo_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Handshake to the core side
  output logic        host_req,
  output logic [13:0] host_addr,
  output logic        host_write,
  output logic [31:0] host_wdata,
  output logic [31:0] host_stage,
  input  logic        host_ack,
  input  logic        host_error,
  input  logic        host_busy,
  input  logic [63:0] host_rdata,

  // Core reset exchange
  input  logic        host_reset_pending,
  output logic        host_reset_answer
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_REQUEST,
    S_ERROR1,
    S_ERROR2,
    S_STAGE
  } state_t;

  state_t state_q;

  // Crossings from the core side
  logic ack_sync;
  logic busy_sync;
  logic core_rst_sync_n;
  logic pending_sync;
  logic core_running;

  topo_sync #(.WIDTH(4)) u_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({host_ack, host_busy, core_rst_n, host_reset_pending}),
    .q     ({ack_sync, busy_sync, core_rst_sync_n, pending_sync})
  );

  // The chip drives core_rst_n straight through in test mode.
  assign core_running = test_mode ? core_rst_n : core_rst_sync_n;

  // Synchronizer refill after hresetn
  logic [2:0] settle_q;
  logic       settled;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      settle_q <= '0;
    else
      settle_q <= {settle_q[1:0], 1'b1};
  end

  assign settled = settle_q[2];

  // Core reset exchange
  // The answer simply echoes the flag. The core clears the flag once it sees
  // the answer with the request low, and the answer then falls in turn.
  logic answer_q;
  logic reset_seen;
  logic exchange;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      answer_q <= 1'b0;
    else
      answer_q <= pending_sync;
  end

  assign host_reset_answer = answer_q;
  assign reset_seen        = settled && pending_sync && !answer_q;
  assign exchange          = pending_sync || answer_q;

  // Address phase
  logic take;
  logic take_stage;
  logic ready_cycle;
  logic table_address;

  assign ready_cycle   = (state_q == S_IDLE) || (state_q == S_ERROR2) || (state_q == S_STAGE);
  assign take          = ready_cycle && hsel && hready && htrans[1];
  assign table_address = (haddr[15:11] == 5'b00010) || (haddr[15:13] == 3'b001);
  assign take_stage    = take && hwrite && (hsize == 3'd2) && (haddr[2:0] == 3'b000) && table_address;

  logic        access_gclk;
  logic [15:0] access_addr_q;
  logic        access_write_q;
  logic [2:0]  access_size_q;

  topo_clock_gate u_access_gate (
    .clk       (hclk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (access_gclk)
  );

  always_ff @(posedge access_gclk) begin
    access_addr_q  <= haddr;
    access_write_q <= hwrite;
    access_size_q  <= hsize;
  end

  // Map
  logic is_register;
  logic is_table;
  logic is_low_half;
  logic is_bad;

  always_comb begin
    is_register = 1'b0;
    if (access_addr_q[15:6] == '0) begin
      case (access_addr_q[5:2])
        4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5: is_register = 1'b1;
        4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13: is_register = 1'b1;
        default: is_register = 1'b0;
      endcase
    end
  end

  assign is_table    = (access_addr_q[15:11] == 5'b00010) || (access_addr_q[15:13] == 3'b001);
  assign is_low_half = !access_addr_q[2];
  assign is_bad      = (access_size_q != 3'd2) || (access_addr_q[1:0] != 2'b00) ||
                       !(is_register || is_table);

  // Access age
  // The synchronizers lag by two cycles, so a core reset seen less than two
  // cycles after the address phase may have come before it. Such an access is
  // not cut but waits for the exchange and is then sent (again). Only a reset
  // seen later than that ends the access with ERROR. In the same way an access
  // is refused for a core held in reset only from its third cycle, so an
  // access in the first cycle after the release goes on.
  logic [1:0] age_q;
  logic       in_flight_at_reset;
  logic       retry;
  logic       core_refused;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      age_q <= '0;
    else if (take)
      age_q <= '0;
    else if (age_q != 2'd3)
      age_q <= age_q + 2'd1;
  end

  assign in_flight_at_reset = reset_seen && (age_q >= 2'd2);
  assign retry              = reset_seen && (age_q < 2'd2);
  assign core_refused       = !core_running && (age_q >= 2'd2);

  // Request launch and answer
  logic        raise;
  logic        answered;
  logic        load_hold;
  logic [31:0] stage_q;
  logic [31:0] hold_q;

  assign raise     = (state_q == S_DECODE) && settled && !is_bad && core_running && !exchange &&
                     !ack_sync && !busy_sync;
  assign answered  = (state_q == S_REQUEST) && ack_sync && !pending_sync;
  assign load_hold = answered && !host_error && is_table && is_low_half && !access_write_q;

  // Held request registers
  // These have no reset on purpose, so the core never sees them move under a
  // request that it has already seen, even across hresetn.
  logic request_gclk;

  topo_clock_gate u_request_gate (
    .clk       (hclk),
    .enable    (raise),
    .scan_en   (scan_en),
    .gated_clk (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    host_addr  <= access_addr_q[15:2];
    host_write <= access_write_q;
    host_wdata <= hwdata;
    host_stage <= stage_q;
  end

  // Table halves
  // Both gates open during reset, so a simulator that starts with hresetn
  // already low still clears the registers.
  logic        stage_gclk;
  logic        hold_gclk;

  topo_clock_gate u_stage_gate (
    .clk       (hclk),
    .enable    ((state_q == S_STAGE) || !hresetn),
    .scan_en   (scan_en),
    .gated_clk (stage_gclk)
  );

  topo_clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (load_hold || !hresetn),
    .scan_en   (scan_en),
    .gated_clk (hold_gclk)
  );

  always_ff @(posedge stage_gclk or negedge hresetn) begin
    if (!hresetn)
      stage_q <= '0;
    else
      stage_q <= hwdata;
  end

  always_ff @(posedge hold_gclk or negedge hresetn) begin
    if (!hresetn)
      hold_q <= '0;
    else
      hold_q <= host_rdata[63:32];
  end

  // Transfer state and bus outputs
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q   <= S_IDLE;
      host_req  <= 1'b0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      case (state_q)
        S_IDLE, S_ERROR2, S_STAGE: begin
          hresp <= 1'b0;
          if (take_stage) begin
            state_q   <= S_STAGE;
            hreadyout <= 1'b1;
          end else if (take) begin
            state_q   <= S_DECODE;
            hreadyout <= 1'b0;
          end else begin
            state_q   <= S_IDLE;
            hreadyout <= 1'b1;
          end
        end

        S_DECODE: begin
          if (in_flight_at_reset || (settled && is_bad) || core_refused) begin
            state_q <= S_ERROR1;
            hresp   <= 1'b1;
          end else if (raise) begin
            state_q  <= S_REQUEST;
            host_req <= 1'b1;
          end
        end

        S_REQUEST: begin
          if (retry) begin
            host_req <= 1'b0;
            state_q  <= S_DECODE;
          end else if (pending_sync) begin
            host_req <= 1'b0;
            state_q  <= S_ERROR1;
            hresp    <= 1'b1;
          end else if (ack_sync) begin
            host_req <= 1'b0;
            if (host_error) begin
              state_q <= S_ERROR1;
              hresp   <= 1'b1;
            end else begin
              state_q   <= S_IDLE;
              hreadyout <= 1'b1;
              if (!access_write_q)
                hrdata <= (is_table && !is_low_half) ? hold_q : host_rdata[31:0];
            end
          end
        end

        S_ERROR1: begin
          state_q   <= S_ERROR2;
          hreadyout <= 1'b1;
        end

        default: begin
          state_q   <= S_IDLE;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
        end
      endcase
    end
  end

endmodule
