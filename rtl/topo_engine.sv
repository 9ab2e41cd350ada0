// Growth engine
//
// An engine grows up to two clusters (sets 0 and 1): the current one and an older one whose last claims
// are still in flight. A new seed goes into the growth FIFO at once, next to its own claim, and won towers
// follow it. The head is popped when its adjacency macro serves this engine, the neighbour list waits in
// the ready queue and then fills one of four expansion slots, whose pending neighbours are claimed
// whenever one of the engine's two requester slots owns their bank. A set is sent to the cluster table
// once nothing of it is queued or in flight.
module topo_engine
  import nidd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Window timing
  input  logic                  grow_start,
  input  logic                  window,
  input  logic                  window_end,
  input  logic                  window_parity,

  // Rotation and bank state
  input  logic [1:0]            owned_valid,
  input  logic [1:0][2:0]       owned_bank,
  input  logic [BANKS-1:0]      bank_blocked,

  // Claims and responses
  output logic [1:0]            request_valid,
  output claim_t [1:0]          request,
  input  logic [1:0]            response_valid,
  input  claim_response_t [1:0] response,

  // Stop notices from the steal drain
  input  logic [1:0]            notice_valid,
  input  logic [1:0][4:0]       notice_rank,

  // Seed issue
  output logic                  seed_free,
  input  logic                  seed_take,
  input  logic [9:0]            seed_tower,
  input  logic [4:0]            seed_rank,

  // Adjacency service
  input  logic [1:0]            adjacency_serve,
  output logic                  adjacency_read,
  output logic [9:0]            adjacency_tower,
  input  logic [1:0][63:0]      adjacency_data,

  // Cluster table
  output logic                  send_valid,
  output logic [4:0]            send_rank,
  output logic [25:0]           send_energy,
  output logic [30:0]           send_eta,
  output logic signed [30:0]    send_dphi,
  output logic [10:0]           send_count,
  output logic                  send_truncated,
  output logic                  send_seed_lost,

  output logic [1:0]            expanded,

  input  bist_req_t             bist,
  output logic                  bist_fail
);

  localparam int SLOTS = EXPANSION_SLOTS;

  // ---------------------------------------------------------------
  // State
  // ---------------------------------------------------------------

  // Cluster sets
  logic [1:0]              set_active;
  logic [1:0]              set_stopped;
  logic [1:0]              set_seed_pending;
  logic [1:0]              set_truncated;
  logic [1:0]              set_seed_issued;
  logic [1:0]              set_seed_lost;
  logic [1:0][4:0]         set_rank;
  logic [1:0][4:0]         set_seed_phi;
  logic [1:0][4:0]         set_in_flight;
  logic [1:0][8:0]         set_fifo_count;
  logic [1:0][25:0]        set_energy;
  logic [1:0][30:0]        set_eta;
  logic [1:0][30:0]        set_dphi;
  logic [1:0][10:0]        set_count;
  logic                    newest_set;

  // Seed register
  logic                    seed_valid;
  logic [9:0]              seed_claim_tower;
  logic                    seed_set;

  // Expansion slots
  logic [SLOTS-1:0]                  slot_valid;
  logic [SLOTS-1:0]                  slot_set;
  logic [SLOTS-1:0][NEIGHBOURS-1:0]  slot_pending;
  logic [SLOTS-1:0][NEIGHBOURS-1:0][9:0] slot_neighbour;
  logic [SLOTS-1:0][SLOTS-1:0]       slot_older;

  // Ready queue and adjacency reads
  logic [1:0]              ready_valid;
  logic [1:0]              ready_set;
  logic [1:0][NEIGHBOURS-1:0] ready_pending;
  logic [1:0][59:0]        ready_list;
  logic                    fetch_valid;
  logic                    fetch_set;
  logic [9:0]              fetch_tower;
  logic                    arrive_valid;
  logic                    arrive_set;
  logic [9:0]              arrive_tower;

  // FIFO totals and backlog
  logic [8:0]              fifo_total;
  logic [3:0]              backlog;

  // Response input registers
  // The set of each response and its phi offset are found before the register, which keeps the rank
  // compare out of the sum paths. A set whose rank could change at that edge has no claim in flight.
  logic [1:0]              answer_valid;
  typedef struct packed {
    logic        won;
    logic [9:0]  tower;
    logic [15:0] energy;
    logic        parity;
  } answer_t;

  answer_t [1:0]           answer;
  logic [1:0][1:0]         answer_hits;
  logic [1:0][4:0]         answer_offset;
  logic [1:0][1:0]         response_hits;
  logic [1:0][4:0]         response_offset;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        response_hits[i][j] = response_valid[i] && set_active[j] && response[i].rank == set_rank[j];
      end
      response_offset[i] = response[i].tower[4:0] - set_seed_phi[response_hits[i][1]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      answer_valid <= '0;
    else
      answer_valid <= response_valid;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      answer[i] <= '{won: response[i].won, tower: response[i].tower, energy: response[i].energy,
                     parity: response[i].parity};
    end
    answer_hits   <= response_hits;
    answer_offset <= response_offset;
  end

  // ---------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------
  logic [1:0]              answer_set;
  logic [1:0]              answer_won;
  logic [1:0]              seed_refused;
  logic [1:0][20:0]        answer_eta_product;
  logic [1:0][20:0]        answer_dphi_product;
  logic [1:0]              push_valid;
  logic [1:0][10:0]        push_data;
  logic [1:0]              push_refused;
  logic [1:0]              push_count;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      answer_set[i] = answer_hits[i][1];
      answer_won[i] = answer_valid[i] && answer[i].won;
    end
    for (int j = 0; j < 2; j++) begin
      seed_refused[j] = set_seed_pending[j] && ((answer_hits[0][j] && !answer[0].won)
                                                || (answer_hits[1][j] && !answer[1].won));
    end
  end

  // ---------------------------------------------------------------
  // Stop notices and refused seeds
  // ---------------------------------------------------------------
  logic [1:0] stopped_now;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      stopped_now[j] = set_stopped[j] || seed_refused[j];
      for (int n = 0; n < 2; n++) begin
        if (set_active[j] && notice_valid[n] && notice_rank[n] == set_rank[j])
          stopped_now[j] = 1'b1;
      end
    end
  end

  // Weighted products, phi taken relative to the seed and wrapped into -16..15
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      answer_eta_product[i]  = answer[i].energy * answer[i].tower[9:5];
      answer_dphi_product[i] = 21'($signed({1'b0, answer[i].energy}) * $signed(answer_offset[i]));
    end
  end

  // Increments of each set in this cycle
  // Both wins usually belong to one set, so the pair is added once and each set selects its share.
  logic [1:0][1:0]  win_hits;
  logic [16:0]      pair_energy;
  logic [21:0]      pair_eta;
  logic [21:0]      pair_dphi;
  logic [1:0][16:0] energy_increment;
  logic [1:0][1:0]  count_increment;
  logic [1:0][21:0] eta_increment;
  logic [1:0][21:0] dphi_increment;
  logic [1:0]       step_pending;
  logic [1:0][21:0] eta_step;
  logic [1:0][21:0] dphi_step;

  assign pair_energy = 17'(answer[0].energy) + 17'(answer[1].energy);
  assign pair_eta    = 22'(answer_eta_product[0]) + 22'(answer_eta_product[1]);
  assign pair_dphi   = 22'($signed(answer_dphi_product[0])) + 22'($signed(answer_dphi_product[1]));

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      win_hits[j] = {answer_won[1] && answer_hits[1][j], answer_won[0] && answer_hits[0][j]};
      case (win_hits[j])
        2'b01: begin
          energy_increment[j] = 17'(answer[0].energy);
          eta_increment[j]    = 22'(answer_eta_product[0]);
          dphi_increment[j]   = 22'($signed(answer_dphi_product[0]));
        end
        2'b10: begin
          energy_increment[j] = 17'(answer[1].energy);
          eta_increment[j]    = 22'(answer_eta_product[1]);
          dphi_increment[j]   = 22'($signed(answer_dphi_product[1]));
        end
        2'b11: begin
          energy_increment[j] = pair_energy;
          eta_increment[j]    = pair_eta;
          dphi_increment[j]   = pair_dphi;
        end
        default: begin
          energy_increment[j] = '0;
          eta_increment[j]    = '0;
          dphi_increment[j]   = '0;
        end
      endcase
      count_increment[j] = 2'(win_hits[j][0]) + 2'(win_hits[j][1]);
    end
  end

  // Won towers go into the FIFO while the window is open, slot 0's first. The seed's own win is not
  // pushed because the seed entered the FIFO when it was taken.
  always_comb begin
    logic [8:0] level;
    level = fifo_total;
    for (int i = 0; i < 2; i++) begin
      push_valid[i]   = 1'b0;
      push_refused[i] = 1'b0;
      push_data[i]    = {answer_set[i], answer[i].tower};
      if (answer_won[i] && window && !stopped_now[answer_set[i]] && !set_seed_pending[answer_set[i]]) begin
        if (level == 9'(FIFO_DEPTH)) begin
          push_refused[i] = 1'b1;
        end else begin
          push_valid[i] = 1'b1;
          level = level + 1'b1;
        end
      end
    end
    push_count = 2'(push_valid[0]) + 2'(push_valid[1]);
  end

  // ---------------------------------------------------------------
  // Claim issue
  // ---------------------------------------------------------------
  logic                                 issue_open;
  logic [1:0]                           issue_seed;
  logic [1:0]                           issue_slot_valid;
  logic [1:0][SLOTS-1:0]                issue_slot;
  logic [1:0][NEIGHBOURS-1:0]           issue_neighbour;
  logic [SLOTS-1:0][NEIGHBOURS-1:0]     pending_after;
  logic [1:0]                           request_valid_next;
  claim_t [1:0]                         request_next;
  logic [1:0][1:0]                      issue_count;

  assign issue_open = window && (backlog < 4'(BACKLOG_LIMIT));

  // Neighbours in the owned bank pair
  // Requester slot i always owns a bank of parity i, and both slots own the same pair of banks, so a
  // neighbour can only be claimed by the slot of its own parity and one pair compare serves both.
  logic [1:0]                       owned_pair;
  logic [SLOTS-1:0]                 slot_open;
  logic [SLOTS-1:0][NEIGHBOURS-1:0] pair_match;

  assign owned_pair = owned_bank[0][2:1];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_open[k]       = slot_valid[k] && !stopped_now[slot_set[k]] && set_seed_issued[slot_set[k]];
      for (int n = 0; n < NEIGHBOURS; n++) begin
        pair_match[k][n] = slot_pending[k][n] && slot_neighbour[k][n][2:1] == owned_pair;
      end
    end
  end

  always_comb begin
    pending_after = slot_pending;
    issue_count   = '0;
    for (int i = 0; i < 2; i++) begin
      logic                             bank_open;
      logic [SLOTS-1:0]                 candidate;
      logic [SLOTS-1:0][NEIGHBOURS-1:0] match;
      logic [NEIGHBOURS-1:0]            chosen_match;
      logic [6:0]                       chosen_tower;
      logic                             chosen_set;
      bank_open = issue_open && owned_valid[i] && !bank_blocked[owned_bank[i]];

      // Neighbours waiting for this bank
      for (int k = 0; k < SLOTS; k++) begin
        for (int n = 0; n < NEIGHBOURS; n++) begin
          match[k][n] = slot_open[k] && pair_match[k][n] && slot_neighbour[k][n][0] == 1'(i);
        end
        candidate[k] = |match[k];
      end

      // Oldest slot first, lowest neighbour index within it
      chosen_match = '0;
      chosen_set   = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        logic oldest;
        oldest = candidate[k];
        for (int other = 0; other < SLOTS; other++) begin
          if (other != k && candidate[other] && !slot_older[k][other])
            oldest = 1'b0;
        end
        issue_slot[i][k] = oldest;
        chosen_match     = chosen_match | (match[k] & {NEIGHBOURS{oldest}});
        chosen_set       = chosen_set | (oldest && slot_set[k]);
      end
      issue_neighbour[i] = chosen_match & (~chosen_match + 1'b1);

      chosen_tower = '0;
      for (int k = 0; k < SLOTS; k++) begin
        for (int n = 0; n < NEIGHBOURS; n++) begin
          if (issue_slot[i][k] && issue_neighbour[i][n])
            chosen_tower = chosen_tower | slot_neighbour[k][n][9:3];
        end
      end

      issue_seed[i]       = bank_open && seed_valid && bank_of(seed_claim_tower) == owned_bank[i];
      issue_slot_valid[i] = bank_open && !issue_seed[i] && (|candidate);

      // Request register contents
      // A claimed neighbour lies in bank {owned pair, i}, so its phi[2:0] follows from its eta.
      request_valid_next[i]  = issue_seed[i] || issue_slot_valid[i];
      request_next[i].parity = window_parity;
      if (issue_seed[i]) begin
        request_next[i].tower = seed_claim_tower;
        request_next[i].rank  = set_rank[seed_set];
      end else begin
        request_next[i].tower = {chosen_tower, owned_pair - chosen_tower[3:2], 1'(i)};
        request_next[i].rank  = set_rank[chosen_set];
      end

      // Pending bits and in-flight counts
      if (issue_slot_valid[i]) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (issue_slot[i][k])
            pending_after[k] = pending_after[k] & ~issue_neighbour[i];
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (issue_seed[i] && seed_set == 1'(j))
          issue_count[j] = issue_count[j] + 1'b1;
        if (issue_slot_valid[i] && chosen_set == 1'(j))
          issue_count[j] = issue_count[j] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request_valid <= '0;
    else
      request_valid <= request_valid_next;
  end

  always_ff @(posedge clk) begin
    request <= request_next;
  end

  // ---------------------------------------------------------------
  // Slot release and slot fill
  // ---------------------------------------------------------------
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_dropped;
  logic [SLOTS-1:0] slot_free;
  logic             head_from_ready;
  logic             head_valid;
  logic             head_set;
  logic [59:0]      head_list;
  logic [NEIGHBOURS-1:0] head_pending;
  logic             head_leaves;
  logic             head_discard;
  logic             head_expanded;
  logic             head_fills;
  logic [SLOTS-1:0] fill_slot;
  logic [59:0]      arrive_word;
  logic [59:0]      arrive_list;
  logic [NEIGHBOURS-1:0] arrive_pending;

  // Lists are kept with each neighbour's bank in place of phi[2:0], which the claim forms again.
  assign arrive_word = adjacency_data[arrive_tower[0]][59:0];

  always_comb begin
    for (int n = 0; n < NEIGHBOURS; n++) begin
      arrive_list[10*n +: 10] = {arrive_word[10*n+3 +: 7], bank_of(arrive_word[10*n +: 10])};
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_done[k]    = slot_valid[k] && !stopped_now[slot_set[k]] && (slot_pending[k] != '0)
                        && (pending_after[k] == '0);
      slot_dropped[k] = slot_valid[k] && stopped_now[slot_set[k]];
      slot_free[k]    = !slot_valid[k] || slot_done[k] || slot_dropped[k];
    end
  end

  assign head_from_ready = ready_valid[0];
  assign head_valid      = window && (ready_valid[0] || arrive_valid);
  assign head_set        = head_from_ready ? ready_set[0] : arrive_set;
  assign head_pending    = head_from_ready ? ready_pending[0] : arrive_pending;
  assign head_list       = head_from_ready ? ready_list[0] : arrive_list;

  always_comb begin
    for (int n = 0; n < NEIGHBOURS; n++) begin
      arrive_pending[n] = arrive_word[10*n +: 10] != arrive_tower;
    end
  end

  always_comb begin
    fill_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (slot_free[k])
        fill_slot = SLOTS'(1) << k;
    end
  end

  assign head_discard  = head_valid && stopped_now[head_set];
  assign head_expanded = head_valid && !head_discard && (head_pending == '0);
  assign head_fills    = head_valid && !head_discard && !head_expanded && (slot_free != '0);
  assign head_leaves   = head_discard || head_expanded || head_fills;

  // ---------------------------------------------------------------
  // FIFO and adjacency fetch
  // ---------------------------------------------------------------
  logic        fifo_head_valid;
  logic [10:0] fifo_head;
  logic        fifo_head_set;
  logic        fifo_pop;
  logic        fifo_discard;
  logic        fetch_issue;
  logic [1:0]  ready_level;

  assign fifo_head_set = fifo_head[10];
  assign ready_level   = 2'(ready_valid[0]) + 2'(ready_valid[1]) + 2'(arrive_valid) + 2'(fetch_valid);
  assign fifo_discard  = fifo_head_valid && stopped_now[fifo_head_set];
  assign fetch_issue   = window && fifo_head_valid && !stopped_now[fifo_head_set] && (ready_level < 2'd2)
                         && adjacency_serve[fifo_head[0]];
  assign fifo_pop      = fifo_discard || fetch_issue;

  assign adjacency_read  = fetch_issue;
  assign adjacency_tower = fifo_head[9:0];

  topo_growth_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (window_end),
    .push_valid ({seed_take, push_valid}),
    .push_data  ({{take_set, seed_tower}, push_data}),
    .pop        (fifo_pop),
    .head_valid (fifo_head_valid),
    .head_data  (fifo_head),
    .bist       (bist),
    .bist_fail  (bist_fail)
  );

  // ---------------------------------------------------------------
  // Set completion and seed take
  // ---------------------------------------------------------------
  logic [1:0] set_queued;
  logic [1:0] set_done;
  logic       current_valid;
  logic       current_set;
  logic       take_set;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      set_queued[j] = set_fifo_count[j] != '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_valid[k] && slot_set[k] == 1'(j))
          set_queued[j] = 1'b1;
      end
      for (int r = 0; r < 2; r++) begin
        if (ready_valid[r] && ready_set[r] == 1'(j))
          set_queued[j] = 1'b1;
      end
      if (fetch_valid && fetch_set == 1'(j))
        set_queued[j] = 1'b1;
      if (arrive_valid && arrive_set == 1'(j))
        set_queued[j] = 1'b1;
      set_done[j] = set_active[j] && !set_seed_pending[j] && set_in_flight[j] == '0 && !set_queued[j];
    end
  end

  assign current_valid = set_active[newest_set] || set_active[!newest_set];
  assign current_set   = set_active[newest_set] ? newest_set : !newest_set;
  assign seed_free     = (set_active != 2'b11)
                         && !(current_valid && (set_seed_pending[current_set] || set_queued[current_set]));
  assign take_set      = set_active[0];

  // ---------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------
  logic [1:0]       set_active_next;
  logic [1:0]       set_stopped_next;
  logic [1:0]       set_seed_pending_next;
  logic [1:0]       set_truncated_next;
  logic [1:0]       set_seed_lost_next;
  logic [1:0]       set_seed_issued_next;
  logic [1:0][4:0]  set_in_flight_next;
  logic [1:0][8:0]  set_fifo_count_next;
  logic [1:0]       set_queued_next;
  logic [1:0]       set_take;
  logic [1:0]       set_sum_enable;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [1:0] answered;
      logic [1:0] pushed;
      answered = 2'(answer_hits[0][j]) + 2'(answer_hits[1][j]);
      pushed   = 2'(push_valid[0] && answer_set[0] == 1'(j)) + 2'(push_valid[1] && answer_set[1] == 1'(j))
                 + 2'(seed_take && take_set == 1'(j));
      set_take[j]              = seed_take && take_set == 1'(j);
      set_active_next[j]       = set_active[j] && !set_done[j];
      set_stopped_next[j]      = stopped_now[j];
      set_seed_lost_next[j]    = set_seed_lost[j] || seed_refused[j];
      set_seed_issued_next[j]  = set_seed_issued[j] || (issue_seed != '0 && seed_set == 1'(j));
      set_seed_pending_next[j] = set_seed_pending[j];
      if ((answer_hits[0][j] || answer_hits[1][j]) && set_seed_pending[j])
        set_seed_pending_next[j] = 1'b0;
      set_truncated_next[j]    = set_truncated[j] || (push_refused[0] && answer_set[0] == 1'(j))
                                 || (push_refused[1] && answer_set[1] == 1'(j));
      set_in_flight_next[j]    = set_in_flight[j] + 5'(issue_count[j]) - 5'(answered);
      set_fifo_count_next[j]   = set_fifo_count[j] + 9'(pushed) - 9'(fifo_pop && fifo_head_set == 1'(j));
      set_sum_enable[j]        = (win_hits[j] != '0) || step_pending[j] || set_take[j];

      // Entries still held at the end of this cycle, for the window end
      set_queued_next[j] = set_fifo_count_next[j] != '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_valid[k] && !slot_free[k] && slot_set[k] == 1'(j))
          set_queued_next[j] = 1'b1;
      end
      if (head_fills && head_set == 1'(j))
        set_queued_next[j] = 1'b1;
      for (int r = 0; r < 2; r++) begin
        if (ready_valid[r] && ready_set[r] == 1'(j) && !(r == 0 && head_leaves))
          set_queued_next[j] = 1'b1;
      end
      if (arrive_valid && arrive_set == 1'(j) && !(!head_from_ready && head_leaves))
        set_queued_next[j] = 1'b1;
      if (fetch_valid && fetch_set == 1'(j))
        set_queued_next[j] = 1'b1;
      if (fetch_issue && fifo_head_set == 1'(j))
        set_queued_next[j] = 1'b1;

      if (window_end && set_active_next[j]) begin
        if (set_seed_pending_next[j] || set_queued_next[j] || set_in_flight_next[j] != '0)
          set_truncated_next[j] = 1'b1;
        if (seed_valid && !(issue_seed != '0) && seed_set == 1'(j))
          set_seed_pending_next[j] = 1'b0;
      end

      // A seed taken in the last window cycle is never claimed.
      if (set_take[j]) begin
        set_active_next[j]       = 1'b1;
        set_stopped_next[j]      = 1'b0;
        set_seed_pending_next[j] = !window_end;
        set_truncated_next[j]    = window_end;
        set_seed_lost_next[j]    = 1'b0;
        set_seed_issued_next[j]  = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_active       <= '0;
      set_stopped      <= '0;
      set_seed_pending <= '0;
      set_truncated    <= '0;
      set_seed_lost    <= '0;
      set_seed_issued  <= '0;
      set_in_flight    <= '0;
      set_fifo_count   <= '0;
      newest_set       <= 1'b0;
    end else begin
      set_active       <= set_active_next;
      set_stopped      <= set_stopped_next;
      set_seed_pending <= set_seed_pending_next;
      set_truncated    <= set_truncated_next;
      set_seed_lost    <= set_seed_lost_next;
      set_seed_issued  <= set_seed_issued_next;
      set_in_flight    <= set_in_flight_next;
      set_fifo_count   <= window_end ? '0 : set_fifo_count_next;
      if (seed_take)
        newest_set <= take_set;
    end
  end

  // Weighted increments of this cycle's wins, added to their set one cycle later. A set is sent one
  // cycle after it finishes, so its sums are complete by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_pending <= '0;
    else
      step_pending <= {win_hits[1] != '0, win_hits[0] != '0};
  end

  always_ff @(posedge clk) begin
    eta_step  <= eta_increment;
    dphi_step <= dphi_increment;
  end

  // Sums, rank and seed phi of each set
  for (genvar j = 0; j < 2; j++) begin : g_set
    logic sums_clk;
    logic take_clk;

    topo_clock_gate u_gate (
      .clk       (clk),
      .enable    (set_sum_enable[j]),
      .scan_en   (scan_en),
      .gated_clk (sums_clk)
    );

    topo_clock_gate u_take_gate (
      .clk       (clk),
      .enable    (set_take[j]),
      .scan_en   (scan_en),
      .gated_clk (take_clk)
    );

    logic [4:0]  rank;
    logic [4:0]  seed_phi;
    logic [25:0] energy;
    logic [30:0] eta;
    logic [30:0] dphi;
    logic [10:0] count;

    always_ff @(posedge take_clk) begin
      rank     <= seed_rank;
      seed_phi <= seed_tower[4:0];
    end

    always_ff @(posedge sums_clk) begin
      if (set_take[j]) begin
        energy   <= '0;
        eta      <= '0;
        dphi     <= '0;
        count    <= '0;
      end else begin
        energy <= energy + 26'(energy_increment[j]);
        eta    <= eta + 31'(eta_step[j]);
        dphi   <= dphi + 31'($signed(dphi_step[j]));
        count  <= count + 11'(count_increment[j]);
      end
    end

    assign set_rank[j]     = rank;
    assign set_seed_phi[j] = seed_phi;
    assign set_energy[j]   = energy;
    assign set_eta[j]      = eta;
    assign set_dphi[j]     = dphi;
    assign set_count[j]    = count;
  end

  // Seed register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      seed_valid <= 1'b0;
    else if (window_end)
      seed_valid <= 1'b0;
    else if (seed_take)
      seed_valid <= 1'b1;
    else if (issue_seed != '0)
      seed_valid <= 1'b0;
  end

  logic seed_clk;

  topo_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (seed_take),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_claim_tower <= seed_tower;
    seed_set         <= take_set;
  end

  // Expansion slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (window_end)
          slot_valid[k] <= 1'b0;
        else if (head_fills && fill_slot[k])
          slot_valid[k] <= 1'b1;
        else if (slot_done[k] || slot_dropped[k])
          slot_valid[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (head_fills && fill_slot[k])
        slot_pending[k] <= head_pending;
      else
        slot_pending[k] <= pending_after[k];
    end
  end

  logic order_clk;

  topo_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (head_fills),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      for (int other = 0; other < SLOTS; other++) begin
        if (fill_slot[k])
          slot_older[k][other] <= 1'b0;
        else if (fill_slot[other])
          slot_older[k][other] <= 1'b1;
      end
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic slot_clk;

    topo_clock_gate u_gate (
      .clk       (clk),
      .enable    (head_fills && fill_slot[k]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic        set;
    logic [59:0] list;

    always_ff @(posedge slot_clk) begin
      set  <= head_set;
      list <= head_list;
    end

    assign slot_set[k] = set;
    for (genvar n = 0; n < NEIGHBOURS; n++) begin : g_neighbour
      assign slot_neighbour[k][n] = list[10*n +: 10];
    end
  end

  // Ready queue, oldest entry at index 0
  logic [1:0] ready_valid_next;
  logic [1:0] ready_load;
  logic       ready_shift;
  logic       arrive_stays;

  assign ready_shift  = head_from_ready && head_leaves;
  assign arrive_stays = arrive_valid && !(!head_from_ready && head_leaves);

  always_comb begin
    ready_valid_next = ready_valid;
    ready_load       = '0;
    if (ready_shift)
      ready_valid_next = {1'b0, ready_valid[1]};
    if (arrive_stays) begin
      if (!ready_valid_next[0])
        ready_load[0] = 1'b1;
      else
        ready_load[1] = 1'b1;
      ready_valid_next = ready_valid_next | ready_load;
    end
    if (window_end)
      ready_valid_next = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_valid <= '0;
    else
      ready_valid <= ready_valid_next;
  end

  for (genvar r = 0; r < 2; r++) begin : g_ready
    logic ready_clk;
    logic ready_enable;

    if (r == 0) begin : g_head
      assign ready_enable = ready_load[0] || (ready_shift && ready_valid[1]);
    end else begin : g_tail
      assign ready_enable = ready_load[1];
    end

    topo_clock_gate u_gate (
      .clk       (clk),
      .enable    (ready_enable),
      .scan_en   (scan_en),
      .gated_clk (ready_clk)
    );

    logic                  set;
    logic [NEIGHBOURS-1:0] pending;
    logic [59:0]           list;

    always_ff @(posedge ready_clk) begin
      if (ready_load[r]) begin
        set     <= arrive_set;
        pending <= arrive_pending;
        list    <= arrive_list;
      end else begin
        set     <= ready_set[1];
        pending <= ready_pending[1];
        list    <= ready_list[1];
      end
    end

    assign ready_set[r]     = set;
    assign ready_pending[r] = pending;
    assign ready_list[r]    = list;
  end

  // Adjacency reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      fetch_valid  <= fetch_issue && !window_end;
      arrive_valid <= fetch_valid && !window_end;
    end
  end

  always_ff @(posedge clk) begin
    fetch_set    <= fifo_head_set;
    fetch_tower  <= fifo_head[9:0];
    arrive_set   <= fetch_set;
    arrive_tower <= fetch_tower;
  end

  // FIFO level and backlog
  assign fifo_total = set_fifo_count[0] + set_fifo_count[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= '0;
    end else begin
      if (backlog + 4'(push_count) != '0)
        backlog <= backlog + 4'(push_count) - 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Outputs to the cluster table and the expansion counter
  // ---------------------------------------------------------------
  // A finished set is sent in the next cycle straight from its registers, which nothing changes in that
  // cycle. When both sets finish together, set 1 follows a cycle later: a seed taken meanwhile goes to
  // set 0, and no further seed can be taken before that.
  logic hold_valid;
  logic send_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      hold_valid <= 1'b0;
      send_set   <= 1'b0;
    end else begin
      send_valid <= hold_valid || (set_done != '0);
      hold_valid <= set_done == 2'b11;
      send_set   <= hold_valid || !set_done[0];
    end
  end

  assign send_rank      = set_rank[send_set];
  assign send_energy    = set_energy[send_set];
  assign send_eta       = set_eta[send_set];
  assign send_dphi      = set_dphi[send_set];
  assign send_count     = set_count[send_set];
  assign send_truncated = set_truncated[send_set];
  assign send_seed_lost = set_seed_lost[send_set];

  logic [1:0] expanded_now;

  always_comb begin
    expanded_now = 2'(head_expanded);
    for (int k = 0; k < SLOTS; k++) begin
      expanded_now = expanded_now + 2'(slot_done[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      expanded <= '0;
    else
      expanded <= window ? expanded_now : 2'd0;
  end

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 2; i++) begin
        assert (!(answer_valid[i] && answer_hits[i] == 2'b00))
          else $error("engine response for a rank it does not hold");
        assert (!(answer_valid[i] && answer[i].parity != window_parity))
          else $error("engine response parity differs from the window parity");
      end
      assert (!(hold_valid && set_done != '0))
        else $error("engine set finished while another one waits to be sent");
      assert (!(hold_valid && seed_take && take_set))
        else $error("seed taken into a set that waits to be sent");
      assert (!(seed_take && step_pending[take_set]))
        else $error("seed taken into a set with a product still to add");
      assert (!(arrive_stays && ready_valid == 2'b11 && !ready_shift))
        else $error("engine ready queue overflow");
      assert (!(backlog + 4'(push_count) > 4'd12))
        else $error("engine backlog beyond its bound");
      assert (!(seed_take && !seed_free))
        else $error("seed given to an engine that is not free");
      assert (!(grow_start && (set_active != '0 || fifo_total != '0 || seed_valid || backlog != '0)))
        else $error("engine still busy at the start of the window");
      assert (!(seed_take && fifo_total != '0))
        else $error("seed taken while the FIFO holds entries");
      assert (!(owned_valid[0] != owned_valid[1] || (owned_valid[0] && (owned_bank[0][0] != 1'b0
                || owned_bank[1] != {owned_bank[0][2:1], 1'b1}))))
        else $error("engine slots do not own the two banks of one pair");
    end
  end

endmodule
