// Pipelined restoring divider for a quotient known to fit in QUOTIENT_WIDTH bits
// (numerator below denominator << QUOTIENT_WIDTH). The quotient bits are spread
// over STAGES registered stages, most significant first, so the quotient is on
// the output STAGES cycles after the operands. Each stage keeps only the
// remainder bits that can still be set, and the last keeps none.
module topo_divider #(
  parameter int NUMERATOR_WIDTH   = 36,
  parameter int DENOMINATOR_WIDTH = 26,
  parameter int QUOTIENT_WIDTH    = 9,
  parameter int STAGES            = 5
) (
  input  logic                         clk,
  input  logic [NUMERATOR_WIDTH-1:0]   numerator,
  input  logic [DENOMINATOR_WIDTH-1:0] denominator,
  output logic [QUOTIENT_WIDTH-1:0]    quotient
);

  localparam int STEP = (QUOTIENT_WIDTH + STAGES - 1) / STAGES;
  localparam int WIDE = NUMERATOR_WIDTH + 1;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    // Lowest quotient bit of this stage, and the remainder width after it
    localparam int LOW = (QUOTIENT_WIDTH - (stage + 1) * STEP > 0) ? QUOTIENT_WIDTH - (stage + 1) * STEP : 0;
    localparam int KEEP = DENOMINATOR_WIDTH + LOW;

    logic [NUMERATOR_WIDTH-1:0]   remainder_in;
    logic [DENOMINATOR_WIDTH-1:0] denominator_in;
    logic [QUOTIENT_WIDTH-1:0]    quotient_in;
    logic [NUMERATOR_WIDTH-1:0]   remainder_d;
    logic [QUOTIENT_WIDTH-1:0]    quotient_d;
    logic [QUOTIENT_WIDTH-1:0]    quotient_q;

    if (stage == 0) begin : g_first
      assign remainder_in   = numerator;
      assign denominator_in = denominator;
      assign quotient_in    = '0;
    end else begin : g_next
      assign remainder_in   = NUMERATOR_WIDTH'(g_stage[stage-1].g_keep.remainder_q);
      assign denominator_in = g_stage[stage-1].g_keep.denominator_q;
      assign quotient_in    = g_stage[stage-1].quotient_q;
    end

    // Trial subtractions for this stage's bits
    always_comb begin
      remainder_d = remainder_in;
      quotient_d  = quotient_in;
      for (int k = 0; k < STEP; k++) begin
        int bit_index;
        logic [WIDE-1:0] trial;
        bit_index = QUOTIENT_WIDTH - 1 - stage * STEP - k;
        if (bit_index >= 0) begin
          trial = WIDE'(remainder_d) - (WIDE'(denominator_in) << bit_index);
          if (!trial[WIDE-1]) begin
            remainder_d           = trial[NUMERATOR_WIDTH-1:0];
            quotient_d[bit_index] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      quotient_q <= quotient_d;
    end

    if (stage < STAGES - 1) begin : g_keep
      logic [KEEP-1:0]              remainder_q;
      logic [DENOMINATOR_WIDTH-1:0] denominator_q;

      always_ff @(posedge clk) begin
        remainder_q   <= remainder_d[KEEP-1:0];
        denominator_q <= denominator_in;
      end
    end
  end

  assign quotient = g_stage[STAGES-1].quotient_q;

endmodule
