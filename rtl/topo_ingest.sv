// Tower ingest. Each accepted word reads its noise word, the four lanes are
// weighed (energy times reciprocal, 8 fraction bits dropped, saturated to 16
// bits) and classed against the two thresholds. The bank words go to the claim
// banks and the seed candidates to the seed queue six cycles after the word
// was on the pins. The noise macro also serves the table port while no event
// is being taken.
module topo_ingest (
  input  logic                     clk,
  input  logic                     rst_n,

  // Words from the input register
  input  logic                     word_valid,
  input  logic [7:0]               word_index,
  input  logic                     parity,
  input  logic [63:0]              word_data,
  input  logic                     busy,

  // Thresholds
  input  logic [15:0]              cfg_seed_thr,
  input  logic [15:0]              cfg_grow_thr,

  // Bank appends
  output logic [7:0]               ing_valid,
  output logic [7:0][7:0]          ing_addr,
  output logic [7:0][31:0]         ing_data,

  // Seed offers, best first
  output logic [3:0]               offer_valid,
  output logic [3:0][15:0]         offer_sig,
  output logic [3:0][9:0]          offer_tower,

  // Noise table port
  input  logic                     tbl_req,
  input  logic                     tbl_write,
  input  logic [7:0]               tbl_index,
  input  logic [63:0]              tbl_wdata,
  output logic                     tbl_ack,
  output logic [63:0]              tbl_rdata,

  // Memory BIST
  input  nidd_pkg::bist_req_t      bist,
  output logic                     bist_fail
);

  import nidd_pkg::*;

  localparam logic [1:0] CLASS_NONE   = 2'd0;
  localparam logic [1:0] CLASS_GROWTH = 2'd1;
  localparam logic [1:0] CLASS_SEED   = 2'd2;

  typedef enum logic [1:0] {
    T_IDLE,
    T_WAIT,
    T_ANSWER,
    T_DONE
  } table_state_t;

  table_state_t table_state_q;
  logic         table_go;

  logic         noise_en;
  logic         noise_write;
  logic [7:0]   noise_addr;
  logic [63:0]  noise_rdata;

  // Noise macro, shared with the table port
  assign table_go    = (table_state_q == T_IDLE) && tbl_req && !busy;
  assign noise_en    = word_valid || table_go;
  assign noise_write = table_go && tbl_write;
  assign noise_addr  = table_go ? tbl_index : word_index;

  topo_sram_1p_256x64 u_noise (
    .clk       (clk),
    .en        (noise_en),
    .write     (noise_write),
    .addr      (noise_addr),
    .wdata     (tbl_wdata),
    .rdata     (noise_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // Table access
  // The read word is in the wrapper register two cycles after the address, and
  // we rest one cycle after the answer so a request that is still up is not
  // taken twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state_q <= T_IDLE;
    end else begin
      case (table_state_q)
        T_IDLE: begin
          if (table_go)
            table_state_q <= T_WAIT;
        end
        T_WAIT:
          table_state_q <= T_ANSWER;
        T_ANSWER:
          table_state_q <= T_DONE;
        default:
          table_state_q <= T_IDLE;
      endcase
    end
  end

  assign tbl_ack   = (table_state_q == T_ANSWER);
  assign tbl_rdata = noise_rdata;

  // Word pipeline up to the noise read data
  logic        valid_s1_q;
  logic        valid_s2_q;
  logic        valid_s3_q;
  logic        valid_s4_q;
  logic [7:0]  index_s1_q;
  logic [7:0]  index_s2_q;
  logic [7:0]  index_s3_q;
  logic [7:0]  index_s4_q;
  logic        parity_s1_q;
  logic        parity_s2_q;
  logic        parity_s3_q;
  logic        parity_s4_q;
  logic [63:0] data_s1_q;
  logic [63:0] data_s2_q;
  logic [63:0] data_s3_q;
  logic [63:0] data_s4_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1_q <= 1'b0;
      valid_s2_q <= 1'b0;
      valid_s3_q <= 1'b0;
      valid_s4_q <= 1'b0;
    end else begin
      valid_s1_q <= word_valid;
      valid_s2_q <= valid_s1_q;
      valid_s3_q <= valid_s2_q;
      valid_s4_q <= valid_s3_q;
    end
  end

  always_ff @(posedge clk) begin
    index_s1_q  <= word_index;
    index_s2_q  <= index_s1_q;
    index_s3_q  <= index_s2_q;
    index_s4_q  <= index_s3_q;
    parity_s1_q <= parity;
    parity_s2_q <= parity_s1_q;
    parity_s3_q <= parity_s2_q;
    parity_s4_q <= parity_s3_q;
    data_s1_q   <= word_data;
    data_s2_q   <= data_s1_q;
    data_s3_q   <= data_s2_q;
    data_s4_q   <= data_s3_q;
  end

  // Significance and class
  logic [3:0][23:0] product;
  logic [3:0][15:0] sig_d;
  logic [3:0][1:0]  class_d;
  logic [3:0][15:0] sig_s4_q;
  logic [3:0][1:0]  class_s4_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    topo_multiplier u_multiplier (
      .clk          (clk),
      .a            (data_s2_q[16*lane +: 16]),
      .b            (noise_rdata[16*lane +: 16]),
      .product_high (product[lane])
    );

    assign sig_d[lane] = (product[lane][23:16] != 8'd0) ? 16'hFFFF : product[lane][15:0];

    always_comb begin
      if (sig_d[lane] >= cfg_seed_thr)
        class_d[lane] = CLASS_SEED;
      else if (sig_d[lane] >= cfg_grow_thr)
        class_d[lane] = CLASS_GROWTH;
      else
        class_d[lane] = CLASS_NONE;
    end
  end

  always_ff @(posedge clk) begin
    sig_s4_q   <= sig_d;
    class_s4_q <= class_d;
  end

  // Lane to bank routing
  // The four towers of word k lie in the consecutive banks base .. base + 3
  // (mod 8), with base = 2 eta + 4 k[0], and share the address {p, k[7:1]}.
  logic [2:0]      bank_base;
  logic [7:0]      bank_valid_d;
  logic [7:0][1:0] bank_lane;

  assign bank_base = {index_s4_q[4:3], 1'b0} + {index_s4_q[0], 2'b00};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_lane[bank]    = 2'(3'(bank) - bank_base);
      bank_valid_d[bank] = valid_s4_q && ((3'(bank) - bank_base) < 3'd4);
    end
  end

  // Bank append registers, placed near the banks
  // Owner and visited start at 0, so only class and energy are registered.
  logic [7:0][17:0] bank_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ing_valid <= '0;
    else
      ing_valid <= bank_valid_d;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      ing_addr[bank]    <= {parity_s4_q, index_s4_q[7:1]};
      bank_word_q[bank] <= {class_s4_q[bank_lane[bank]], data_s4_q[16*bank_lane[bank] +: 16]};
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      ing_data[bank] = {14'b0, bank_word_q[bank]};
  end

  // Seed offers, sorted best first
  // The four candidates are put in order here, so the queue only has to place
  // them among its entries. Ties go to the lower lane, the lower tower.
  typedef struct packed {
    logic        valid;
    logic [15:0] sig;
    logic [1:0]  lane_rank;
    logic [1:0]  lane;
  } offer_t;

  // Compare and swap: element 0 of the result is the better offer
  function automatic offer_t [1:0] order(offer_t upper, offer_t lower);
    if ({lower.valid, lower.sig, lower.lane_rank} > {upper.valid, upper.sig, upper.lane_rank})
      return {upper, lower};
    return {lower, upper};
  endfunction

  offer_t [3:0] offer_sorted;
  offer_t [1:0] offer_pair;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      offer_sorted[lane].valid     = valid_s4_q && (class_s4_q[lane] == CLASS_SEED);
      offer_sorted[lane].sig       = sig_s4_q[lane];
      offer_sorted[lane].lane_rank = ~2'(lane);
      offer_sorted[lane].lane      = 2'(lane);
    end
    offer_pair = order(offer_sorted[0], offer_sorted[1]);
    offer_sorted[0] = offer_pair[0];
    offer_sorted[1] = offer_pair[1];
    offer_pair = order(offer_sorted[2], offer_sorted[3]);
    offer_sorted[2] = offer_pair[0];
    offer_sorted[3] = offer_pair[1];
    offer_pair = order(offer_sorted[0], offer_sorted[2]);
    offer_sorted[0] = offer_pair[0];
    offer_sorted[2] = offer_pair[1];
    offer_pair = order(offer_sorted[1], offer_sorted[3]);
    offer_sorted[1] = offer_pair[0];
    offer_sorted[3] = offer_pair[1];
    offer_pair = order(offer_sorted[1], offer_sorted[2]);
    offer_sorted[1] = offer_pair[0];
    offer_sorted[2] = offer_pair[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        offer_valid[lane] <= offer_sorted[lane].valid;
    end
  end

  logic [7:0]      offer_index_q;
  logic [3:0][1:0] offer_lane_q;

  always_ff @(posedge clk) begin
    offer_index_q <= index_s4_q;
    for (int lane = 0; lane < LANES; lane++) begin
      offer_sig[lane]    <= offer_sorted[lane].sig;
      offer_lane_q[lane] <= offer_sorted[lane].lane;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      offer_tower[lane] = {offer_index_q, offer_lane_q[lane]};
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(table_go && word_valid))
        else $error("ingest: table access while an event is taken");
  end

endmodule
