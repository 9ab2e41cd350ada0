// AHB-Lite front end on hclk. Every accepted access is passed to the core
// domain by a four-phase request and acknowledge handshake, and the transfer
// is held with HREADYOUT low until the answer comes back. Bad sizes,
// misaligned or unmapped addresses and accesses while the core is in reset end
// here with a two-cycle ERROR. After hresetn we wait for the synchronizers to
// refill and for the core side to be idle before raising a new request.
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
  input  logic [63:0] host_rdata
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_REQUEST,
    S_ERROR1,
    S_ERROR2
  } state_t;

  state_t state_q;

  // Crossings from the core side
  logic ack_sync;
  logic busy_sync;
  logic core_rst_sync_n;
  logic core_running;

  topo_sync #(.WIDTH(3)) u_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({host_ack, host_busy, core_rst_n}),
    .q     ({ack_sync, busy_sync, core_rst_sync_n})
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

  // Address phase
  logic take;
  logic ready_cycle;

  assign ready_cycle = (state_q == S_IDLE) || (state_q == S_ERROR2);
  assign take        = ready_cycle && hsel && hready && htrans[1];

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
                       !(is_register || is_table) || !core_running;

  // Request launch and answer
  logic        raise;
  logic        answered;
  logic        load_stage;
  logic        load_hold;
  logic [31:0] stage_q;
  logic [31:0] hold_q;

  assign raise      = (state_q == S_DECODE) && settled && !is_bad && !ack_sync && !busy_sync;
  assign answered   = (state_q == S_REQUEST) && ack_sync;
  assign load_stage = answered && !host_error && is_table && is_low_half && access_write_q;
  assign load_hold  = answered && !host_error && is_table && is_low_half && !access_write_q;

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
    .enable    (load_stage || !hresetn),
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
      stage_q <= host_wdata;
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
        S_IDLE, S_ERROR2: begin
          hresp <= 1'b0;
          if (take) begin
            state_q   <= S_DECODE;
            hreadyout <= 1'b0;
          end else begin
            state_q   <= S_IDLE;
            hreadyout <= 1'b1;
          end
        end

        S_DECODE: begin
          if (settled && is_bad) begin
            state_q <= S_ERROR1;
            hresp   <= 1'b1;
          end else if (raise) begin
            state_q  <= S_REQUEST;
            host_req <= 1'b1;
          end
        end

        S_REQUEST: begin
          if (ack_sync) begin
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
          end else if (!core_running) begin
            host_req <= 1'b0;
            state_q  <= S_ERROR1;
            hresp    <= 1'b1;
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
