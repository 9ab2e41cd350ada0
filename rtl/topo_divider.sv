// Pipelined restoring divider for several numerators over one denominator.
// Each quotient is known to fit in QUOTIENT_WIDTH bits (numerator below
// denominator << QUOTIENT_WIDTH). The quotient bits are spread over STAGES
// registered stages, most significant first, and the denominator travels with
// them, so quotients and denominator leave STAGES cycles after the operands.
module topo_divider #(
  parameter int NUMERATORS        = 1,
  parameter int NUMERATOR_WIDTH   = 36,
  parameter int DENOMINATOR_WIDTH = 26,
  parameter int QUOTIENT_WIDTH    = 9,
  parameter int STAGES            = 5
) (
  input  logic                                       clk,
  input  logic [NUMERATORS-1:0][NUMERATOR_WIDTH-1:0] numerator,
  input  logic [DENOMINATOR_WIDTH-1:0]               denominator,
  output logic [NUMERATORS-1:0][QUOTIENT_WIDTH-1:0]  quotient,
  output logic [DENOMINATOR_WIDTH-1:0]               denominator_out
);

  localparam int STEP = (QUOTIENT_WIDTH + STAGES - 1) / STAGES;
  localparam int WIDE = NUMERATOR_WIDTH + 1;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    // Lowest quotient bit of this stage, and the remainder width after it
    localparam int LOW = (QUOTIENT_WIDTH - (stage + 1) * STEP > 0) ? QUOTIENT_WIDTH - (stage + 1) * STEP : 0;
    localparam int KEEP = DENOMINATOR_WIDTH + LOW;
    localparam int KNOWN = QUOTIENT_WIDTH - LOW;
    localparam int LOW_BEFORE = (QUOTIENT_WIDTH - stage * STEP > 0) ? QUOTIENT_WIDTH - stage * STEP : 0;

    logic [DENOMINATOR_WIDTH-1:0] denominator_in;
    logic [DENOMINATOR_WIDTH-1:0] denominator_q;

    if (stage == 0) begin : g_first
      assign denominator_in = denominator;
    end else begin : g_next
      assign denominator_in = g_stage[stage-1].denominator_q;
    end

    always_ff @(posedge clk) begin
      denominator_q <= denominator_in;
    end

    for (genvar lane = 0; lane < NUMERATORS; lane++) begin : g_lane
      logic [NUMERATOR_WIDTH-1:0] remainder_in;
      logic [QUOTIENT_WIDTH-1:0]  quotient_in;
      logic [NUMERATOR_WIDTH-1:0] remainder_d;
      logic [QUOTIENT_WIDTH-1:0]  quotient_d;
      logic [KNOWN-1:0]           quotient_q;

      if (stage == 0) begin : g_first
        assign remainder_in = numerator[lane];
        assign quotient_in  = '0;
      end else begin : g_next
        assign remainder_in = NUMERATOR_WIDTH'(g_stage[stage-1].g_lane[lane].g_keep.remainder_q);
        assign quotient_in  = QUOTIENT_WIDTH'(g_stage[stage-1].g_lane[lane].quotient_q) << LOW_BEFORE;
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

      // Only the bits found so far are kept
      always_ff @(posedge clk) begin
        quotient_q <= quotient_d[QUOTIENT_WIDTH-1:LOW];
      end

      if (stage < STAGES - 1) begin : g_keep
        logic [KEEP-1:0] remainder_q;

        always_ff @(posedge clk) begin
          remainder_q <= remainder_d[KEEP-1:0];
        end
      end
    end
  end

  for (genvar lane = 0; lane < NUMERATORS; lane++) begin : g_quotient
    assign quotient[lane] = QUOTIENT_WIDTH'(g_stage[STAGES-1].g_lane[lane].quotient_q);
  end

  assign denominator_out = g_stage[STAGES-1].denominator_q;

endmodule
