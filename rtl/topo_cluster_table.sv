// Cluster table. A working copy, loaded with the seeds in cycle 262, takes the
// engines' sends and the steal corrections, and is copied whole in cycle 549
// into the record copy, which the record unit reads while the working copy
// serves the next event. Even and odd ranks each have one read-modify-write
// port whose result bus feeds all their entries, so an entry needs nothing but
// its clock gate. Corrections wait in a short queue per half (two for one rank
// merged into one), sends in a buffer per engine, and a port takes the two
// kinds in turn when both wait.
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
  // Corrections: input register, products, merge, queue per half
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
    logic [3:0]         rank_high;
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

      corr_single[lane].rank_high = corr_rank_q[lane][4:1];
      corr_single[lane].energy    = -18'(energy);
      corr_single[lane].eta       = energy * minus_eta;
      corr_single[lane].dphi      = energy * minus_dphi;
      corr_single[lane].pair      = 1'b0;
    end
  end

  logic              corr_same;
  correction_t       corr_merged;
  logic [1:0]        corr_enter;
  correction_t [1:0] corr_entry;

  assign corr_same = (corr_valid_q == 2'b11) && (corr_rank_q[0] == corr_rank_q[1]);

  always_comb begin
    corr_merged.rank_high = corr_single[0].rank_high;
    corr_merged.energy    = corr_single[0].energy + corr_single[1].energy;
    corr_merged.eta       = corr_single[0].eta + corr_single[1].eta;
    corr_merged.dphi      = corr_single[0].dphi + corr_single[1].dphi;
    corr_merged.pair      = 1'b1;

    corr_enter[0] = (corr_valid_q != 2'b00);
    corr_entry[0] = corr_same ? corr_merged : (corr_valid_q[0] ? corr_single[0] : corr_single[1]);
    corr_enter[1] = (corr_valid_q == 2'b11) && !corr_same;
    corr_entry[1] = corr_single[1];
  end

  logic [1:0] corr_half;

  assign corr_half[0] = corr_valid_q[0] ? corr_rank_q[0][0] : corr_rank_q[1][0];
  assign corr_half[1] = corr_rank_q[1][0];

  // ---------------------------------------------------------------
  // Ports, one per half
  // ---------------------------------------------------------------

  logic [1:0]          queue_ready;
  logic [1:0]          queue_pop;
  correction_t [1:0]   queue_head;
  logic [1:0]          send_ready;
  logic [1:0]          take_send;
  logic [1:0][ENGINES-1:0] send_pick;
  table_op_t [1:0]     send_pick_op;
  logic [1:0]          next_valid;
  logic [1:0][4:0]     next_rank;
  cluster_sums_t [1:0] next_delta;
  logic [1:0]          port_valid;
  logic [1:0][RANKS/2-1:0] port_entry;
  cluster_sums_t [1:0] port_delta;
  cluster_sums_t [1:0] port_result;
  logic [1:0]          prefer_send;

  for (genvar h = 0; h < 2; h++) begin : g_half
    // Correction queue, head in slot 0
    correction_t slot_q [CORRECTION_DEPTH];
    logic [2:0]  fill_q;
    logic [2:0]  fill_after_pop;
    logic [1:0]  writes;
    correction_t first_in;
    logic        first_enter;
    logic        second_enter;

    assign first_enter  = corr_enter[0] && corr_half[0] == 1'(h);
    assign second_enter = corr_enter[1] && corr_half[1] == 1'(h);
    assign first_in     = first_enter ? corr_entry[0] : corr_entry[1];
    assign writes       = 2'(first_enter) + 2'(second_enter);
    assign fill_after_pop = fill_q - 3'(queue_pop[h]);

    // Slots, each behind its own gate; a pop moves every slot up by one
    for (genvar slot = 0; slot < CORRECTION_DEPTH; slot++) begin : g_slot
      logic        shift;
      logic        take_first;
      logic        take_second;
      logic        slot_clk;
      correction_t below;
      correction_t entry_q;

      assign shift       = queue_pop[h] && slot + 1 < CORRECTION_DEPTH;
      assign take_first  = (first_enter || second_enter) && 3'(slot) == fill_after_pop;
      assign take_second = first_enter && second_enter && 3'(slot) == fill_after_pop + 3'd1;

      if (slot + 1 < CORRECTION_DEPTH) begin : g_below
        assign below = slot_q[slot+1];
      end else begin : g_last
        assign below = slot_q[slot];
      end

      topo_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (shift || take_first || take_second),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (take_second)
          entry_q <= corr_entry[1];
        else if (take_first)
          entry_q <= first_in;
        else
          entry_q <= below;
      end

      assign slot_q[slot] = entry_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        fill_q <= '0;
      else
        fill_q <= fill_after_pop + 3'(writes);
    end

    always_ff @(posedge clk) begin
      if (rst_n)
        assert (fill_after_pop + 3'(writes) <= 3'(CORRECTION_DEPTH))
          else $error("cluster_table: correction queue %0d overflows", h);
    end

    assign queue_ready[h] = (fill_q != '0);
    assign queue_head[h]  = slot_q[0];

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

    // Turn between a waiting correction and a waiting send
    assign take_send[h]  = send_ready[h] && (!queue_ready[h] || prefer_send[h]);
    assign queue_pop[h]  = queue_ready[h] && !take_send[h];
    assign next_valid[h] = queue_ready[h] || send_ready[h];

    logic turn_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        turn_q <= 1'b0;
      else if (queue_ready[h] && send_ready[h])
        turn_q <= !turn_q;
    end

    assign prefer_send[h] = turn_q;

    always_comb begin
      if (take_send[h]) begin
        next_rank[h]  = send_pick_op[h].rank;
        next_delta[h] = send_pick_op[h].sums;
      end else begin
        next_rank[h]            = {queue_head[h].rank_high, 1'(h)};
        next_delta[h].energy    = ENERGY_SUM_WIDTH'(queue_head[h].energy);
        next_delta[h].eta       = ETA_SUM_WIDTH'(queue_head[h].eta);
        next_delta[h].dphi      = DPHI_SUM_WIDTH'(queue_head[h].dphi);
        next_delta[h].count     = queue_head[h].pair ? -COUNT_WIDTH'(2) : -COUNT_WIDTH'(1);
        next_delta[h].truncated = 1'b0;
        next_delta[h].lost      = 1'b1;
        next_delta[h].seed_lost = 1'b0;
      end
    end

    // Operation register
    // The choice between a correction and a send is made a cycle ahead, so the
    // port's read select comes straight from a register, decoded to one entry
    // of the half.
    logic               op_valid_q;
    logic [RANKS/2-1:0] op_entry_q;
    cluster_sums_t      op_delta_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        op_valid_q <= 1'b0;
      else
        op_valid_q <= next_valid[h];
    end

    always_ff @(posedge clk) begin
      op_entry_q <= (RANKS/2)'(1) << next_rank[h][4:1];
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
    send_pop = send_pick[0] & {ENGINES{take_send[0]}};
    send_pop = send_pop | (send_pick[1] & {ENGINES{take_send[1]}});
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

    assign sums_enable = load || (port_valid[H] && port_entry[H][rank / 2]);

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
      sums_q <= port_result[H];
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
    pending = (corr_valid != '0) || (send_valid != '0) || (corr_valid_q != '0) || (port_valid != '0);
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
      for (int lane = 0; lane < 2; lane++)
        assert (!(corr_valid_q[lane] && work_empty_q[corr_rank_q[lane]]))
          else $error("cluster_table: correction for rank %0d, which has no seed", corr_rank_q[lane]);
    end
  end

endmodule
