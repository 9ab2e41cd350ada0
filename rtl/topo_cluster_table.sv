// Cluster table. A working copy, loaded with the seeds in cycle 262, takes the
// engines' sends and the steal corrections, and is copied whole in cycle 549
// into the record copy, which the record unit reads while the working copy
// serves the next event. Even and odd ranks each have a send port, and each of
// the two correction lanes has a port of its own that reaches every rank, so
// the table takes two corrections and two sends a cycle whatever their ranks.
// A correction for the rank that a send port takes in the same cycle rides
// along with the send.
module topo_cluster_table (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Seed load
  input  logic                                   load,
  input  logic [5:0]                             seed_count,
  input  logic [0:31][9:0]                       seed_tower,

  // Engine sends
  input  logic [nidd_pkg::ENGINES-1:0]           send_valid,
  input  logic [nidd_pkg::ENGINES-1:0][4:0]      send_rank,
  input  logic [nidd_pkg::ENGINES-1:0][25:0]     send_energy,
  input  logic [nidd_pkg::ENGINES-1:0][30:0]     send_eta,
  input  logic [nidd_pkg::ENGINES-1:0][30:0]     send_dphi,
  input  logic [nidd_pkg::ENGINES-1:0][10:0]     send_count,
  input  logic [nidd_pkg::ENGINES-1:0]           send_truncated,
  input  logic [nidd_pkg::ENGINES-1:0]           send_seed_lost,
  input  logic                                   send_parity,

  // Steal corrections
  input  logic [1:0]                             corr_valid,
  input  logic [1:0][4:0]                        corr_rank,
  input  logic [1:0][15:0]                       corr_energy,
  input  logic [1:0][9:0]                        corr_tower,
  input  logic                                   corr_parity,
  input  logic                                   event_parity,

  // Copy for the records
  input  logic                                   table_due,
  input  logic                                   copy,
  output logic [31:0]                            record_mask,
  input  logic [4:0]                             read_rank,
  output nidd_pkg::cluster_sums_t                read_sums,
  output logic [9:0]                             read_seed
);

  import nidd_pkg::*;

  // ---------------------------------------------------------------
  // Send buffers, one per engine
  // ---------------------------------------------------------------

  typedef struct packed {
    logic [4:0]    rank;
    cluster_sums_t sums;
  } table_op_t;

  table_op_t          send_head   [ENGINES];
  logic [1:0]         send_fill_q [ENGINES];
  logic [ENGINES-1:0] send_pop;

  for (genvar e = 0; e < ENGINES; e++) begin : g_send
    table_op_t  incoming;
    table_op_t  head_q;
    table_op_t  tail_q;
    logic       head_clk;
    logic       tail_clk;
    logic       head_shift;
    logic       head_load;
    logic       tail_load;
    logic [1:0] fill_after_pop;

    assign incoming.rank           = send_rank[e];
    assign incoming.sums.energy    = send_energy[e];
    assign incoming.sums.eta       = send_eta[e];
    assign incoming.sums.dphi      = send_dphi[e];
    assign incoming.sums.count     = send_count[e];
    assign incoming.sums.truncated = send_truncated[e];
    assign incoming.sums.lost      = 1'b0;
    assign incoming.sums.seed_lost = send_seed_lost[e];
    assign fill_after_pop          = send_fill_q[e] - 2'(send_pop[e]);

    // Head and tail slots (SEND_DEPTH is 2), each behind its own gate
    assign head_shift = send_pop[e] && send_fill_q[e] == 2'd2;
    assign head_load  = send_valid[e] && fill_after_pop == 2'd0;
    assign tail_load  = send_valid[e] && fill_after_pop == 2'd1;

    topo_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_shift || head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    topo_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (tail_load),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= head_shift ? tail_q : incoming;
    end

    always_ff @(posedge tail_clk) begin
      tail_q <= incoming;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        send_fill_q[e] <= '0;
      else
        send_fill_q[e] <= fill_after_pop + 2'(send_valid[e]);
    end

    assign send_head[e] = head_q;
  end

  // ---------------------------------------------------------------
  // Working copy storage
  // ---------------------------------------------------------------

  cluster_sums_t work_sums_q  [RANKS];
  logic [9:0]    work_seed_q  [RANKS];
  logic          work_empty_q [RANKS];

  // ---------------------------------------------------------------
  // Corrections: input register, products, merge, lane registers
  // ---------------------------------------------------------------

  logic [1:0]       corr_valid_q;
  logic [1:0][4:0]  corr_rank_q;
  logic [1:0][15:0] corr_energy_q;
  logic [1:0][9:0]  corr_tower_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      corr_valid_q <= '0;
    else
      corr_valid_q <= corr_valid;
  end

  always_ff @(posedge clk) begin
    corr_rank_q   <= corr_rank;
    corr_energy_q <= corr_energy;
    corr_tower_q  <= corr_tower;
  end

  // Deltas, negative already, in the narrowest widths that hold two of them
  typedef struct packed {
    logic [4:0]         rank;
    logic signed [17:0] energy;
    logic signed [22:0] eta;
    logic signed [21:0] dphi;
    logic               pair;
  } correction_t;

  correction_t [1:0] corr_single;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [4:0]         seed_phi;
      logic [4:0]         offset;
      logic signed [5:0]  minus_dphi;
      logic signed [5:0]  minus_eta;
      logic signed [16:0] energy;

      seed_phi   = work_seed_q[corr_rank_q[lane]][4:0];
      offset     = corr_tower_q[lane][4:0] - seed_phi + 5'd16;
      minus_dphi = 6'sd16 - $signed({1'b0, offset});
      minus_eta  = -$signed({1'b0, corr_tower_q[lane][9:5]});
      energy     = $signed({1'b0, corr_energy_q[lane]});

      corr_single[lane].rank   = corr_rank_q[lane];
      corr_single[lane].energy = -18'(energy);
      corr_single[lane].eta    = energy * minus_eta;
      corr_single[lane].dphi   = energy * minus_dphi;
      corr_single[lane].pair   = 1'b0;
    end
  end

  // Two corrections for one rank become one, so the lanes never meet on a rank
  logic              corr_same;
  correction_t       corr_merged;
  logic [1:0]        corr_enter;
  correction_t [1:0] corr_entry;

  assign corr_same = (corr_valid_q == 2'b11) && (corr_rank_q[0] == corr_rank_q[1]);

  always_comb begin
    corr_merged.rank   = corr_single[0].rank;
    corr_merged.energy = corr_single[0].energy + corr_single[1].energy;
    corr_merged.eta    = corr_single[0].eta + corr_single[1].eta;
    corr_merged.dphi   = corr_single[0].dphi + corr_single[1].dphi;
    corr_merged.pair   = 1'b1;

    corr_enter[0] = (corr_valid_q != 2'b00);
    corr_entry[0] = corr_same ? corr_merged : (corr_valid_q[0] ? corr_single[0] : corr_single[1]);
    corr_enter[1] = (corr_valid_q == 2'b11) && !corr_same;
    corr_entry[1] = corr_single[1];
  end

  // Lane registers
  logic [1:0]        lane_valid_q;
  correction_t [1:0] lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_valid_q <= '0;
    else
      lane_valid_q <= corr_enter;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        lane_clk;
    correction_t entry_q;

    topo_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (corr_enter[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      entry_q <= corr_entry[lane];
    end

    assign lane_q[lane] = entry_q;
  end

  // ---------------------------------------------------------------
  // Send ports, one per half
  // ---------------------------------------------------------------

  logic [1:0]              send_ready;
  logic [1:0][ENGINES-1:0] send_pick;
  table_op_t [1:0]         send_pick_op;
  logic [1:0][1:0]         fold;
  cluster_sums_t [1:0]     next_delta;
  logic [1:0]              port_valid;
  logic [1:0][RANKS/2-1:0] port_entry;
  cluster_sums_t [1:0]     port_delta;
  cluster_sums_t [1:0]     port_result;

  for (genvar h = 0; h < 2; h++) begin : g_half
    // Send for this half, lowest engine first
    always_comb begin
      send_pick[h]    = '0;
      send_pick_op[h] = '0;
      send_ready[h]   = 1'b0;
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (send_fill_q[e] != 2'd0 && send_head[e].rank[0] == 1'(h)) begin
          send_pick[h]    = ENGINES'(1) << e;
          send_pick_op[h] = send_head[e];
          send_ready[h]   = 1'b1;
        end
      end
    end

    // A correction for the rank of this send is added to the send
    correction_t folded;
    logic        fold_any;

    for (genvar lane = 0; lane < 2; lane++) begin : g_fold
      assign fold[h][lane] = send_ready[h] && lane_valid_q[lane] && lane_q[lane].rank == send_pick_op[h].rank;
    end

    assign fold_any = fold[h] != 2'b00;
    assign folded   = fold[h][0] ? lane_q[0] : lane_q[1];

    always_comb begin
      next_delta[h] = send_pick_op[h].sums;
      if (fold_any) begin
        next_delta[h].energy = send_pick_op[h].sums.energy + ENERGY_SUM_WIDTH'(folded.energy);
        next_delta[h].eta    = send_pick_op[h].sums.eta + ETA_SUM_WIDTH'(folded.eta);
        next_delta[h].dphi   = send_pick_op[h].sums.dphi + DPHI_SUM_WIDTH'(folded.dphi);
        next_delta[h].count  = send_pick_op[h].sums.count - (folded.pair ? COUNT_WIDTH'(2) : COUNT_WIDTH'(1));
        next_delta[h].lost   = 1'b1;
      end
    end

    // Operation register
    // The send is chosen a cycle ahead, so the port's read select comes
    // straight from a register, decoded to one entry of the half.
    logic               op_valid_q;
    logic [RANKS/2-1:0] op_entry_q;
    cluster_sums_t      op_delta_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        op_valid_q <= 1'b0;
      else
        op_valid_q <= send_ready[h];
    end

    always_ff @(posedge clk) begin
      op_entry_q <= (RANKS/2)'(1) << send_pick_op[h].rank[4:1];
      op_delta_q <= next_delta[h];
    end

    assign port_valid[h] = op_valid_q;
    assign port_entry[h] = op_entry_q;
    assign port_delta[h] = op_delta_q;

    // Read, add; the bus is zero while the seeds are loaded
    cluster_sums_t current;

    always_comb begin
      current = '0;
      for (int entry = 0; entry < RANKS / 2; entry++)
        if (port_entry[h][entry])
          current = current | work_sums_q[2 * entry + h];
      if (load) begin
        port_result[h] = '0;
      end else begin
        port_result[h].energy    = current.energy + port_delta[h].energy;
        port_result[h].eta       = current.eta + port_delta[h].eta;
        port_result[h].dphi      = current.dphi + port_delta[h].dphi;
        port_result[h].count     = current.count + port_delta[h].count;
        port_result[h].truncated = current.truncated | port_delta[h].truncated;
        port_result[h].lost      = current.lost | port_delta[h].lost;
        port_result[h].seed_lost = current.seed_lost | port_delta[h].seed_lost;
      end
    end
  end

  always_comb begin
    send_pop = send_pick[0] & {ENGINES{send_ready[0]}};
    send_pop = send_pop | (send_pick[1] & {ENGINES{send_ready[1]}});
  end

  // ---------------------------------------------------------------
  // Correction ports, one per lane
  // ---------------------------------------------------------------

  logic [1:0]            lane_apply;
  logic [1:0]            fix_valid;
  logic [1:0][RANKS-1:0] fix_entry;
  cluster_sums_t [1:0]   fix_result;

  for (genvar lane = 0; lane < 2; lane++) begin : g_fix
    assign lane_apply[lane] = lane_valid_q[lane] && !fold[0][lane] && !fold[1][lane];

    // Operation register
    logic             fix_valid_q;
    logic [RANKS-1:0] fix_entry_q;
    correction_t      fix_delta_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        fix_valid_q <= 1'b0;
      else
        fix_valid_q <= lane_apply[lane];
    end

    always_ff @(posedge clk) begin
      fix_entry_q <= RANKS'(1) << lane_q[lane].rank;
      fix_delta_q <= lane_q[lane];
    end

    assign fix_valid[lane] = fix_valid_q;
    assign fix_entry[lane] = fix_entry_q & {RANKS{fix_valid_q}};

    // Read, subtract
    cluster_sums_t current;

    always_comb begin
      current = '0;
      for (int rank = 0; rank < RANKS; rank++)
        if (fix_entry_q[rank])
          current = current | work_sums_q[rank];
      fix_result[lane].energy    = current.energy + ENERGY_SUM_WIDTH'(fix_delta_q.energy);
      fix_result[lane].eta       = current.eta + ETA_SUM_WIDTH'(fix_delta_q.eta);
      fix_result[lane].dphi      = current.dphi + DPHI_SUM_WIDTH'(fix_delta_q.dphi);
      fix_result[lane].count     = current.count - (fix_delta_q.pair ? COUNT_WIDTH'(2) : COUNT_WIDTH'(1));
      fix_result[lane].truncated = current.truncated;
      fix_result[lane].lost      = 1'b1;
      fix_result[lane].seed_lost = current.seed_lost;
    end
  end

  // ---------------------------------------------------------------
  // Working copy entries
  // ---------------------------------------------------------------

  for (genvar rank = 0; rank < RANKS; rank++) begin : g_work
    localparam int H = rank % 2;

    cluster_sums_t sums_q;
    logic [9:0]    seed_q;
    logic          empty_q;
    logic          sums_clk;
    logic          seed_clk;
    logic          sums_enable;

    logic          send_write;
    cluster_sums_t sums_next;

    assign send_write  = port_valid[H] && port_entry[H][rank / 2];
    assign sums_enable = load || send_write || fix_entry[0][rank] || fix_entry[1][rank];
    assign sums_next   = fix_entry[0][rank] ? fix_result[0] : fix_entry[1][rank] ? fix_result[1] : port_result[H];

    topo_clock_gate u_sums_gate (
      .clk       (clk),
      .enable    (sums_enable),
      .scan_en   (scan_en),
      .gated_clk (sums_clk)
    );

    topo_clock_gate u_seed_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (seed_clk)
    );

    always_ff @(posedge sums_clk) begin
      sums_q <= sums_next;
    end

    always_ff @(posedge seed_clk) begin
      seed_q  <= seed_tower[rank];
      empty_q <= (6'(rank) >= seed_count);
    end

    assign work_sums_q[rank]  = sums_q;
    assign work_seed_q[rank]  = seed_q;
    assign work_empty_q[rank] = empty_q;
  end

  // ---------------------------------------------------------------
  // Record copy
  // ---------------------------------------------------------------

  cluster_sums_t record_sums_q [RANKS];
  logic [9:0]    record_seed_q [RANKS];

  for (genvar rank = 0; rank < RANKS; rank++) begin : g_record
    cluster_sums_t sums_q;
    logic [9:0]    seed_q;
    logic          mask_q;
    logic          record_clk;

    topo_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (copy),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      sums_q <= work_sums_q[rank];
      seed_q <= work_seed_q[rank];
      mask_q <= !work_empty_q[rank] && (work_sums_q[rank].count != '0) && !work_sums_q[rank].seed_lost;
    end

    assign record_sums_q[rank] = sums_q;
    assign record_seed_q[rank] = seed_q;
    assign record_mask[rank]   = mask_q;
  end

  assign read_sums = record_sums_q[read_rank];
  assign read_seed = record_seed_q[read_rank];

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------

  logic pending;

  always_comb begin
    pending = (corr_valid != '0) || (send_valid != '0) || (corr_valid_q != '0) || (lane_valid_q != '0)
              || (port_valid != '0) || (fix_valid != '0);
    for (int e = 0; e < ENGINES; e++)
      if (send_fill_q[e] != 2'd0)
        pending = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int e = 0; e < ENGINES; e++)
        assert (!(send_valid[e] && send_fill_q[e] == 2'(SEND_DEPTH) && !send_pop[e]))
          else $error("cluster_table: send buffer of engine %0d overflows", e);
      assert (!(send_valid != '0 && send_parity != event_parity))
        else $error("cluster_table: send of the other event");
      assert (!(corr_valid != '0 && corr_parity != event_parity))
        else $error("cluster_table: correction of the other event");
      assert (!(table_due && pending))
        else $error("cluster_table: updates still pending after the table was due");
      assert (!(load && pending))
        else $error("cluster_table: updates pending while the seeds are loaded");
      for (int lane = 0; lane < 2; lane++) begin
        assert (!(corr_valid_q[lane] && work_empty_q[corr_rank_q[lane]]))
          else $error("cluster_table: correction for rank %0d, which has no seed", corr_rank_q[lane]);
        assert (!(lane_valid_q[lane] && !lane_apply[lane] && fold[0][lane] == fold[1][lane]))
          else $error("cluster_table: correction queue %0d overflows", lane);
      end
      for (int rank = 0; rank < RANKS; rank++)
        assert ($countones({port_valid[rank % 2] && port_entry[rank % 2][rank / 2], fix_entry[0][rank], fix_entry[1][rank]}) <= 1)
          else $error("cluster_table: two updates of rank %0d in one cycle", rank);
    end
  end

endmodule
