// Growth core testbench: replays the model's growth inputs and writes the core's claims, decisions,
// stops, sends, seeds and window counts in the model's trace format
`timescale 1ns/1ps
module tb_growth;
  import nidd_pkg::*;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         grow_start = 1'b0;
  logic                         grow_parity = 1'b0;
  logic [BANKS-1:0]             ing_valid = '0;
  logic [BANKS-1:0][7:0]        ing_addr = '0;
  logic [BANKS-1:0][31:0]       ing_data = '0;
  logic                         seed_load = 1'b0;
  logic [5:0]                   seed_count = '0;
  logic [0:RANKS-1][9:0]        seed_tower = '0;
  logic [ENGINES-1:0]           send_valid;
  logic [ENGINES-1:0][4:0]      send_rank;
  logic [ENGINES-1:0][25:0]     send_energy;
  logic [ENGINES-1:0][30:0]     send_eta;
  logic [ENGINES-1:0][30:0]     send_dphi;
  logic [ENGINES-1:0][10:0]     send_count;
  logic [ENGINES-1:0]           send_truncated;
  logic [ENGINES-1:0]           send_seed_lost;
  logic                         send_parity;
  logic [1:0]                   corr_valid;
  logic [1:0][4:0]              corr_rank;
  logic [1:0][15:0]             corr_energy;
  logic [1:0][9:0]              corr_tower;
  logic                         corr_parity;
  logic                         expanded_valid;
  logic [10:0]                  expanded_count;
  logic                         unissued_valid;
  logic [5:0]                   unissued_count;
  logic                         tbl_req = 1'b0;
  logic                         tbl_write = 1'b0;
  logic [9:0]                   tbl_index = '0;
  logic [63:0]                  tbl_wdata = '0;
  logic                         tbl_ack;
  logic [63:0]                  tbl_rdata;
  bist_req_t                    bist = '0;
  logic [14:0]                  bist_fail;

  always #4 clk = ~clk;

  topo_growth dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .grow_start     (grow_start),
    .grow_parity    (grow_parity),
    .ing_valid      (ing_valid),
    .ing_addr       (ing_addr),
    .ing_data       (ing_data),
    .seed_load      (seed_load),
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
    .send_parity    (send_parity),
    .corr_valid     (corr_valid),
    .corr_rank      (corr_rank),
    .corr_energy    (corr_energy),
    .corr_tower     (corr_tower),
    .corr_parity    (corr_parity),
    .expanded_valid (expanded_valid),
    .expanded_count (expanded_count),
    .unissued_valid (unissued_valid),
    .unissued_count (unissued_count),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_index      (tbl_index),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .bist           (bist),
    .bist_fail      (bist_fail)
  );

  // Vectors
  string            folder;
  int               engines_of_case;
  int               cycles;
  logic [63:0]      adjacency [1024];
  bit   [BANKS-1:0] append_mask [int];
  logic [7:0]       append_address [int];
  logic [31:0]      append_word [int];
  int               load_count [int];
  logic [9:0]       load_tower [int];
  bit               start_parity [int];

  task automatic read_vectors;
    int    file;
    int    code;
    string kind;
    int    cycle;
    int    bank;
    int    address;
    int    word;
    int    count;
    int    tower;
    $readmemh({folder, "/adjacency.hex"}, adjacency);
    file = $fopen({folder, "/stimulus.txt"}, "r");
    if (file == 0)
      $fatal(1, "no stimulus.txt in %s", folder);
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", kind);
      if (code != 1)
        break;
      if (kind == "E") begin
        code = $fscanf(file, "%d %d", engines_of_case, cycles);
      end else if (kind == "A") begin
        code = $fscanf(file, "%d %d %d %d", cycle, bank, address, word);
        if (!append_mask.exists(cycle))
          append_mask[cycle] = '0;
        append_mask[cycle][bank] = 1'b1;
        append_address[cycle * BANKS + bank] = 8'(address);
        append_word[cycle * BANKS + bank] = 32'(word);
      end else if (kind == "L") begin
        code = $fscanf(file, "%d %d", cycle, count);
        load_count[cycle] = count;
        for (int r = 0; r < RANKS; r++) begin
          code = $fscanf(file, "%d", tower);
          load_tower[cycle * RANKS + r] = 10'(tower);
        end
      end else if (kind == "G") begin
        code = $fscanf(file, "%d %d", cycle, count);
        start_parity[cycle] = count[0];
      end else begin
        $fatal(1, "unknown stimulus line kind %s", kind);
      end
    end
    $fclose(file);
  endtask

  // Adjacency table through the table port, then a few words read back
  int failures = 0;

  task automatic table_access(input bit write, input int index, input logic [63:0] data);
    tbl_req   = 1'b1;
    tbl_write = write;
    tbl_index = 10'(index);
    tbl_wdata = data;
    do @(posedge clk); while (!tbl_ack);
    if (!write && tbl_rdata !== adjacency[index]) begin
      failures++;
      $display("MISS adjacency word %0d reads %h, written %h", index, tbl_rdata, adjacency[index]);
    end
    #1;
    tbl_req = 1'b0;
    @(posedge clk);
    #1;
  endtask

  // Observed trace
  int cycle = 0;
  bit started = 1'b0;
  int observed;

  function automatic string result_name(input bit won, input bit steal);
    if (steal)
      return "steal";
    return won ? "won" : "refused";
  endfunction

  always @(posedge clk) begin
    if (started) begin
      for (int s = 0; s < REQUESTER_SLOTS; s++) begin
        if (dut.request_valid[s])
          $fdisplay(observed, "%0d CLAIM %0d %0d %0d %0d", cycle - 1, s / 2, s, dut.request[s].tower,
                    dut.request[s].rank);
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (dut.seed_give[e])
          $fdisplay(observed, "%0d SEED %0d %0d %0d", cycle, e, dut.give_rank, dut.give_tower);
      end
      for (int n = 0; n < 2; n++) begin
        if (dut.u_drain.found[n])
          $fdisplay(observed, "%0d STOP %0d %0d %0d", cycle, dut.u_drain.found_bank[n],
                    dut.steal_head[dut.u_drain.found_bank[n]].rank,
                    dut.steal_head[dut.u_drain.found_bank[n]].tower);
      end
      if (expanded_valid)
        $fdisplay(observed, "%0d WINDOW %0d %0d", cycle - 2, expanded_count, unissued_count);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_monitor
    always @(posedge clk) begin
      if (started && dut.g_bank[b].u_bank.decide_valid)
        $fdisplay(observed, "%0d BANK %0d %0d %0d %s", cycle, b, dut.g_bank[b].u_bank.decide_tower,
                  dut.g_bank[b].u_bank.decide_claim.rank,
                  result_name(dut.g_bank[b].u_bank.won_plain, dut.g_bank[b].u_bank.won_steal));
    end
  end

  // Sends: the cycle in which a set finishes is noted, and the send port's contents are logged with it
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_monitor
    int finished [$];

    always @(posedge clk) begin
      if (started) begin
        if (send_valid[e]) begin
          if (finished.size() == 0) begin
            failures++;
            $display("MISS engine %0d sends with no set finished", e);
          end else begin
            $fdisplay(observed, "%0d SEND %0d %0d %0d %0d %0d %0d %0d %0d", finished.pop_front(), e,
                      send_rank[e], send_count[e], send_energy[e], send_eta[e], $signed(send_dphi[e]),
                      send_truncated[e], send_seed_lost[e]);
          end
        end
        for (int j = 0; j < 2; j++) begin
          if (dut.g_engine[e].u_engine.set_done[j])
            finished.push_back(cycle);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (started)
      cycle <= cycle + 1;
  end

  // Coverage of the rarer mechanisms, printed at the end
  int backlog_stops = 0;
  int double_finishes = 0;
  int macro_writes = 0;
  int bypass_recent = 0;
  int bypass_older = 0;
  int blocked_banks = 0;
  int refused_seeds = 0;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_coverage
    always @(posedge clk) begin
      if (started) begin
        if (dut.window && dut.g_engine[e].u_engine.backlog >= 4'(BACKLOG_LIMIT))
          backlog_stops++;
        if (dut.g_engine[e].u_engine.set_done == 2'b11)
          double_finishes++;
        if (dut.g_engine[e].u_engine.u_fifo.buffer_write)
          macro_writes++;
        if (dut.g_engine[e].u_engine.seed_refused != '0)
          refused_seeds++;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_coverage
    always @(posedge clk) begin
      if (started && dut.g_bank[b].u_bank.decide_valid) begin
        if (dut.g_bank[b].u_bank.match_recent && dut.g_bank[b].u_bank.recent_valid)
          bypass_recent++;
        else if (dut.g_bank[b].u_bank.match_older && dut.g_bank[b].u_bank.older_valid)
          bypass_older++;
      end
      if (started && dut.window && dut.bank_blocked[b])
        blocked_banks++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "no +vectors=FOLDER");
    read_vectors();
    if (engines_of_case != ENGINES)
      $fatal(1, "vectors made for %0d engines, the design has %0d", engines_of_case, ENGINES);
    observed = $fopen("observed.txt", "w");

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    for (int t = 0; t < 1024; t++)
      table_access(1'b1, t, adjacency[t]);
    for (int t = 0; t < 1024; t += 97)
      table_access(1'b0, t, '0);

    // Inputs of each cycle, driven just after the edge that opens it
    started = 1'b1;
    while (cycle < cycles) begin
      int now;
      now = cycle;
      ing_valid   = append_mask.exists(now) ? append_mask[now] : '0;
      for (int b = 0; b < BANKS; b++) begin
        ing_addr[b] = append_address.exists(now * BANKS + b) ? append_address[now * BANKS + b] : '0;
        ing_data[b] = append_word.exists(now * BANKS + b) ? append_word[now * BANKS + b] : '0;
      end
      seed_load   = load_count.exists(now);
      seed_count  = seed_load ? 6'(load_count[now]) : '0;
      for (int r = 0; r < RANKS; r++)
        seed_tower[r] = seed_load ? load_tower[now * RANKS + r] : '0;
      grow_start  = start_parity.exists(now);
      grow_parity = grow_start ? start_parity[now] : 1'b0;
      @(posedge clk);
      #1;
    end

    $fclose(observed);
    if (failures != 0)
      $error("growth testbench: %0d port misses", failures);
    $display("coverage: backlog stops %0d, double finishes %0d, FIFO macro writes %0d, bypass %0d + %0d, blocked bank cycles %0d, refused seeds %0d",
             backlog_stops, double_finishes, macro_writes, bypass_recent, bypass_older, blocked_banks,
             refused_seeds);
    $display("growth testbench: %0d cycles, %0d port misses", cycles, failures);
    $finish;
  end

endmodule
