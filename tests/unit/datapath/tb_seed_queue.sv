// Seed queue against a sorted reference list
module tb_seed_queue;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             clear = 1'b0;
  logic [3:0]       offer_valid = '0;
  logic [3:0][15:0] offer_sig = '0;
  logic [3:0][9:0]  offer_tower = '0;
  logic [5:0]       seed_count;
  logic [0:31][9:0] seed_tower;

  topo_seed_queue dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .clear       (clear),
    .offer_valid (offer_valid),
    .offer_sig   (offer_sig),
    .offer_tower (offer_tower),
    .seed_count  (seed_count),
    .seed_tower  (seed_tower)
  );

  always #5 clk = !clk;

  // Reference keys: significance above, then the lower tower
  logic [25:0] reference [$];
  int          errors = 0;

  function automatic logic [25:0] key_of(logic [15:0] sig, logic [9:0] tower);
    return {sig, ~tower};
  endfunction

  task automatic compare(string label);
    if (seed_count != 6'(reference.size())) begin
      $display("FAIL %s: count %0d, expected %0d", label, seed_count, reference.size());
      errors++;
    end
    for (int i = 0; i < reference.size(); i++) begin
      if (seed_tower[i] != ~reference[i][9:0]) begin
        $display("FAIL %s: slot %0d tower %0d, expected %0d", label, i, seed_tower[i], 10'(~reference[i][9:0]));
        errors++;
      end
    end
  endtask

  // One event: words in tower order, the candidates of a word sorted best
  // first as the ingest offers them, significances from a small range so that
  // ties are common.
  task automatic run_event(int density, int sig_range);
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    reference.delete();

    for (int k = 0; k < 256; k++) begin
      logic [25:0] word_keys [$];
      for (int lane = 0; lane < 4; lane++) begin
        if ($urandom_range(99) < density) begin
          word_keys.push_back(key_of(16'($urandom_range(sig_range)), 10'(4 * k + lane)));
          reference.push_back(word_keys[$]);
        end
      end
      word_keys.rsort();
      offer_valid = '0;
      for (int j = 0; j < 4; j++) begin
        offer_sig[j]   = '0;
        offer_tower[j] = '0;
        if (j < word_keys.size()) begin
          offer_valid[j] = 1'b1;
          offer_sig[j]   = word_keys[j][25:10];
          offer_tower[j] = ~word_keys[j][9:0];
        end
      end
      reference.rsort();
      while (reference.size() > 32)
        void'(reference.pop_back());
      @(negedge clk);
      compare($sformatf("word %0d", k));
    end
    offer_valid = '0;
    @(negedge clk);
    compare("final");
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    compare("after reset");

    run_event(10, 65535);
    run_event(60, 7);
    run_event(100, 3);
    run_event(100, 0);
    run_event(100, 65535);
    run_event(30, 15);
    run_event(2, 65535);
    run_event(0, 1);

    if (errors != 0)
      $fatal(1, "FAIL tb_seed_queue: %0d errors", errors);
    $display("PASS tb_seed_queue");
    $finish;
  end

endmodule
