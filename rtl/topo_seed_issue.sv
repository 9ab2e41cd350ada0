// Seed issue: the event's seed list, given in rank order to the lowest-numbered free engine
module topo_seed_issue
  import nidd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         seed_load,
  input  logic [5:0]                   seed_count,
  input  logic [0:RANKS-1][9:0]        seed_tower,

  input  logic                         window,
  input  logic                         window_end,

  input  logic [ENGINES-1:0]           engine_free,
  output logic [ENGINES-1:0]           give,
  output logic [9:0]                   give_tower,
  output logic [4:0]                   give_rank,

  output logic                         unissued_valid,
  output logic [5:0]                   unissued_count
);

  // Seed list copy
  logic                   list_clk;
  logic [0:RANKS-1][9:0]  list_tower;
  logic [5:0]             list_count;

  topo_clock_gate u_gate (
    .clk       (clk),
    .enable    (seed_load),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk) begin
    list_tower <= seed_tower;
    list_count <= seed_count;
  end

  // Next rank to issue
  logic [5:0] next_rank;
  logic       pending;
  logic       given;

  assign pending = window && next_rank < list_count;

  always_comb begin
    give = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (pending && engine_free[e])
        give = ENGINES'(1) << e;
    end
  end

  assign given      = give != '0;
  assign give_rank  = next_rank[4:0];
  assign give_tower = list_tower[next_rank[4:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_rank <= '0;
    else if (seed_load)
      next_rank <= '0;
    else if (given)
      next_rank <= next_rank + 1'b1;
  end

  // Seeds left over when the window closes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unissued_valid <= 1'b0;
    else
      unissued_valid <= window_end;
  end

  logic count_clk;

  topo_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (window_end),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    unissued_count <= list_count - next_rank - 6'(given);
  end

endmodule
