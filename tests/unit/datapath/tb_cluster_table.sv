// Cluster table against reference sums: random sends and corrections, runs of
// corrections against one rank, the record copy held across the next load, and
// events on the block's own timeline with two corrections every cycle
module tb_cluster_table;

  import nidd_pkg::*;

  localparam int E = ENGINES;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     load = 1'b0;
  logic [5:0]               seed_count = '0;
  logic [0:31][9:0]         seed_tower = '0;
  logic [E-1:0]             send_valid = '0;
  logic [E-1:0][4:0]        send_rank = '0;
  logic [E-1:0][25:0]       send_energy = '0;
  logic [E-1:0][30:0]       send_eta = '0;
  logic [E-1:0][30:0]       send_dphi = '0;
  logic [E-1:0][10:0]       send_count = '0;
  logic [E-1:0]             send_truncated = '0;
  logic [E-1:0]             send_seed_lost = '0;
  logic [1:0]               corr_valid = '0;
  logic [1:0][4:0]          corr_rank = '0;
  logic [1:0][15:0]         corr_energy = '0;
  logic [1:0][9:0]          corr_tower = '0;
  logic                     parity = 1'b0;
  logic                     table_due = 1'b0;
  logic                     copy = 1'b0;
  logic [31:0]              record_mask;
  logic [4:0]               read_rank = '0;
  cluster_sums_t            read_sums;
  logic [9:0]               read_seed;

  topo_cluster_table dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .load           (load),
    .seed_count     (seed_count),
    .seed_tower     (seed_tower),
    .send_valid     (send_valid),
    .send_rank      (send_rank),
    .send_energy    (send_energy),
    .send_eta       (send_eta),
    .send_dphi      (send_dphi),
    .send_count     (send_count),
    .send_truncated (send_truncated),
    .send_seed_lost (send_seed_lost),
    .send_parity    (parity),
    .corr_valid     (corr_valid),
    .corr_rank      (corr_rank),
    .corr_energy    (corr_energy),
    .corr_tower     (corr_tower),
    .corr_parity    (parity),
    .event_parity   (parity),
    .table_due      (table_due),
    .copy           (copy),
    .record_mask    (record_mask),
    .read_rank      (read_rank),
    .read_sums      (read_sums),
    .read_seed      (read_seed)
  );

  always #5 clk = !clk;

  // Reference, in plain integers
  longint ref_energy [32];
  longint ref_eta    [32];
  longint ref_dphi   [32];
  longint ref_count  [32];
  bit     ref_truncated [32];
  bit     ref_lost      [32];
  bit     ref_seed_lost [32];
  logic [9:0] ref_seed [32];
  int     ref_seeds;
  int     errors = 0;
  int     corrections = 0;
  int     sends = 0;

  function automatic int wrapped(int phi, int seed_phi);
    return ((phi - seed_phi + 16 + 64) % 32) - 16;
  endfunction

  task automatic load_seeds(int count);
    @(negedge clk);
    ref_seeds  = count;
    seed_count = 6'(count);
    for (int rank = 0; rank < 32; rank++) begin
      seed_tower[rank]    = 10'($urandom_range(1023));
      ref_seed[rank]      = seed_tower[rank];
      ref_energy[rank]    = 0;
      ref_eta[rank]       = 0;
      ref_dphi[rank]      = 0;
      ref_count[rank]     = 0;
      ref_truncated[rank] = 1'b0;
      ref_lost[rank]      = 1'b0;
      ref_seed_lost[rank] = 1'b0;
    end
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
  endtask

  // One growth period: every seeded rank sends once at a random cycle, and
  // corrections come at the given density, in runs against one rank when asked.
  task automatic grow(int cycles, int density, bit runs, bit two_halves);
    int send_cycle [32];
    int run_rank;
    for (int rank = 0; rank < ref_seeds; rank++)
      send_cycle[rank] = $urandom_range(cycles - 1);
    run_rank = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      send_valid = '0;
      corr_valid = '0;

      // Sends, one engine per rank, at most one per engine a cycle
      for (int rank = 0; rank < ref_seeds; rank++) begin
        if (send_cycle[rank] == cycle) begin
          int engine;
          engine = -1;
          for (int e = 0; e < E; e++)
            if (engine < 0 && !send_valid[e])
              engine = e;
          if (engine < 0) begin
            send_cycle[rank]++;
          end else begin
            longint energy;
            longint count;
            energy = longint'($urandom_range(3000000));
            count  = longint'($urandom_range(60));
            send_valid[engine]     = 1'b1;
            send_rank[engine]      = 5'(rank);
            send_energy[engine]    = 26'(energy);
            send_eta[engine]       = 31'(energy * 17);
            send_dphi[engine]      = 31'(-energy * 3);
            send_count[engine]     = 11'(count);
            send_truncated[engine] = 1'($urandom_range(3) == 0);
            send_seed_lost[engine] = 1'($urandom_range(7) == 0);
            ref_energy[rank]    += energy;
            ref_eta[rank]       += energy * 17;
            ref_dphi[rank]      += -energy * 3;
            ref_count[rank]     += count;
            ref_truncated[rank] |= send_truncated[engine];
            ref_seed_lost[rank] |= send_seed_lost[engine];
            sends++;
          end
        end
      end

      // Corrections
      if (ref_seeds > 0 && cycle + 8 < cycles) begin
        if (runs && $urandom_range(15) == 0)
          run_rank = $urandom_range(ref_seeds - 1);
        for (int lane = 0; lane < 2; lane++) begin
          if ($urandom_range(99) < density) begin
            int rank;
            int energy;
            int tower;
            rank = runs ? run_rank : $urandom_range(ref_seeds - 1);
            if (two_halves)
              rank = (rank & ~1) | lane;
            if (rank >= ref_seeds)
              rank = ref_seeds - 1;
            energy = $urandom_range(65535);
            tower  = $urandom_range(1023);
            corr_valid[lane]  = 1'b1;
            corr_rank[lane]   = 5'(rank);
            corr_energy[lane] = 16'(energy);
            corr_tower[lane]  = 10'(tower);
            ref_energy[rank] -= energy;
            ref_eta[rank]    -= longint'(energy) * (tower >> 5);
            ref_dphi[rank]   -= longint'(energy) * wrapped(tower & 31, int'(ref_seed[rank][4:0]));
            ref_count[rank]  -= 1;
            ref_lost[rank]    = 1'b1;
            corrections++;
          end
        end
      end
      @(negedge clk);
    end
    send_valid = '0;
    corr_valid = '0;

    // Due, then copied
    repeat (3) @(negedge clk);
    table_due = 1'b1;
    @(negedge clk);
    table_due = 1'b0;
    copy = 1'b1;
    @(negedge clk);
    copy = 1'b0;
  endtask

  task automatic check_records(string label);
    for (int rank = 0; rank < 32; rank++) begin
      bit want_mask;
      read_rank = 5'(rank);
      #1;
      want_mask = (rank < ref_seeds) && (11'(ref_count[rank]) != 0) && !ref_seed_lost[rank];
      if (record_mask[rank] != want_mask) begin
        $display("FAIL %s rank %0d: mask %0d, expected %0d", label, rank, record_mask[rank], want_mask);
        errors++;
      end
      if (rank < ref_seeds &&
          (read_sums.energy != 26'(ref_energy[rank]) || read_sums.eta != 31'(ref_eta[rank]) ||
           read_sums.dphi != 31'(ref_dphi[rank]) || read_sums.count != 11'(ref_count[rank]) ||
           read_sums.truncated != ref_truncated[rank] || read_sums.lost != ref_lost[rank] ||
           read_sums.seed_lost != ref_seed_lost[rank] || read_seed != ref_seed[rank])) begin
        $display("FAIL %s rank %0d: energy %0d eta %0d dphi %0d count %0d flags %b%b%b seed %0d", label, rank,
                 read_sums.energy, read_sums.eta, $signed(read_sums.dphi), read_sums.count,
                 read_sums.truncated, read_sums.lost, read_sums.seed_lost, read_seed);
        errors++;
      end
    end
  endtask

  // Events on the block's timeline

  // The drain takes its last pair by cycle 543 and registers it, so the ports
  // see corrections through cycle 544. The last responses reach the engines by
  // cycle 525, and an engine whose two sets finish together sends them in
  // cycles 527 and 528.
  localparam int LAST_CORRECTION = 544;
  localparam int LAST_SEND = 528;
  localparam int STOCK = 512;

  // Towers each rank wins, and how many of them are still its own
  int     stock_tower  [32][STOCK];
  int     stock_energy [32][STOCK];
  int     stock_left   [32];
  int     send_at      [32];
  bit     plan_truncated [32];
  bit     plan_seed_lost [32];
  int     plan_seeds;
  int     plan_index = -1;
  int     plan_mode;
  int     correction_start;
  int     run_half;
  int     run_left;

  // Towers already taken from a rank, still part of its send
  int     stolen        [32];
  int     stolen_tower  [32][STOCK];
  int     stolen_energy [32][STOCK];

  // Record copy expected after the last copy
  longint rec_energy [32];
  longint rec_eta    [32];
  longint rec_dphi   [32];
  longint rec_count  [32];
  bit     rec_truncated [32];
  bit     rec_lost      [32];
  bit     rec_seed_lost [32];
  bit     rec_mask      [32];
  logic [9:0] rec_seed [32];
  int     plan_seeds_copied;
  int     stress_errors = 0;

  function automatic bit stealable(int rank);
    return rank > 0 && rank < plan_seeds && send_at[rank] >= 0 && !plan_seed_lost[rank];
  endfunction

  // Seeds, sends and won towers of one event. Mode 0 and 1 put every
  // correction on the even or the odd ranks, mode 2 changes parity in runs.
  task automatic plan_event(int mode);
    int need;
    int issued;
    int late;
    plan_mode  = mode;
    plan_seeds = ($urandom_range(3) == 0) ? $urandom_range(8, 31) : 32;
    issued     = plan_seeds - (($urandom_range(3) == 0) ? $urandom_range(2) : 0);
    correction_start = G + $urandom_range(4, 16);
    need = 2 * (LAST_CORRECTION - correction_start + 1);

    for (int rank = 0; rank < 32; rank++) begin
      send_at[rank]        = (rank < issued) ? $urandom_range(G + 6, LAST_SEND - 8) : -1;
      plan_truncated[rank] = ($urandom_range(3) == 0);
      plan_seed_lost[rank] = rank > 5 && ($urandom_range(15) == 0);
      stock_left[rank]     = 0;
    end

    // Some sends in the last two cycles, up to one per engine in each
    late = 0;
    for (int rank = issued - 1; rank > 0 && late < 2 * E; rank--) begin
      if ($urandom_range(2) == 0) begin
        send_at[rank] = (late < E) ? LAST_SEND : LAST_SEND - 1;
        late++;
      end
    end

    // Enough towers on each parity for every correction to land there
    for (int half = 0; half < 2; half++) begin
      int ranks;
      int total;
      ranks = 0;
      for (int rank = half; rank < 32; rank += 2)
        if (stealable(rank))
          ranks++;
      if (ranks < 2)
        $fatal(1, "tb_cluster_table: the plan has %0d ranks of parity %0d to correct", ranks, half);
      total = 0;
      for (int rank = half; rank < 32; rank += 2) begin
        if (stealable(rank)) begin
          stock_left[rank] = 2 + (need * $urandom_range(7, 17)) / (10 * ranks);
          if (stock_left[rank] > STOCK)
            stock_left[rank] = STOCK;
          total += stock_left[rank];
        end
      end
      while (total < need + 4) begin
        int rank;
        rank = 2 * $urandom_range(15) + half;
        if (stealable(rank) && stock_left[rank] < STOCK) begin
          stock_left[rank]++;
          total++;
        end
      end
    end

    // Rank 0 is never corrected, but wins towers too
    if (stock_left[0] == 0 && send_at[0] >= 0)
      stock_left[0] = $urandom_range(1, 40);
    for (int rank = 0; rank < 32; rank++) begin
      for (int n = 0; n < stock_left[rank]; n++) begin
        stock_tower[rank][n]  = $urandom_range(1023);
        stock_energy[rank][n] = $urandom_range(1, 65535);
      end
    end
  endtask

  // One engine send of everything the rank won, the towers lost since included
  task automatic drive_send(int engine, int rank);
    longint energy;
    longint eta;
    longint dphi;
    energy = 0;
    eta    = 0;
    dphi   = 0;
    if (plan_seed_lost[rank])
      stock_left[rank] = 0;
    for (int n = 0; n < stock_left[rank]; n++) begin
      energy += longint'(stock_energy[rank][n]);
      eta    += longint'(stock_energy[rank][n]) * (longint'(stock_tower[rank][n]) >> 5);
      dphi   += longint'(stock_energy[rank][n]) * wrapped(stock_tower[rank][n] & 31, int'(ref_seed[rank][4:0]));
    end
    for (int n = 0; n < stolen[rank]; n++) begin
      energy += longint'(stolen_energy[rank][n]);
      eta    += longint'(stolen_energy[rank][n]) * (longint'(stolen_tower[rank][n]) >> 5);
      dphi   += longint'(stolen_energy[rank][n]) * wrapped(stolen_tower[rank][n] & 31, int'(ref_seed[rank][4:0]));
    end
    send_valid[engine]     = 1'b1;
    send_rank[engine]      = 5'(rank);
    send_energy[engine]    = 26'(energy);
    send_eta[engine]       = 31'(eta);
    send_dphi[engine]      = 31'(dphi);
    send_count[engine]     = 11'(stock_left[rank] + stolen[rank]);
    send_truncated[engine] = plan_truncated[rank];
    send_seed_lost[engine] = plan_seed_lost[rank];
    ref_energy[rank]    += energy;
    ref_eta[rank]       += eta;
    ref_dphi[rank]      += dphi;
    ref_count[rank]     += longint'(stock_left[rank]) + longint'(stolen[rank]);
    ref_truncated[rank] |= plan_truncated[rank];
    ref_seed_lost[rank] |= plan_seed_lost[rank];
    sends++;
  endtask

  task automatic drive_correction(int lane, int rank);
    int pick;
    int tower;
    int energy;
    pick   = $urandom_range(stock_left[rank] - 1);
    tower  = stock_tower[rank][pick];
    energy = stock_energy[rank][pick];
    stock_left[rank]--;
    stock_tower[rank][pick]  = stock_tower[rank][stock_left[rank]];
    stock_energy[rank][pick] = stock_energy[rank][stock_left[rank]];
    stolen_tower[rank][stolen[rank]]  = tower;
    stolen_energy[rank][stolen[rank]] = energy;
    stolen[rank]++;
    corr_valid[lane]  = 1'b1;
    corr_rank[lane]   = 5'(rank);
    corr_energy[lane] = 16'(energy);
    corr_tower[lane]  = 10'(tower);
    ref_energy[rank] -= longint'(energy);
    ref_eta[rank]    -= longint'(energy) * (longint'(tower) >> 5);
    ref_dphi[rank]   -= longint'(energy) * wrapped(tower & 31, int'(ref_seed[rank][4:0]));
    ref_count[rank]  -= 1;
    ref_lost[rank]    = 1'b1;
    corrections++;
  endtask

  // Two ranks of one parity that still hold towers
  task automatic pick_pair(int half, output int first, output int second);
    int ranks [$];
    first  = -1;
    second = -1;
    for (int rank = half; rank < 32; rank += 2)
      if (stealable(rank) && stock_left[rank] > 0)
        ranks.push_back(rank);
    if (ranks.size() < 2)
      return;
    ranks.shuffle();
    first  = ranks[0];
    second = ranks[1];
  endtask

  task automatic check_record_copy(string label, int rank);
    read_rank = 5'(rank);
    #1;
    if (record_mask[rank] != rec_mask[rank] ||
        (rank < plan_seeds_copied &&
         (read_sums.energy != 26'(rec_energy[rank]) || read_sums.eta != 31'(rec_eta[rank]) ||
          read_sums.dphi != 31'(rec_dphi[rank]) || read_sums.count != 11'(rec_count[rank]) ||
          read_sums.truncated != rec_truncated[rank] || read_sums.lost != rec_lost[rank] ||
          read_sums.seed_lost != rec_seed_lost[rank] || read_seed != rec_seed[rank]))) begin
      stress_errors++;
      errors++;
      if (stress_errors <= 20)
        $display("FAIL %s rank %0d: mask %0d energy %0d eta %0d dphi %0d count %0d flags %b%b%b seed %0d, expected mask %0d energy %0d eta %0d dphi %0d count %0d flags %b%b%b seed %0d",
                 label, rank, record_mask[rank], read_sums.energy, read_sums.eta, $signed(read_sums.dphi),
                 read_sums.count, read_sums.truncated, read_sums.lost, read_sums.seed_lost, read_seed,
                 rec_mask[rank], 26'(rec_energy[rank]), 31'(rec_eta[rank]), rec_dphi[rank],
                 11'(rec_count[rank]), rec_truncated[rank], rec_lost[rank], rec_seed_lost[rank], rec_seed[rank]);
    end
  endtask

  // Events 288 cycles apart or a little more, run one cycle at a time: the
  // load in cycle 262, updates from 264, due in 548, the copy in 549, and the
  // record copy read one rank a cycle from 552 while the next event runs.
  task automatic stress(int events, string label);
    int start [16];
    int last_send [8];
    int send_before [8];
    int pending [$];
    int finish;
    for (int k = 0; k < events; k++)
      start[k] = (k == 0) ? 0 : start[k-1] + (($urandom_range(3) == 0) ? $urandom_range(289, 320) : EVENT_SPACING);
    finish = start[events - 1] + RECORD_START_CYCLE + 32;

    for (int t = 0; t < finish; t++) begin
      load       = 1'b0;
      table_due  = 1'b0;
      copy       = 1'b0;
      send_valid = '0;
      corr_valid = '0;

      for (int k = 0; k < events; k++) begin
        int age;
        age = t - start[k];

        // Seeds
        if (age == SEED_LOAD_CYCLE) begin
          plan_event(k % 3);
          plan_index = k;
          seed_count = 6'(plan_seeds);
          for (int rank = 0; rank < 32; rank++) begin
            seed_tower[rank]    = 10'($urandom_range(1023));
            ref_seed[rank]      = seed_tower[rank];
            ref_energy[rank]    = 0;
            ref_eta[rank]       = 0;
            ref_dphi[rank]      = 0;
            ref_count[rank]     = 0;
            ref_truncated[rank] = 1'b0;
            ref_lost[rank]      = 1'b0;
            ref_seed_lost[rank] = 1'b0;
            stolen[rank]        = 0;
          end
          ref_seeds = plan_seeds;
          load = 1'b1;
          for (int e = 0; e < E; e++) begin
            last_send[e]   = -10;
            send_before[e] = -10;
          end
          pending.delete();
        end

        if (k != plan_index)
          continue;

        if (age == G)
          parity = 1'(k);

        // Sends, each engine at most once a cycle and in no three cycles running
        if (age >= G && age <= LAST_SEND) begin
          for (int rank = 0; rank < 32; rank++)
            if (send_at[rank] == age)
              pending.push_back(rank);
          for (int n = 0; n < pending.size(); n++) begin
            for (int e = 0; e < E; e++) begin
              if (!send_valid[e] && !(last_send[e] == age - 1 && send_before[e] == age - 2)) begin
                drive_send(e, pending[n]);
                send_before[e] = last_send[e];
                last_send[e]   = age;
                pending.delete(n);
                n--;
                break;
              end
            end
          end
          if (age == LAST_SEND && pending.size() != 0)
            $fatal(1, "tb_cluster_table: %0d sends left after cycle %0d", pending.size(), LAST_SEND);
        end

        // Two corrections every cycle, for two ranks of one parity
        if (age >= correction_start && age <= LAST_CORRECTION) begin
          int half;
          int first;
          int second;
          if (run_left == 0) begin
            run_half = 1 - run_half;
            run_left = $urandom_range(1, 30);
          end
          run_left--;
          half = (plan_mode < 2) ? plan_mode : run_half;
          pick_pair(half, first, second);
          if (first < 0)
            pick_pair(1 - half, first, second);
          if (first < 0)
            $fatal(1, "tb_cluster_table: no two ranks left to correct in cycle %0d", age);
          if ($urandom_range(1)) begin
            drive_correction(0, first);
            drive_correction(1, second);
          end else begin
            drive_correction(1, first);
            drive_correction(0, second);
          end
        end

        // Due and copy
        if (age == TABLE_FINAL_CYCLE + 1)
          table_due = 1'b1;
        if (age == TABLE_COPY_CYCLE) begin
          copy = 1'b1;
          plan_seeds_copied = plan_seeds;
          for (int rank = 0; rank < 32; rank++) begin
            rec_energy[rank]    = ref_energy[rank];
            rec_eta[rank]       = ref_eta[rank];
            rec_dphi[rank]      = ref_dphi[rank];
            rec_count[rank]     = ref_count[rank];
            rec_truncated[rank] = ref_truncated[rank];
            rec_lost[rank]      = ref_lost[rank];
            rec_seed_lost[rank] = ref_seed_lost[rank];
            rec_seed[rank]      = ref_seed[rank];
            rec_mask[rank]      = (rank < plan_seeds) && (11'(ref_count[rank]) != 0) && !ref_seed_lost[rank];
          end
        end
      end

      // Record copy, read while the next event runs
      for (int k = 0; k < events; k++) begin
        int age;
        age = t - start[k];
        if (age >= RECORD_START_CYCLE && age < RECORD_START_CYCLE + 32)
          check_record_copy($sformatf("%s event %0d", label, k), age - RECORD_START_CYCLE);
      end
      @(negedge clk);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < 12; round++) begin
      int seeds;
      seeds = (round == 0) ? 0 : (round == 1) ? 32 : $urandom_range(1, 32);
      load_seeds(seeds);
      case (round % 4)
        0: grow(280, 10, 1'b0, 1'b0);
        1: grow(280, 60, 1'b1, 1'b0);
        2: grow(280, 45, 1'b0, 1'b1);
        default: grow(280, 30, 1'b0, 1'b0);
      endcase
      check_records($sformatf("round %0d", round));

      // The next event's load and first updates leave the record copy alone
      begin
        longint saved_energy [32];
        int     saved_seeds;
        saved_seeds = ref_seeds;
        for (int rank = 0; rank < 32; rank++)
          saved_energy[rank] = ref_energy[rank];
        @(negedge clk);
        seed_count = 6'd32;
        load = 1'b1;
        @(negedge clk);
        load = 1'b0;
        send_valid       = '0;
        send_valid[0]    = 1'b1;
        send_rank[0]     = 5'd0;
        send_energy[0]   = 26'd12345;
        send_seed_lost[0] = 1'b0;
        @(negedge clk);
        send_valid = '0;
        repeat (4) @(negedge clk);
        for (int rank = 0; rank < saved_seeds; rank++) begin
          read_rank = 5'(rank);
          #1;
          if (read_sums.energy != 26'(saved_energy[rank])) begin
            $display("FAIL round %0d rank %0d: record copy changed by the next load", round, rank);
            errors++;
          end
        end
      end
    end

    // Two corrections a cycle on one rank parity, at the block's timeline
    stress(8, $sformatf("stress ENGINES=%0d", E));

    if (errors != 0)
      $fatal(1, "FAIL tb_cluster_table: %0d errors", errors);
    $display("PASS tb_cluster_table (%0d sends, %0d corrections)", sends, corrections);
    $finish;
  end

endmodule
