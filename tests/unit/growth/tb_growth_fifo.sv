// Growth FIFO testbench: random pushes, pops and flushes against an ideal queue
`timescale 1ns/1ps
module tb_growth_fifo;
  import nidd_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             flush = 1'b0;
  logic [2:0]       push_valid = '0;
  logic [2:0][10:0] push_data = '0;
  logic             pop = 1'b0;
  logic             head_valid;
  logic [10:0]      head_data;
  logic             bist_fail;
  bist_req_t        bist = '0;

  always #4 clk = ~clk;

  topo_growth_fifo dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .flush      (flush),
    .push_valid (push_valid),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .bist       (bist),
    .bist_fail  (bist_fail)
  );

  logic [10:0] shadow [$];
  int          passed = 0;
  int          failed = 0;
  int          cycle = 0;
  int          deepest = 0;
  int          through_macro = 0;
  logic [10:0] next_value = '0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20)
        $display("MISS cycle %0d: %s", cycle, what);
    end
  endtask

  // Pushes follow an engine's rule: up to two claims a cycle while the backlog is below its limit, each
  // coming back as a push six cycles later.
  int scheduled [$] = '{0, 0, 0, 0, 0, 0};
  int backlog = 0;

  // One cycle: pushes from the claims of six cycles ago, a seed only into an empty queue, pops when the
  // head is there, and the shadow queue updated alike
  task automatic step(input int push_rate, input int pop_rate, input bit clear);
    int  number;
    int  arriving;
    int  issued;
    bit  seed;
    check(head_valid == (shadow.size() != 0),
          $sformatf("head valid %0d with %0d entries", head_valid, shadow.size()));
    if (shadow.size() != 0)
      check(head_data == shadow[0], $sformatf("head %h, expected %h", head_data, shadow[0]));

    pop = head_valid && ($urandom_range(99) < pop_rate);
    arriving = scheduled.pop_front();
    issued = 0;
    if (backlog < BACKLOG_LIMIT) begin
      for (int p = 0; p < 2; p++)
        issued += int'($urandom_range(99) < push_rate);
    end
    scheduled.push_back(issued);
    number = 0;
    for (int p = 0; p < 2; p++) begin
      push_valid[p] = (p < arriving) && (shadow.size() + number < FIFO_DEPTH);
      push_data[p]  = next_value;
      if (push_valid[p]) begin
        next_value = next_value + 1'b1;
        number++;
      end
    end
    seed = (shadow.size() == 0) && ($urandom_range(99) < 20);
    push_valid[2] = seed;
    push_data[2]  = next_value;
    if (seed)
      next_value = next_value + 1'b1;
    flush = clear;

    if (pop)
      void'(shadow.pop_front());
    for (int p = 0; p < 3; p++) begin
      if (push_valid[p])
        shadow.push_back(push_data[p]);
    end
    backlog = backlog + number - 1;
    if (backlog < 0)
      backlog = 0;
    if (clear) begin
      shadow.delete();
      backlog = 0;
      scheduled = '{0, 0, 0, 0, 0, 0};
    end
    if (shadow.size() > deepest)
      deepest = shadow.size();
    if (dut.buffer_write)
      through_macro++;

    @(posedge clk);
    #1;
    cycle++;
  endtask

  int unsigned seed_value;

  initial begin
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($urandom(seed_value));
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Phases: balanced, filling to the depth, draining, bursts, and flushes among them
    for (int n = 0; n < 3000; n++)
      step(30, 60, 1'b0);
    for (int n = 0; n < 400; n++)
      step(90, 10, 1'b0);
    for (int n = 0; n < 600; n++)
      step(5, 95, 1'b0);
    for (int n = 0; n < 6000; n++)
      step($urandom_range(100), $urandom_range(100), $urandom_range(999) < 3);
    for (int n = 0; n < 400; n++)
      step(0, 100, 1'b0);

    check(deepest == FIFO_DEPTH, $sformatf("deepest level %0d never reached the depth", deepest));
    check(through_macro > 1000, $sformatf("only %0d entries went through the macro", through_macro));
    $display("growth FIFO: deepest %0d, %0d entries through the macro", deepest, through_macro);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("growth FIFO testbench failed");
    $finish;
  end

endmodule
