// Two-stage 16 x 16 unsigned multiplier giving the product without its low
// byte, one cycle after the operands
module topo_multiplier (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [23:0] product_high
);

  logic [23:0] low_product;
  logic [15:0] low_q;
  logic [23:0] high_q;

  // Partial products on the two halves of b
  // The low byte of a * b[7:0] is the product's own low byte, which nothing
  // adds into, so it is not kept.
  assign low_product = a * b[7:0];

  always_ff @(posedge clk) begin
    low_q  <= low_product[23:8];
    high_q <= a * b[15:8];
  end

  assign product_high = high_q + {8'b0, low_q};

endmodule
