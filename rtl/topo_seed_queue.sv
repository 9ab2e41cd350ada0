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
  // Invalid offers count as below every entry, so they move nothing. The
  // offers are sorted, so an entry's results over the offers form a
  // thermometer code, and an entry moves down by s exactly when it is below
  // offer s - 1 and above offer s.
  logic [SLOTS-1:0][LANES-1:0] entry_above;
  logic [SLOTS-1:0][LANES:0]   entry_move;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = 0; j < LANES; j++)
        entry_above[i][j] = valid_q[i] && (!offer_valid[j] || sig_q[i] >= offer_sig[j]);
      entry_move[i][0] = entry_above[i][0];
      for (int shift = 1; shift < LANES; shift++)
        entry_move[i][shift] = valid_q[i] && !entry_above[i][shift-1] && entry_above[i][shift];
      entry_move[i][LANES] = valid_q[i] && !entry_above[i][LANES-1];
    end
  end

  // New contents, one source at most per slot
  // A slot whose entry stays put is not clocked, so its own entry is not
  // among its sources.
  logic [SLOTS-1:0]       valid_d;
  logic [SLOTS-1:0][15:0] sig_d;
  logic [SLOTS-1:0][9:0]  tower_d;

  always_comb begin
    for (int n = 0; n < SLOTS; n++) begin
      valid_d[n] = 1'b0;
      sig_d[n]   = '0;
      tower_d[n] = '0;

      for (int shift = 1; shift <= LANES; shift++) begin
        if (n >= shift) begin
          if (entry_move[n-shift][shift]) begin
            valid_d[n] = 1'b1;
            sig_d[n]   = sig_d[n] | sig_q[n-shift];
            tower_d[n] = tower_d[n] | tower_q[n-shift];
          end
        end
      end

      if (entry_move[n][0])
        valid_d[n] = 1'b1;

      // The offers of one cycle come from one input word, so their towers
      // differ in the lane bits only and the word bits need no choice.
      for (int j = 0; j < LANES; j++) begin
        if (n >= j && offer_valid[j]) begin
          if ((n == j || entry_above[n-j-1][j]) && !entry_above[n-j][j]) begin
            valid_d[n]      = 1'b1;
            sig_d[n]        = sig_d[n] | offer_sig[j];
            tower_d[n][1:0] = tower_d[n][1:0] | offer_tower[j][1:0];
            tower_d[n][9:2] = tower_d[n][9:2] | offer_tower[0][9:2];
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

  // Slot registers, each behind its own gate, opened when the best offer
  // ranks above the slot's entry
  for (genvar n = 0; n < SLOTS; n++) begin : g_slot
    logic        slot_clk;
    logic [15:0] sig_slot_q;
    logic [9:0]  tower_slot_q;

    topo_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (offer_valid[0] && !entry_above[n][0]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sig_slot_q   <= sig_d[n];
      tower_slot_q <= tower_d[n];
    end

    assign sig_q[n]   = sig_slot_q;
    assign tower_q[n] = tower_slot_q;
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
      for (int j = 1; j < LANES; j++) begin
        assert (!offer_valid[j] || offer_tower[j][9:2] == offer_tower[0][9:2])
          else $error("seed_queue: offers %0d and 0 come from different words", j);
      end
      for (int i = 0; i < SLOTS; i++)
        for (int j = 0; j < LANES; j++)
          assert (!(offer_valid[j] && valid_q[i] && tower_q[i] >= offer_tower[j]))
            else $error("seed_queue: offer tower %0d not above slot %0d", offer_tower[j], i);
    end
  end

endmodule
