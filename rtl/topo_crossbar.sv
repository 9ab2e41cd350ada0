// Rotation crossbar between engine requester slots and claim banks
//
// Slot s owns bank (s + 2 phase) mod M in each cycle, M = 8 up to four engines and 10 for five, and a
// bank number of 8 or more means the slot owns no bank. A request issued in cycle c is routed with the
// phase of c in cycle c + 1. Responses carry their slot number back, so the return path needs no phase.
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
  output logic [BANKS-1:0][SLOT_BITS-1:0]       claim_slot,

  input  logic [BANKS-1:0]                      bank_response_valid,
  input  claim_response_t [BANKS-1:0]           bank_response,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]       bank_response_slot,
  output logic [REQUESTER_SLOTS-1:0]            slot_response_valid,
  output claim_response_t [REQUESTER_SLOTS-1:0] slot_response
);

  localparam int MODULUS = 2 * ROTATION_PERIOD;
  localparam int PHASE_BITS = $clog2(ROTATION_PERIOD);

  // Banks owned in this cycle
  always_comb begin
    for (int s = 0; s < REQUESTER_SLOTS; s++) begin
      int bank;
      bank = (s + 2 * int'(phase)) % MODULUS;
      owned_valid[s] = bank < BANKS;
      owned_bank[s]  = 3'(bank);
    end
  end

  // Phase of the issue cycle
  logic [PHASE_BITS-1:0] issue_phase;

  always_ff @(posedge clk) begin
    issue_phase <= phase;
  end

  // Requests to banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      int slot;
      slot = (b + MODULUS - 2 * int'(issue_phase)) % MODULUS;
      claim_valid[b] = 1'b0;
      claim[b]       = request[0];
      claim_slot[b]  = '0;
      for (int s = 0; s < REQUESTER_SLOTS; s++) begin
        if (slot == s) begin
          claim_valid[b] = request_valid[s];
          claim[b]       = request[s];
          claim_slot[b]  = SLOT_BITS'(s);
        end
      end
    end
  end

  // Responses to slots
  always_comb begin
    for (int s = 0; s < REQUESTER_SLOTS; s++) begin
      slot_response_valid[s] = 1'b0;
      slot_response[s]       = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_response_valid[b] && bank_response_slot[b] == SLOT_BITS'(s)) begin
          slot_response_valid[s] = 1'b1;
          slot_response[s]       = slot_response[s] | bank_response[b];
        end
      end
    end
  end

endmodule
