// Two-stage 16 x 16 unsigned multiplier, product one cycle after the operands
module topo_multiplier (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic [23:0] low_q;
  logic [23:0] high_q;

  // Partial products on the two halves of b
  always_ff @(posedge clk) begin
    low_q  <= a * b[7:0];
    high_q <= a * b[15:8];
  end

  assign product = {8'b0, low_q} + {high_q, 8'b0};

endmodule
