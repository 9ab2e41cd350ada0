// Rotation crossbar between engine requester slots and claim banks
//
// Slot s owns bank (s + 2 phase) mod M in each cycle, M = 8 up to four engines and 10 for five, and a
// bank number of 8 or more means the slot owns no bank. Both directions are rotations by the phase of
// the claim's issue cycle, which is delayed here to match the bank pipeline: a request issued in cycle
// c is routed in c + 1 and its response comes back in c + 5.
module topo_crossbar
  import nidd_pkg::*;
(
  input  logic                                  clk,

  input  logic [$clog2(ROTATION_PERIOD)-1:0]    phase,
  output logic [REQUESTER_SLOTS-1:0]            owned_valid,
  output logic [REQUESTER_SLOTS-1:0][2:0]       owned_bank,

  input  logic [REQUESTER_SLOTS-1:0]            request_valid,
  input  claim_t [REQUESTER_SLOTS-1:0]          request,
  output logic [BANKS-1:0]                      claim_valid,
  output claim_t [BANKS-1:0]                    claim,

  input  logic [BANKS-1:0]                      bank_response_valid,
  input  claim_response_t [BANKS-1:0]           bank_response,
  output logic [REQUESTER_SLOTS-1:0]            slot_response_valid,
  output claim_response_t [REQUESTER_SLOTS-1:0] slot_response
);

  localparam int MODULUS = 2 * ROTATION_PERIOD;
  localparam int PHASE_BITS = $clog2(ROTATION_PERIOD);
  localparam int RETURN_DELAY = 5;

  // Banks owned in this cycle
  always_comb begin
    for (int s = 0; s < REQUESTER_SLOTS; s++) begin
      int bank;
      bank = (s + 2 * int'(phase)) % MODULUS;
      owned_valid[s] = bank < BANKS;
      owned_bank[s]  = 3'(bank);
    end
  end

  // Phase of the issue cycle, one cycle later for requests and five for responses
  logic [RETURN_DELAY-1:0][PHASE_BITS-1:0] issue_phase;

  always_ff @(posedge clk) begin
    issue_phase <= {issue_phase[RETURN_DELAY-2:0], phase};
  end

  // Rotation networks, one stage for each bit of the phase
  // A tower's phi[2:0] follows from its bank and eta, so only tower[9:3] passes through, and the low
  // bits are formed again from the bank at the far side.
  localparam int STAGES = PHASE_BITS;

  logic [STAGES:0][MODULUS-1:0]            request_ring_valid;
  claim_t [STAGES:0][MODULUS-1:0]          request_ring;
  logic [STAGES:0][MODULUS-1:0]            response_ring_valid;
  claim_response_t [STAGES:0][MODULUS-1:0] response_ring;

  always_comb begin
    for (int n = 0; n < MODULUS; n++) begin
      request_ring_valid[0][n]       = (n < REQUESTER_SLOTS) ? request_valid[n] : 1'b0;
      request_ring[0][n]             = (n < REQUESTER_SLOTS) ? request[n] : '0;
      request_ring[0][n].tower[2:0]  = '0;
      response_ring_valid[0][n]      = (n < BANKS) ? bank_response_valid[n] : 1'b0;
      response_ring[0][n]            = (n < BANKS) ? bank_response[n] : '0;
      response_ring[0][n].tower[2:0] = '0;
    end
    for (int k = 0; k < STAGES; k++) begin
      for (int n = 0; n < MODULUS; n++) begin
        int step;
        step = (2 << k) % MODULUS;

        // Requests move up by 2 phase: bank b takes slot b - 2 phase
        if (issue_phase[0][k]) begin
          request_ring_valid[k+1][n] = request_ring_valid[k][(n + MODULUS - step) % MODULUS];
          request_ring[k+1][n]       = request_ring[k][(n + MODULUS - step) % MODULUS];
        end else begin
          request_ring_valid[k+1][n] = request_ring_valid[k][n];
          request_ring[k+1][n]       = request_ring[k][n];
        end

        // Responses move down by 2 phase: slot s takes bank s + 2 phase
        if (issue_phase[RETURN_DELAY-1][k]) begin
          response_ring_valid[k+1][n] = response_ring_valid[k][(n + step) % MODULUS];
          response_ring[k+1][n]       = response_ring[k][(n + step) % MODULUS];
        end else begin
          response_ring_valid[k+1][n] = response_ring_valid[k][n];
          response_ring[k+1][n]       = response_ring[k][n];
        end
      end
    end
  end

  // phi[2:0] of a tower in bank b with eta e: (b - 2 e) mod 8
  function automatic logic [2:0] low_phi(input logic [2:0] bank, input logic [1:0] eta);
    return bank - {eta, 1'b0};
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      claim_valid[b]      = request_ring_valid[STAGES][b];
      claim[b]            = request_ring[STAGES][b];
      claim[b].tower[2:0] = low_phi(3'(b), claim[b].tower[6:5]);
    end
    for (int s = 0; s < REQUESTER_SLOTS; s++) begin
      logic [2:0] bank;
      bank = '0;
      for (int p = 0; p < ROTATION_PERIOD; p++) begin
        if (issue_phase[RETURN_DELAY-1] == PHASE_BITS'(p))
          bank = 3'((s + 2 * p) % MODULUS);
      end
      slot_response_valid[s]      = response_ring_valid[STAGES][s];
      slot_response[s]            = response_ring[STAGES][s];
      slot_response[s].tower[2:0] = low_phi(bank, slot_response[s].tower[6:5]);
    end
  end

endmodule
