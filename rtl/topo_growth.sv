// Growth core
//
// Holds the growth timing (growth cycle g, window g = 0..255, rotation phase, window parity), the claim
// banks, the engines with their crossbar, the steal drain, the adjacency service and the seed issue.
// Sends and corrections go to the cluster table, the expansion and unissued counts to the registers.
module topo_growth
  import nidd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Event control
  input  logic                          grow_start,
  input  logic                          grow_parity,

  // Ingest
  input  logic [BANKS-1:0]              ing_valid,
  input  logic [BANKS-1:0][7:0]         ing_addr,
  input  logic [BANKS-1:0][31:0]        ing_data,

  // Seed queue
  input  logic                          seed_load,
  input  logic [5:0]                    seed_count,
  input  logic [0:RANKS-1][9:0]         seed_tower,

  // Cluster table
  output logic [ENGINES-1:0]            send_valid,
  output logic [ENGINES-1:0][4:0]       send_rank,
  output logic [ENGINES-1:0][25:0]      send_energy,
  output logic [ENGINES-1:0][30:0]      send_eta,
  output logic [ENGINES-1:0][30:0]      send_dphi,
  output logic [ENGINES-1:0][10:0]      send_count,
  output logic [ENGINES-1:0]            send_truncated,
  output logic [ENGINES-1:0]            send_seed_lost,
  output logic                          send_parity,
  output logic [1:0]                    corr_valid,
  output logic [1:0][4:0]               corr_rank,
  output logic [1:0][15:0]              corr_energy,
  output logic [1:0][9:0]               corr_tower,
  output logic                          corr_parity,

  // Registers
  output logic                          expanded_valid,
  output logic [10:0]                   expanded_count,
  output logic                          unissued_valid,
  output logic [5:0]                    unissued_count,

  // Adjacency table port
  input  logic                          tbl_req,
  input  logic                          tbl_write,
  input  logic [9:0]                    tbl_index,
  input  logic [63:0]                   tbl_wdata,
  output logic                          tbl_ack,
  output logic [63:0]                   tbl_rdata,

  // Memory BIST
  input  bist_req_t                     bist,
  output logic [14:0]                   bist_fail
);

  localparam int PHASE_BITS = $clog2(ROTATION_PERIOD);

  // ---------------------------------------------------------------
  // Growth timing
  // ---------------------------------------------------------------
  // The seed list arrives two cycles ahead of the start pulse, so the counters are set from it and
  // read 0 in g = 0 without the pulse in the claim issue paths. The growth cycle stops at 511, which is
  // outside every window. The bank rotation and the adjacency turns share one phase, because both
  // repeat every max(ENGINES, 4) cycles.
  logic                  arm;
  logic                  armed;
  logic [8:0]            growth_cycle;
  logic [PHASE_BITS-1:0] phase;
  logic                  window_parity;
  logic                  window;
  logic                  window_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm          <= 1'b0;
      armed        <= 1'b0;
      growth_cycle <= 9'd511;
      phase        <= '0;
    end else begin
      arm   <= seed_load;
      armed <= arm;
      if (arm)
        growth_cycle <= '0;
      else if (growth_cycle != 9'd511)
        growth_cycle <= growth_cycle + 1'b1;
      if (arm || phase == PHASE_BITS'(ROTATION_PERIOD - 1))
        phase <= '0;
      else
        phase <= phase + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (grow_start)
      window_parity <= grow_parity;
  end

  assign window     = !growth_cycle[8];
  assign window_end = growth_cycle == 9'd255;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (grow_start == armed)
        else $error("growth start pulse not two cycles after the seed list");
    end
  end

  // ---------------------------------------------------------------
  // Claim banks
  // ---------------------------------------------------------------
  logic [BANKS-1:0]                 claim_valid;
  claim_t [BANKS-1:0]               claim;
  logic [BANKS-1:0]                 bank_response_valid;
  claim_response_t [BANKS-1:0]      bank_response;
  logic [BANKS-1:0]                 steal_valid;
  correction_t [BANKS-1:0]          steal_head;
  logic [BANKS-1:0]                 steal_pop;
  logic [BANKS-1:0]                 bank_blocked;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    topo_claim_bank #(
      .BANK (b)
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .grow_start     (grow_start),
      .window_parity  (window_parity),
      .claim_valid    (claim_valid[b]),
      .claim          (claim[b]),
      .response_valid (bank_response_valid[b]),
      .response       (bank_response[b]),
      .ingest_valid   (ing_valid[b]),
      .ingest_address (ing_addr[b]),
      .ingest_data    (ing_data[b]),
      .steal_valid    (steal_valid[b]),
      .steal_head     (steal_head[b]),
      .steal_pop      (steal_pop[b]),
      .blocked        (bank_blocked[b]),
      .bist           (bist),
      .bist_fail      (bist_fail[b])
    );
  end

  // ---------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------
  logic [REQUESTER_SLOTS-1:0]            owned_valid;
  logic [REQUESTER_SLOTS-1:0][2:0]       owned_bank;
  logic [REQUESTER_SLOTS-1:0]            request_valid;
  claim_t [REQUESTER_SLOTS-1:0]          request;
  logic [REQUESTER_SLOTS-1:0]            slot_response_valid;
  claim_response_t [REQUESTER_SLOTS-1:0] slot_response;

  topo_crossbar u_crossbar (
    .clk                 (clk),
    .phase               (phase),
    .owned_valid         (owned_valid),
    .owned_bank          (owned_bank),
    .request_valid       (request_valid),
    .request             (request),
    .claim_valid         (claim_valid),
    .claim               (claim),
    .bank_response_valid (bank_response_valid),
    .bank_response       (bank_response),
    .slot_response_valid (slot_response_valid),
    .slot_response       (slot_response)
  );

  // ---------------------------------------------------------------
  // Steal drain
  // ---------------------------------------------------------------
  logic [1:0]        correction_valid;
  correction_t [1:0] correction;

  topo_steal_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_bank       (growth_cycle[2:0]),
    .steal_valid      (steal_valid),
    .steal_head       (steal_head),
    .steal_pop        (steal_pop),
    .correction_valid (correction_valid),
    .correction       (correction)
  );

  assign corr_valid  = correction_valid;
  assign corr_parity = window_parity;
  assign send_parity = window_parity;

  for (genvar n = 0; n < 2; n++) begin : g_correction
    assign corr_rank[n]   = correction[n].rank;
    assign corr_energy[n] = correction[n].energy;
    assign corr_tower[n]  = correction[n].tower;
  end

  // ---------------------------------------------------------------
  // Adjacency
  // ---------------------------------------------------------------
  logic [ENGINES-1:0][1:0] adjacency_serve;
  logic [ENGINES-1:0]      adjacency_read;
  logic [ENGINES-1:0][9:0] adjacency_tower;
  logic [1:0][63:0]        adjacency_data;

  topo_adjacency u_adjacency (
    .clk        (clk),
    .rst_n      (rst_n),
    .window     (window),
    .phase      (phase),
    .serve      (adjacency_serve),
    .read_valid (adjacency_read),
    .read_tower (adjacency_tower),
    .read_data  (adjacency_data),
    .tbl_req    (tbl_req),
    .tbl_write  (tbl_write),
    .tbl_index  (tbl_index),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack),
    .tbl_rdata  (tbl_rdata),
    .bist       (bist),
    .bist_fail  (bist_fail[14:13])
  );

  // ---------------------------------------------------------------
  // Seed issue
  // ---------------------------------------------------------------
  logic [ENGINES-1:0] engine_free;
  logic [ENGINES-1:0] seed_give;
  logic [9:0]         give_tower;
  logic [4:0]         give_rank;

  topo_seed_issue u_seed_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .seed_load      (seed_load),
    .seed_count     (seed_count),
    .seed_tower     (seed_tower),
    .window         (window),
    .window_end     (window_end),
    .engine_free    (engine_free),
    .give           (seed_give),
    .give_tower     (give_tower),
    .give_rank      (give_rank),
    .unissued_valid (unissued_valid),
    .unissued_count (unissued_count)
  );

  // ---------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------
  logic [ENGINES-1:0][1:0] engine_expanded;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic                  engine_send_valid;
    logic [4:0]            engine_send_rank;
    logic [25:0]           engine_send_energy;
    logic [30:0]           engine_send_eta;
    logic signed [30:0]    engine_send_dphi;
    logic [10:0]           engine_send_count;
    logic                  engine_send_truncated;
    logic                  engine_send_seed_lost;

    topo_engine u_engine (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .grow_start      (grow_start),
      .window          (window),
      .window_end      (window_end),
      .window_parity   (window_parity),
      .owned_valid     (owned_valid[2*e +: 2]),
      .owned_bank      (owned_bank[2*e +: 2]),
      .bank_blocked    (bank_blocked),
      .request_valid   (request_valid[2*e +: 2]),
      .request         (request[2*e +: 2]),
      .response_valid  (slot_response_valid[2*e +: 2]),
      .response        (slot_response[2*e +: 2]),
      .notice_valid    (correction_valid),
      .notice_rank     ({correction[1].rank, correction[0].rank}),
      .seed_free       (engine_free[e]),
      .seed_take       (seed_give[e]),
      .seed_tower      (give_tower),
      .seed_rank       (give_rank),
      .adjacency_serve (adjacency_serve[e]),
      .adjacency_read  (adjacency_read[e]),
      .adjacency_tower (adjacency_tower[e]),
      .adjacency_data  (adjacency_data),
      .send_valid      (engine_send_valid),
      .send_rank       (engine_send_rank),
      .send_energy     (engine_send_energy),
      .send_eta        (engine_send_eta),
      .send_dphi       (engine_send_dphi),
      .send_count      (engine_send_count),
      .send_truncated  (engine_send_truncated),
      .send_seed_lost  (engine_send_seed_lost),
      .expanded        (engine_expanded[e]),
      .bist            (bist),
      .bist_fail       (bist_fail[8+e])
    );

    assign send_valid[e]     = engine_send_valid;
    assign send_rank[e]      = engine_send_rank;
    assign send_energy[e]    = engine_send_energy;
    assign send_eta[e]       = engine_send_eta;
    assign send_dphi[e]      = engine_send_dphi;
    assign send_count[e]     = engine_send_count;
    assign send_truncated[e] = engine_send_truncated;
    assign send_seed_lost[e] = engine_send_seed_lost;
  end

  for (genvar f = ENGINES; f < 5; f++) begin : g_no_fifo
    assign bist_fail[8+f] = 1'b0;
  end

  // ---------------------------------------------------------------
  // Expansion count of the window
  // ---------------------------------------------------------------
  // Engines report their expansions one cycle late, so the last ones arrive in g = 256.
  logic [10:0] expanded_sum;

  always_comb begin
    expanded_sum = '0;
    for (int e = 0; e < ENGINES; e++) begin
      expanded_sum = expanded_sum + 11'(engine_expanded[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expanded_count <= '0;
      expanded_valid <= 1'b0;
    end else begin
      if (grow_start)
        expanded_count <= '0;
      else if (growth_cycle <= 9'd256)
        expanded_count <= expanded_count + expanded_sum;
      expanded_valid <= growth_cycle == 9'd256;
    end
  end

endmodule
