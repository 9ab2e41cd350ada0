// Core-side register file. It answers the requests of the AHB front end,
// holds configuration, status and the event counters, and sequences table
// reads and writes to the units that own the memories. A core reset sets a
// flag that only the AHB side's answer clears, and no request is performed
// while it is set, so a request raised before the reset is never performed
// after it.
module topo_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Handshake from the AHB front end
  input  logic        host_req,
  input  logic [13:0] host_addr,
  input  logic        host_write,
  input  logic [31:0] host_wdata,
  input  logic [31:0] host_stage,
  output logic        host_ack,
  output logic        host_error,
  output logic        host_busy,
  output logic [63:0] host_rdata,

  // Core reset exchange
  output logic        host_reset_pending,
  input  logic        host_reset_answer,

  // Configuration
  output logic        cfg_enable,
  output logic [15:0] cfg_seed_thr,
  output logic [15:0] cfg_grow_thr,

  // Datapath status and counter events
  input  logic        core_busy,
  input  logic        cnt_event_accepted,
  input  logic        cnt_event_dropped,
  input  logic        cnt_record,
  input  logic        cnt_truncated,
  input  logic        expanded_valid,
  input  logic [10:0] expanded_count,
  input  logic        unissued_valid,
  input  logic [5:0]  unissued_count,

  // Table port
  output logic        tbl_req,
  output logic        tbl_write,
  output logic        tbl_noise,
  output logic [9:0]  tbl_index,
  output logic [63:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [63:0] tbl_rdata,

  // Memory BIST
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail_any,
  input  logic        bist_start,
  output logic        bist_idle
);

  import nidd_pkg::*;

  typedef enum logic [1:0] {
    C_IDLE,
    C_TABLE,
    C_HOLD
  } state_t;

  state_t state_q;

  // Request synchronizer and refill after core reset
  logic       req_sync;
  logic       answer_sync;
  logic [1:0] settle_q;
  logic       settled;

  topo_sync #(.WIDTH(2)) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({host_req, host_reset_answer}),
    .q     ({req_sync, answer_sync})
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      settle_q <= '0;
    else
      settle_q <= {settle_q[0], 1'b1};
  end

  assign settled = settle_q[1];

  // Reset flag
  // It is set for as long as the reset is asserted and stays set until the
  // AHB side has answered with its request low, however short the reset was.
  logic reset_pending_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      reset_pending_q <= 1'b1;
    else if (settled && answer_sync && !req_sync)
      reset_pending_q <= 1'b0;
  end

  assign host_reset_pending = reset_pending_q;

  // Status
  logic tables_valid_q;
  logic status_idle;

  assign status_idle = !cfg_enable && !core_busy && !bist_busy;

  // Decode
  logic       decide;
  logic       is_register;
  logic       is_noise;
  logic       is_adjacency;
  logic       is_table;
  logic       is_high_half;
  logic [3:0] register_index;

  assign decide         = (state_q == C_IDLE) && settled && req_sync && !reset_pending_q;
  assign is_register    = (host_addr[13:4] == '0);
  assign register_index = host_addr[3:0];
  assign is_noise       = (host_addr[13:9] == 5'b00010);
  assign is_adjacency   = (host_addr[13:11] == 3'b001);
  assign is_table       = is_noise || is_adjacency;
  assign is_high_half   = host_addr[0];

  localparam logic [3:0] REG_ID        = 4'd0;
  localparam logic [3:0] REG_CTRL      = 4'd1;
  localparam logic [3:0] REG_STATUS    = 4'd2;
  localparam logic [3:0] REG_SEED_THR  = 4'd3;
  localparam logic [3:0] REG_GROW_THR  = 4'd4;
  localparam logic [3:0] REG_CONFIG    = 4'd5;
  localparam logic [3:0] REG_EVENTS    = 4'd8;
  localparam logic [3:0] REG_DROPPED   = 4'd9;
  localparam logic [3:0] REG_RECORDS   = 4'd10;
  localparam logic [3:0] REG_TRUNCATED = 4'd11;
  localparam logic [3:0] REG_EXPANDED  = 4'd12;
  localparam logic [3:0] REG_UNISSUED  = 4'd13;

  logic [31:0] count_events_q;
  logic [31:0] count_dropped_q;
  logic [31:0] count_records_q;
  logic [31:0] count_truncated_q;
  logic [31:0] count_expanded_q;
  logic [31:0] count_unissued_q;

  logic [31:0] read_value;
  logic        access_error;
  logic        ctrl_write;
  logic        seed_write;
  logic        grow_write;
  logic        table_start;

  always_comb begin
    read_value   = '0;
    access_error = 1'b0;
    ctrl_write   = 1'b0;
    seed_write   = 1'b0;
    grow_write   = 1'b0;
    table_start  = 1'b0;

    if (is_register) begin
      case (register_index)
        REG_ID: begin
          read_value   = BLOCK_ID;
          access_error = host_write;
        end
        REG_CTRL: begin
          read_value = {31'b0, cfg_enable};
          if (host_write) begin
            access_error = (host_wdata[0] && (!tables_valid_q || bist_busy)) ||
                           (host_wdata[2] && !status_idle);
            ctrl_write   = !access_error;
          end
        end
        REG_STATUS: begin
          read_value   = {26'b0, core_busy, bist_fail_any, bist_done, bist_busy,
                          tables_valid_q, status_idle};
          access_error = host_write;
        end
        REG_SEED_THR: begin
          read_value   = {16'b0, cfg_seed_thr};
          access_error = host_write && !status_idle;
          seed_write   = host_write && status_idle;
        end
        REG_GROW_THR: begin
          read_value   = {16'b0, cfg_grow_thr};
          access_error = host_write && !status_idle;
          grow_write   = host_write && status_idle;
        end
        REG_CONFIG: begin
          read_value   = 32'(ENGINES);
          access_error = host_write;
        end
        REG_EVENTS: begin
          read_value   = count_events_q;
          access_error = host_write;
        end
        REG_DROPPED: begin
          read_value   = count_dropped_q;
          access_error = host_write;
        end
        REG_RECORDS: begin
          read_value   = count_records_q;
          access_error = host_write;
        end
        REG_TRUNCATED: begin
          read_value   = count_truncated_q;
          access_error = host_write;
        end
        REG_EXPANDED: begin
          read_value   = count_expanded_q;
          access_error = host_write;
        end
        REG_UNISSUED: begin
          read_value   = count_unissued_q;
          access_error = host_write;
        end
        default: access_error = 1'b1;
      endcase
    end else if (is_table) begin
      access_error = !status_idle;
      table_start  = status_idle && (host_write == is_high_half);
    end else begin
      access_error = 1'b1;
    end
  end

  // Register writes
  logic clear_counters;
  logic set_tables_loaded;

  assign clear_counters    = decide && ctrl_write && host_wdata[1];
  assign set_tables_loaded = decide && ctrl_write && host_wdata[2];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      cfg_enable <= 1'b0;
    else if (decide && ctrl_write)
      cfg_enable <= host_wdata[0];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      tables_valid_q <= 1'b0;
    else if (bist_start)
      tables_valid_q <= 1'b0;
    else if (set_tables_loaded)
      tables_valid_q <= 1'b1;
  end

  // Thresholds
  // Gates of registers with a reset are also opened during reset, so a
  // simulator that starts with the reset already low still loads the values.
  logic seed_gclk;
  logic grow_gclk;

  topo_clock_gate u_seed_gate (
    .clk       (core_clk),
    .enable    (decide && seed_write || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (seed_gclk)
  );

  topo_clock_gate u_grow_gate (
    .clk       (core_clk),
    .enable    (decide && grow_write || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (grow_gclk)
  );

  always_ff @(posedge seed_gclk or negedge core_rst_n) begin
    if (!core_rst_n)
      cfg_seed_thr <= 16'hFFFF;
    else
      cfg_seed_thr <= host_wdata[15:0];
  end

  always_ff @(posedge grow_gclk or negedge core_rst_n) begin
    if (!core_rst_n)
      cfg_grow_thr <= 16'hFFFF;
    else
      cfg_grow_thr <= host_wdata[15:0];
  end

  // Counters
  // A clear in the same cycle as an event wins, and that event is not counted.
  logic [5:0] count_enable;
  logic [5:0] count_gclk;

  assign count_enable[0] = clear_counters || cnt_event_accepted;
  assign count_enable[1] = clear_counters || cnt_event_dropped;
  assign count_enable[2] = clear_counters || cnt_record;
  assign count_enable[3] = clear_counters || cnt_truncated;
  assign count_enable[4] = clear_counters || expanded_valid;
  assign count_enable[5] = clear_counters || unissued_valid;

  for (genvar i = 0; i < 6; i++) begin : g_count_gate
    topo_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (count_enable[i] || !core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (count_gclk[i])
    );
  end

  always_ff @(posedge count_gclk[0] or negedge core_rst_n) begin
    if (!core_rst_n)
      count_events_q <= '0;
    else
      count_events_q <= clear_counters ? '0 : count_events_q + 32'd1;
  end

  always_ff @(posedge count_gclk[1] or negedge core_rst_n) begin
    if (!core_rst_n)
      count_dropped_q <= '0;
    else
      count_dropped_q <= clear_counters ? '0 : count_dropped_q + 32'd1;
  end

  always_ff @(posedge count_gclk[2] or negedge core_rst_n) begin
    if (!core_rst_n)
      count_records_q <= '0;
    else
      count_records_q <= clear_counters ? '0 : count_records_q + 32'd1;
  end

  always_ff @(posedge count_gclk[3] or negedge core_rst_n) begin
    if (!core_rst_n)
      count_truncated_q <= '0;
    else
      count_truncated_q <= clear_counters ? '0 : count_truncated_q + 32'd1;
  end

  always_ff @(posedge count_gclk[4] or negedge core_rst_n) begin
    if (!core_rst_n)
      count_expanded_q <= '0;
    else
      count_expanded_q <= clear_counters ? '0 : {21'b0, expanded_count};
  end

  always_ff @(posedge count_gclk[5] or negedge core_rst_n) begin
    if (!core_rst_n)
      count_unissued_q <= '0;
    else
      count_unissued_q <= clear_counters ? '0 : count_unissued_q + {26'b0, unissued_count};
  end

  // Table port
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      tbl_req <= 1'b0;
    else if (decide && table_start)
      tbl_req <= 1'b1;
    else if (tbl_ack)
      tbl_req <= 1'b0;
  end

  logic table_gclk;

  topo_clock_gate u_table_gate (
    .clk       (core_clk),
    .enable    (decide && table_start),
    .scan_en   (scan_en),
    .gated_clk (table_gclk)
  );

  always_ff @(posedge table_gclk) begin
    tbl_write <= host_write;
    tbl_noise <= is_noise;
    tbl_index <= is_noise ? {2'b00, host_addr[8:1]} : host_addr[10:1];
    tbl_wdata <= {host_wdata, host_stage};
  end

  // Answer
  // The answer data is loaded on the edge that raises host_ack and stays put
  // until the request falls. The AHB side reads it two hclk edges after it
  // samples the acknowledge, well inside the bound on the held data.
  logic answer_gclk;
  logic load_answer;

  assign load_answer = (decide && !table_start) || (state_q == C_TABLE && tbl_ack);

  topo_clock_gate u_answer_gate (
    .clk       (core_clk),
    .enable    (load_answer),
    .scan_en   (scan_en),
    .gated_clk (answer_gclk)
  );

  always_ff @(posedge answer_gclk) begin
    if (state_q == C_TABLE) begin
      host_error <= 1'b0;
      host_rdata <= tbl_rdata;
    end else begin
      host_error <= access_error;
      host_rdata <= {32'b0, read_value};
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q   <= C_IDLE;
      host_ack  <= 1'b0;
      host_busy <= 1'b0;
    end else begin
      case (state_q)
        C_IDLE: begin
          if (decide) begin
            host_busy <= 1'b1;
            host_ack  <= !table_start;
            state_q   <= table_start ? C_TABLE : C_HOLD;
          end
        end

        C_TABLE: begin
          if (tbl_ack) begin
            host_ack <= 1'b1;
            state_q  <= C_HOLD;
          end
        end

        default: begin
          if (!req_sync) begin
            host_ack  <= 1'b0;
            host_busy <= 1'b0;
            state_q   <= C_IDLE;
          end
        end
      endcase
    end
  end

  // A start of memory BIST must not meet a table access or a CTRL write, so
  // both are counted as not idle in the cycle they are decided.
  assign bist_idle = !cfg_enable && !core_busy && (state_q != C_TABLE) &&
                     !(decide && (table_start || (is_register && register_index == REG_CTRL &&
                                                  host_write)));

endmodule
