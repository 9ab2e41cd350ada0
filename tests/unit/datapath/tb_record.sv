// Record unit against the record formula, with zero energy sums and saturation
module tb_record;

  import nidd_pkg::*;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          start = 1'b0;
  logic [31:0]   record_mask = '0;
  logic [4:0]    read_rank;
  cluster_sums_t read_sums;
  logic [9:0]    read_seed;
  logic          record_valid;
  logic          record_first;
  logic          record_last;
  logic [63:0]   record_data;
  logic          cnt_record;
  logic          cnt_truncated;

  topo_record dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .record_mask   (record_mask),
    .read_rank     (read_rank),
    .read_sums     (read_sums),
    .read_seed     (read_seed),
    .record_valid  (record_valid),
    .record_first  (record_first),
    .record_last   (record_last),
    .record_data   (record_data),
    .cnt_record    (cnt_record),
    .cnt_truncated (cnt_truncated)
  );

  always #5 clk = !clk;

  // Record copy as the bench holds it
  cluster_sums_t table_sums [32];
  logic [9:0]    table_seed [32];

  assign read_sums = table_sums[read_rank];
  assign read_seed = table_seed[read_rank];

  int errors = 0;
  int records = 0;

  function automatic logic [63:0] expected_record(int rank);
    longint total;
    longint eta_sum;
    longint dphi_sum;
    longint count;
    longint eta;
    longint phi;
    longint seed_eta;
    longint seed_phi;
    logic [63:0] data;
    total    = longint'(table_sums[rank].energy);
    eta_sum  = longint'(table_sums[rank].eta);
    dphi_sum = longint'($signed(table_sums[rank].dphi));
    count    = longint'(table_sums[rank].count);
    seed_eta = longint'(table_seed[rank][9:5]);
    seed_phi = longint'(table_seed[rank][4:0]);
    if (total == 0) begin
      eta = 16 * seed_eta;
      phi = 16 * seed_phi;
    end else begin
      eta = (16 * eta_sum + total / 2) / total;
      phi = (16 * seed_phi + (16 * (dphi_sum + 16 * total) + total / 2) / total - 256) % 512;
      if (phi < 0)
        phi += 512;
    end
    data = '0;
    data[63:42] = 22'(total > 4194303 ? 4194303 : total);
    data[41:33] = 9'(eta);
    data[32:24] = 9'(phi);
    data[23:14] = table_seed[rank];
    data[13:4]  = 10'(count > 1023 ? 1023 : count);
    data[3]     = table_sums[rank].truncated;
    data[2]     = (total > 4194303);
    data[1]     = table_sums[rank].lost;
    return data;
  endfunction

  // A cluster of count towers around its seed, energies up to top
  task automatic make_cluster(int rank, int count, int top);
    logic [9:0] seed;
    longint     total;
    longint     eta_sum;
    longint     dphi_sum;
    seed     = 10'($urandom_range(1023));
    total    = 0;
    eta_sum  = 0;
    dphi_sum = 0;
    for (int i = 0; i < count; i++) begin
      int energy;
      int eta;
      int phi;
      int dphi;
      energy = $urandom_range(top);
      eta    = $urandom_range(31);
      phi    = $urandom_range(31);
      dphi   = ((phi - int'(seed[4:0]) + 16 + 64) % 32) - 16;
      total    += energy;
      eta_sum  += longint'(energy) * eta;
      dphi_sum += longint'(energy) * dphi;
    end
    table_seed[rank]           = seed;
    table_sums[rank].energy    = 26'(total);
    table_sums[rank].eta       = 31'(eta_sum);
    table_sums[rank].dphi      = 31'(dphi_sum);
    table_sums[rank].count     = 11'(count);
    table_sums[rank].truncated = 1'($urandom_range(1));
    table_sums[rank].lost      = 1'($urandom_range(1));
    table_sums[rank].seed_lost = 1'b0;
  endtask

  // One record phase: start, then records exactly seven cycles later, back to back
  task automatic run_phase(logic [31:0] mask);
    int expected_ranks [$];
    for (int rank = 0; rank < 32; rank++)
      if (mask[rank])
        expected_ranks.push_back(rank);

    @(negedge clk);
    record_mask = mask;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    for (int cycle = 1; cycle < 7 + 33; cycle++) begin
      int position;
      position = cycle - 7;
      if (position >= 0 && position < expected_ranks.size()) begin
        logic [63:0] want;
        want = expected_record(expected_ranks[position]);
        if (!record_valid || record_data != want ||
            record_first != (position == 0) || record_last != (position == expected_ranks.size() - 1) ||
            !cnt_record || cnt_truncated != want[3]) begin
          $display("FAIL rank %0d: valid %0d first %0d last %0d data %016h, expected %016h",
                   expected_ranks[position], record_valid, record_first, record_last, record_data, want);
          errors++;
        end
        records++;
      end else if (record_valid || record_first || record_last || record_data != '0 || cnt_record) begin
        $display("FAIL cycle %0d after start: output while no record is due", cycle);
        errors++;
      end
      @(negedge clk);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int phase = 0; phase < 300; phase++) begin
      logic [31:0] mask;
      for (int rank = 0; rank < 32; rank++) begin
        case ($urandom_range(9))
          0: make_cluster(rank, 0, 0);
          1: make_cluster(rank, $urandom_range(1, 4), 0);
          2: make_cluster(rank, $urandom_range(64, 200), 65535);
          3: make_cluster(rank, 1024, 65535);
          4: make_cluster(rank, $urandom_range(1, 3), 1);
          default: make_cluster(rank, $urandom_range(1, 20), 4000);
        endcase
        mask[rank] = (table_sums[rank].count != 0) && ($urandom_range(7) != 0);
      end
      if (phase == 0)
        mask = '0;
      if (phase == 1)
        mask = 32'h8000_0000;
      if (phase == 2)
        for (int rank = 0; rank < 32; rank++)
          mask[rank] = (table_sums[rank].count != 0);
      run_phase(mask);
    end

    if (errors != 0)
      $fatal(1, "FAIL tb_record: %0d errors in %0d records", errors, records);
    $display("PASS tb_record (%0d records)", records);
    $finish;
  end

endmodule
