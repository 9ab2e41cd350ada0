// Steal drain: two corrections a cycle from the bank steal buffers, in bank order from bank g mod 8
module topo_steal_drain
  import nidd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [2:0]                   start_bank,
  input  logic [BANKS-1:0]             steal_valid,
  input  correction_t [BANKS-1:0]      steal_head,
  output logic [BANKS-1:0]             steal_pop,

  output logic [1:0]                   correction_valid,
  output correction_t [1:0]            correction
);

  logic [1:0]       found;
  logic [1:0][2:0]  found_bank;

  always_comb begin
    found      = '0;
    found_bank = '0;
    steal_pop  = '0;
    for (int step = 0; step < BANKS; step++) begin
      logic [2:0] bank;
      bank = start_bank + 3'(step);
      if (steal_valid[bank]) begin
        if (!found[0]) begin
          found[0]        = 1'b1;
          found_bank[0]   = bank;
          steal_pop[bank] = 1'b1;
        end else if (!found[1]) begin
          found[1]        = 1'b1;
          found_bank[1]   = bank;
          steal_pop[bank] = 1'b1;
        end
      end
    end
  end

  // Correction registers, also the stop notices of the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      correction_valid <= '0;
    else
      correction_valid <= found;
  end

  always_ff @(posedge clk) begin
    correction[0] <= steal_head[found_bank[0]];
    correction[1] <= steal_head[found_bank[1]];
  end

endmodule
