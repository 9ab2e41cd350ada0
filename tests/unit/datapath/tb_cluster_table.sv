// Cluster table against reference sums: random sends and corrections, runs of
// corrections against one rank, and the record copy held across the next load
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
    .send_parity    (1'b0),
    .corr_valid     (corr_valid),
    .corr_rank      (corr_rank),
    .corr_energy    (corr_energy),
    .corr_tower     (corr_tower),
    .corr_parity    (1'b0),
    .event_parity   (1'b0),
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

    if (errors != 0)
      $fatal(1, "FAIL tb_cluster_table: %0d errors", errors);
    $display("PASS tb_cluster_table (%0d sends, %0d corrections)", sends, corrections);
    $finish;
  end

endmodule
