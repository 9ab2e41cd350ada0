// Sorted seed queue of 32 entries, best first by significance and then by the
// lower tower address. Up to four offers come in one cycle, already sorted
// among themselves, and every offer's tower is above every tower in the queue
// because words arrive in address order. So an entry ranks above an offer when
// its significance is at least the offer's, every entry moves down by the
// number of offers above it, and offer j lands at j plus the number of entries
// above it. Whatever falls below slot 31 is lost.
module topo_seed_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             clear,
  input  logic [3:0]       offer_valid,
  input  logic [3:0][15:0] offer_sig,
  input  logic [3:0][9:0]  offer_tower,

  output logic [5:0]       seed_count,
  output logic [0:31][9:0] seed_tower
);

  import nidd_pkg::*;

  localparam int SLOTS = RANKS;

  logic [SLOTS-1:0]       valid_q;
  logic [SLOTS-1:0][15:0] sig_q;
  logic [SLOTS-1:0][9:0]  tower_q;

  // Comparisons
  // Invalid offers count as below every entry, so they move nothing.
  logic [SLOTS-1:0][LANES-1:0] entry_above;
  logic [SLOTS-1:0][2:0]       entry_shift;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      entry_shift[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        entry_above[i][j] = valid_q[i] && (!offer_valid[j] || sig_q[i] >= offer_sig[j]);
        if (valid_q[i] && !entry_above[i][j])
          entry_shift[i] = entry_shift[i] + 3'd1;
      end
    end
  end

  // New contents, one source at most per slot
  logic [SLOTS-1:0]       valid_d;
  logic [SLOTS-1:0][15:0] sig_d;
  logic [SLOTS-1:0][9:0]  tower_d;

  always_comb begin
    for (int n = 0; n < SLOTS; n++) begin
      valid_d[n] = 1'b0;
      sig_d[n]   = '0;
      tower_d[n] = '0;

      for (int shift = 0; shift <= LANES; shift++) begin
        if (n >= shift) begin
          if (valid_q[n-shift] && entry_shift[n-shift] == 3'(shift)) begin
            valid_d[n] = 1'b1;
            sig_d[n]   = sig_d[n] | sig_q[n-shift];
            tower_d[n] = tower_d[n] | tower_q[n-shift];
          end
        end
      end

      for (int j = 0; j < LANES; j++) begin
        if (n >= j && offer_valid[j]) begin
          if ((n == j || entry_above[n-j-1][j]) && !entry_above[n-j][j]) begin
            valid_d[n] = 1'b1;
            sig_d[n]   = sig_d[n] | offer_sig[j];
            tower_d[n] = tower_d[n] | offer_tower[j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_q <= '0;
    else if (clear)
      valid_q <= '0;
    else
      valid_q <= valid_d;
  end

  logic data_clk;

  topo_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (offer_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sig_q   <= sig_d;
    tower_q <= tower_d;
  end

  // Outputs
  always_comb begin
    seed_count = '0;
    for (int i = 0; i < SLOTS; i++)
      if (valid_q[i])
        seed_count = 6'(i + 1);
    for (int i = 0; i < SLOTS; i++)
      seed_tower[i] = tower_q[i];
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 1; i < SLOTS; i++) begin
        assert (!valid_q[i] || valid_q[i-1])
          else $error("seed_queue: hole above slot %0d", i);
        assert (!valid_q[i] || {sig_q[i-1], ~tower_q[i-1]} > {sig_q[i], ~tower_q[i]})
          else $error("seed_queue: slots %0d and %0d out of order", i - 1, i);
      end
      for (int j = 1; j < LANES; j++) begin
        assert (!offer_valid[j] || (offer_valid[j-1] &&
                {offer_sig[j-1], ~offer_tower[j-1]} > {offer_sig[j], ~offer_tower[j]}))
          else $error("seed_queue: offers %0d and %0d not sorted", j - 1, j);
      end
      for (int i = 0; i < SLOTS; i++)
        for (int j = 0; j < LANES; j++)
          assert (!(offer_valid[j] && valid_q[i] && tower_q[i] >= offer_tower[j]))
            else $error("seed_queue: offer tower %0d not above slot %0d", offer_tower[j], i);
    end
  end

endmodule
