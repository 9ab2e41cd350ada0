// Claim bank testbench: directed decision rows, bypass, ingest and blocking, then random traffic
`timescale 1ns/1ps
module tb_claim_bank;
  import nidd_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 claim_valid = 1'b0;
  claim_t               claim = '0;
  logic                 response_valid;
  claim_response_t      response;
  logic                 ingest_valid = 1'b0;
  logic [7:0]           ingest_address = '0;
  logic [31:0]          ingest_data = '0;
  logic                 steal_valid;
  correction_t          steal_head;
  logic                 steal_pop = 1'b0;
  logic                 blocked;
  logic                 bist_fail;
  bist_req_t            bist = '0;
  logic                 window_parity = 1'b0;

  always #4 clk = ~clk;

  topo_claim_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .grow_start     (1'b0),
    .window_parity  (window_parity),
    .claim_valid    (claim_valid),
    .claim          (claim),
    .response_valid (response_valid),
    .response       (response),
    .ingest_valid   (ingest_valid),
    .ingest_address (ingest_address),
    .ingest_data    (ingest_data),
    .steal_valid    (steal_valid),
    .steal_head     (steal_head),
    .steal_pop      (steal_pop),
    .blocked        (blocked),
    .bist           (bist),
    .bist_fail      (bist_fail)
  );

  // Reference state
  logic [23:0]     memory [256];
  int              cycle = 0;
  int              passed = 0;
  int              failed = 0;
  claim_response_t expected_response [$];
  correction_t     expected_steal [$];
  int              write_at [int];
  int              steal_at [int];
  int              ingest_level = 0;
  int              steal_level = 0;
  int              row_seen [6];

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("MISS cycle %0d: %s", cycle, what);
    end
  endtask

  // Atomic reference decision, in claim order
  function automatic void decide(input claim_t request, input int decision_cycle);
    logic [7:0]      address;
    logic [23:0]     word;
    claim_response_t answer;
    int              row;
    address = bank_address(request.tower, request.parity);
    word = memory[address];
    answer = '{won: 1'b0, tower: request.tower, rank: request.rank, energy: word[15:0],
               parity: request.parity};
    if (word[17:16] == 2'd0 || word[17:16] == 2'd3) begin
      row = (word[17:16] == 2'd0) ? 0 : 1;
    end else if (!word[23]) begin
      row = 2;
      answer.won = 1'b1;
      memory[address] = {1'b1, request.rank, word[17:0]};
    end else if (word[22:18] == request.rank) begin
      row = 3;
    end else if (word[22:18] > request.rank) begin
      row = 4;
      answer.won = 1'b1;
      memory[address] = {1'b1, request.rank, word[17:0]};
      expected_steal.push_back('{rank: word[22:18], energy: word[15:0], tower: request.tower});
      steal_at[decision_cycle] = 1;
    end else begin
      row = 5;
    end
    row_seen[row]++;
    if (answer.won)
      write_at[decision_cycle] = 1;
    expected_response.push_back(answer);
  endfunction

  // Drive one cycle of inputs, then wait for the edge
  task automatic step(input bit valid, input logic [9:0] tower, input logic [4:0] rank,
                      input bit parity, input bit append, input logic [7:0] address,
                      input logic [23:0] word, input bit pop);
    claim_valid      = valid;
    claim.tower      = tower;
    claim.rank       = rank;
    claim.parity     = parity;
    ingest_valid     = append;
    ingest_address   = address;
    ingest_data      = {8'd0, word};
    steal_pop        = pop;
    window_parity    = parity;
    if (valid)
      decide(claim, cycle + 3);
    @(posedge clk);
    #1;
  endtask

  // Observed side, sampled before each edge
  always @(posedge clk) begin
    if (rst_n) begin
      // Blocking flag from the reference levels
      check(blocked == (ingest_level >= INGEST_BLOCK_LEVEL || steal_level >= STEAL_BLOCK_LEVEL),
            $sformatf("blocked %0d with ingest %0d steal %0d", blocked, ingest_level, steal_level));

      if (response_valid) begin
        if (expected_response.size() == 0) begin
          check(1'b0, "response without a claim");
        end else begin
          claim_response_t want;
          want = expected_response.pop_front();
          check(response == want, $sformatf("response %p, expected %p", response, want));
        end
      end

      if (steal_pop && steal_valid) begin
        if (expected_steal.size() == 0) begin
          check(1'b0, "steal without a reference steal");
        end else begin
          correction_t want;
          want = expected_steal.pop_front();
          check(steal_head == want, $sformatf("steal %p, expected %p", steal_head, want));
        end
      end

      // Reference buffer levels for the next cycle
      if (ingest_level > 0 && !write_at.exists(cycle))
        ingest_level--;
      if (ingest_valid)
        ingest_level++;
      if (steal_pop && steal_level > 0)
        steal_level--;
      if (steal_at.exists(cycle))
        steal_level++;
    end
    cycle++;
  end

  // Ingest word for a tower of parity p
  function automatic logic [23:0] ingest_word(input logic [15:0] energy, input logic [1:0] class_code);
    return {1'b0, 5'd0, class_code, energy};
  endfunction

  task automatic preload(input logic [9:0] tower, input bit parity, input logic [15:0] energy,
                         input logic [1:0] class_code);
    memory[bank_address(tower, parity)] = ingest_word(energy, class_code);
    step(0, '0, '0, parity, 1, bank_address(tower, parity), ingest_word(energy, class_code), 0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step(0, '0, '0, window_parity, 0, '0, '0, 0);
  endtask

  task automatic drain_steals;
    int guard;
    guard = 0;
    while ((steal_level > 0 || expected_steal.size() > 0) && guard < 32) begin
      step(0, '0, '0, window_parity, 0, '0, '0, 1);
      guard++;
    end
    check(guard < 32, "steal buffer never drained");
    expected_steal.delete();
  endtask

  // Towers of bank 0 used below: towers with (2 eta + phi) mod 8 == 0
  function automatic logic [9:0] bank0_tower(input int index);
    int eta;
    int phi;
    eta = index % 32;
    phi = (8 - (2 * eta) % 8) % 8 + 8 * ((index / 32) % 4);
    return 10'(eta * 32 + phi);
  endfunction

  int unsigned seed_value;

  initial begin
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($urandom(seed_value));
    for (int a = 0; a < 256; a++)
      memory[a] = '0;

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Every row of the decision table
    preload(bank0_tower(0), 0, 16'd100, 2'd0);
    preload(bank0_tower(1), 0, 16'd101, 2'd3);
    preload(bank0_tower(2), 0, 16'd102, 2'd1);
    preload(bank0_tower(3), 0, 16'd103, 2'd2);
    idle(12);
    step(1, bank0_tower(0), 5'd4, 0, 0, '0, '0, 0);
    step(1, bank0_tower(1), 5'd4, 0, 0, '0, '0, 0);
    idle(3);
    step(1, bank0_tower(2), 5'd4, 0, 0, '0, '0, 0);
    idle(3);
    step(1, bank0_tower(2), 5'd4, 0, 0, '0, '0, 0);
    idle(3);
    step(1, bank0_tower(2), 5'd7, 0, 0, '0, '0, 0);
    idle(3);
    step(1, bank0_tower(2), 5'd1, 0, 0, '0, '0, 0);
    idle(6);
    drain_steals();

    // Bypass at distance 1: the second claim sees the first one's write
    step(1, bank0_tower(3), 5'd9, 0, 0, '0, '0, 0);
    step(1, bank0_tower(3), 5'd6, 0, 0, '0, '0, 0);
    step(1, bank0_tower(3), 5'd6, 0, 0, '0, '0, 0);
    idle(6);
    drain_steals();

    // Bypass at distance 2, and both writes pending at once
    preload(bank0_tower(4), 0, 16'd104, 2'd1);
    preload(bank0_tower(5), 0, 16'd105, 2'd1);
    idle(12);
    step(1, bank0_tower(4), 5'd20, 0, 0, '0, '0, 0);
    step(1, bank0_tower(5), 5'd20, 0, 0, '0, '0, 0);
    step(1, bank0_tower(4), 5'd10, 0, 0, '0, '0, 0);
    step(1, bank0_tower(4), 5'd3, 0, 0, '0, '0, 0);
    step(1, bank0_tower(4), 5'd2, 0, 0, '0, '0, 0);
    idle(6);
    drain_steals();

    // Ingest writes wait while claims win on port B, and block the bank from three entries
    for (int i = 8; i < 16; i++) begin
      preload(bank0_tower(i), 0, 16'(200 + i), 2'd1);
    end
    idle(12);
    for (int i = 8; i < 16; i++) begin
      step(1, bank0_tower(i), 5'd12, 0, 1, bank_address(bank0_tower(i + 16), 1),
           ingest_word(16'(300 + i), 2'd2), 0);
      memory[bank_address(bank0_tower(i + 16), 1)] = ingest_word(16'(300 + i), 2'd2);
    end
    idle(12);
    for (int i = 8; i < 16; i++) begin
      step(1, bank0_tower(i + 16), 5'd12, 1, 0, '0, '0, 0);
    end
    idle(6);

    // Steal buffer blocking from two entries, then drained
    for (int i = 8; i < 13; i++) begin
      step(1, bank0_tower(i), 5'd2, 0, 0, '0, '0, 0);
    end
    idle(6);
    drain_steals();

    // Random traffic on few addresses, ingest of the other parity alongside
    for (int n = 0; n < 64; n++) begin
      preload(bank0_tower(n % 40), 0, 16'($urandom_range(65535)), 2'($urandom_range(3)));
    end
    idle(12);
    for (int n = 0; n < 4000; n++) begin
      bit          valid;
      bit          append;
      logic [9:0]  tower;
      logic [7:0]  address;
      logic [23:0] word;
      valid = ($urandom_range(99) < 80) && !blocked;
      append = ($urandom_range(99) < 30) && (ingest_level < INGEST_DEPTH - 1);
      tower = bank0_tower($urandom_range(11));
      address = bank_address(bank0_tower(40 + $urandom_range(20)), 1);
      word = ingest_word(16'($urandom_range(65535)), 2'($urandom_range(3)));
      step(valid, tower, 5'($urandom_range(31)), 0, append, address, word, $urandom_range(99) < 40);
      if (append)
        memory[address] = word;
    end
    idle(6);
    drain_steals();
    idle(12);
    for (int n = 40; n <= 60; n++) begin
      step(1, bank0_tower(n), 5'd31, 1, 0, '0, '0, 0);
    end
    idle(8);

    for (int r = 0; r < 6; r++)
      check(row_seen[r] > 0, $sformatf("decision row %0d never exercised", r));
    check(expected_response.size() == 0, "responses missing at the end");
    check(expected_steal.size() == 0, "steals missing at the end");
    $display("claim bank: rows seen %p", row_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("claim bank testbench failed");
    $finish;
  end

endmodule
