// Record unit. From the record start we walk the record copy in rank order,
// skipping ranks with a count of 0, read one rank a cycle, form the two
// dividends, divide eta and phi by the energy sum in one pipelined divider
// and format the record. The latency from the start to the output register
// is fixed, so the first record leaves exactly in cycle 560 and the others
// follow back to back.
module topo_record (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    start,
  input  logic [31:0]             record_mask,
  output logic [4:0]              read_rank,
  input  nidd_pkg::cluster_sums_t read_sums,
  input  logic [9:0]              read_seed,

  // Record for the output register
  output logic                    record_valid,
  output logic                    record_first,
  output logic                    record_last,
  output logic [63:0]             record_data,

  // Counter events
  output logic                    cnt_record,
  output logic                    cnt_truncated
);

  import nidd_pkg::*;

  // Rank walk
  logic        walking_q;
  logic [31:0] remaining_q;
  logic [31:0] remaining;
  logic [31:0] pick;
  logic        pick_valid;
  logic        pick_first;
  logic        pick_last;

  assign remaining = start ? record_mask : remaining_q;

  assign pick = remaining & (~remaining + 32'd1);

  always_comb begin
    read_rank = '0;
    for (int rank = 0; rank < RANKS; rank++)
      if (pick[rank])
        read_rank = read_rank | 5'(rank);
  end

  assign pick_valid = (start || walking_q) && (remaining != '0);
  assign pick_first = start && (remaining != '0);
  assign pick_last  = pick_valid && ((remaining & ~pick) == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking_q   <= 1'b0;
      remaining_q <= '0;
    end else begin
      walking_q   <= pick_valid && !pick_last;
      remaining_q <= remaining & ~pick;
    end
  end

  // Read register
  logic          read_valid_q;
  logic          read_first_q;
  logic          read_last_q;
  cluster_sums_t read_sums_q;
  logic [9:0]    read_seed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_first_q <= 1'b0;
      read_last_q  <= 1'b0;
    end else begin
      read_valid_q <= pick_valid;
      read_first_q <= pick_first;
      read_last_q  <= pick_last;
    end
  end

  always_ff @(posedge clk) begin
    read_sums_q <= read_sums;
    read_seed_q <= read_seed;
  end

  // Dividends
  // Phi is divided as an unsigned number: adding 16 S to the signed dphi sum
  // moves it into 0 .. 31 S, and 256 is taken off again after the division.
  logic [ENERGY_SUM_WIDTH-1:0] energy;
  logic [DPHI_SUM_WIDTH-1:0]   dphi_shifted;
  logic [DIVIDEND_WIDTH-1:0]   eta_dividend_d;
  logic [DIVIDEND_WIDTH-1:0]   phi_dividend_d;

  assign energy         = read_sums_q.energy;
  assign dphi_shifted   = read_sums_q.dphi + {1'b0, energy, 4'b0};
  assign eta_dividend_d = {1'b0, read_sums_q.eta, 4'b0} + DIVIDEND_WIDTH'(energy >> 1);
  assign phi_dividend_d = {1'b0, dphi_shifted, 4'b0} + DIVIDEND_WIDTH'(energy >> 1);

  // Fields that do not need the dividers
  // The energy fields are formed after the dividers, from the divisor that
  // travels with the quotients.
  typedef struct packed {
    logic [9:0] seed;
    logic [9:0] count;
    logic       truncated;
    logic       lost;
  } record_side_t;

  record_side_t                   side_d;
  logic [2:0]                     control_d;
  logic [1:0][DIVIDEND_WIDTH-1:0] dividend_q;
  logic [ENERGY_SUM_WIDTH-1:0]    divisor_q;

  always_comb begin
    control_d        = {read_valid_q, read_first_q, read_last_q};
    side_d.seed      = read_seed_q;
    side_d.count     = (read_sums_q.count > COUNT_WIDTH'(RECORD_COUNT_MAX)) ? 10'(RECORD_COUNT_MAX) : read_sums_q.count[9:0];
    side_d.truncated = read_sums_q.truncated;
    side_d.lost      = read_sums_q.lost;
  end

  record_side_t side_q    [DIVIDER_STAGES+1];
  logic [2:0]   control_q [DIVIDER_STAGES+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= DIVIDER_STAGES; stage++)
        control_q[stage] <= '0;
    end else begin
      control_q[0] <= control_d;
      for (int stage = 1; stage <= DIVIDER_STAGES; stage++)
        control_q[stage] <= control_q[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    side_q[0] <= side_d;
    for (int stage = 1; stage <= DIVIDER_STAGES; stage++)
      side_q[stage] <= side_q[stage-1];
    dividend_q[0] <= eta_dividend_d;
    dividend_q[1] <= phi_dividend_d;
    divisor_q     <= energy;
  end

  // Dividers, eta in lane 0 and phi in lane 1
  logic [1:0][QUOTIENT_WIDTH-1:0] quotient;
  logic [ENERGY_SUM_WIDTH-1:0]    divisor_out;

  topo_divider #(
    .NUMERATORS        (2),
    .NUMERATOR_WIDTH   (DIVIDEND_WIDTH),
    .DENOMINATOR_WIDTH (ENERGY_SUM_WIDTH),
    .QUOTIENT_WIDTH    (QUOTIENT_WIDTH),
    .STAGES            (DIVIDER_STAGES)
  ) u_divider (
    .clk             (clk),
    .numerator       (dividend_q),
    .denominator     (divisor_q),
    .quotient        (quotient),
    .denominator_out (divisor_out)
  );

  // Format
  record_side_t                   side_out;
  logic                           out_valid;
  logic                           out_first;
  logic                           out_last;
  logic                           energy_zero;
  logic                           saturated;
  logic [RECORD_ENERGY_WIDTH-1:0] energy_field;
  logic [8:0]                     seed_eta_fixed;
  logic [8:0]                     seed_phi_fixed;
  logic [8:0]                     eta_field;
  logic [8:0]                     phi_field;

  assign side_out       = side_q[DIVIDER_STAGES];
  assign out_valid      = control_q[DIVIDER_STAGES][2];
  assign out_first      = control_q[DIVIDER_STAGES][1];
  assign out_last       = control_q[DIVIDER_STAGES][0];
  assign energy_zero    = (divisor_out == '0);
  assign saturated      = (divisor_out[ENERGY_SUM_WIDTH-1:RECORD_ENERGY_WIDTH] != '0);
  assign energy_field   = saturated ? '1 : divisor_out[RECORD_ENERGY_WIDTH-1:0];
  assign seed_eta_fixed = {side_out.seed[9:5], 4'b0};
  assign seed_phi_fixed = {side_out.seed[4:0], 4'b0};
  assign eta_field      = energy_zero ? seed_eta_fixed : quotient[0];
  assign phi_field      = energy_zero ? seed_phi_fixed : (seed_phi_fixed + quotient[1] - 9'd256);

  assign record_valid = out_valid;
  assign record_first = out_valid && out_first;
  assign record_last  = out_valid && out_last;
  assign record_data  = out_valid ? {energy_field, eta_field, phi_field, side_out.seed, side_out.count,
                                          side_out.truncated, saturated, side_out.lost, 1'b0} : '0;

  assign cnt_record    = out_valid;
  assign cnt_truncated = out_valid && side_out.truncated;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(read_valid_q && (read_sums_q.seed_lost || read_sums_q.count == '0)))
        else $error("record: a rank with a count of 0 or a lost seed was read");
  end

endmodule
