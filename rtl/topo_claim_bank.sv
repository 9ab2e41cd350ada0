// Claim bank
//
// One bank of tower state for both event parities. A claim taken from the crossbar reads its word on
// port A, the registered read data (or the word written by one of the two claims decided just before
// it on the same address) decides the claim, and the result is written back on port B in the same
// cycle. Ingest writes wait in a small buffer for the cycles in which port B carries no claim write,
// and steals leave a correction in the steal buffer for the drain. A tower's low phi bits follow from
// its bank and eta, so the pipeline and the steal buffer keep only the word address and the rank.
module topo_claim_bank
  import nidd_pkg::*;
#(
  parameter int BANK = 0
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       grow_start,
  input  logic                       window_parity,

  input  logic                       claim_valid,
  input  claim_t                     claim,

  output logic                       response_valid,
  output claim_response_t            response,

  input  logic                       ingest_valid,
  input  logic [7:0]                 ingest_address,
  input  logic [31:0]                ingest_data,

  output logic                       steal_valid,
  output correction_t                steal_head,
  input  logic                       steal_pop,

  output logic                       blocked,

  input  bist_req_t                  bist,
  output logic                       bist_fail
);

  localparam int INGEST_BITS = $clog2(INGEST_DEPTH);
  localparam int STEAL_BITS = $clog2(STEAL_DEPTH);

  // Tower of a word address in this bank: phi[2:0] = (bank - 2 eta) mod 8
  function automatic logic [9:0] tower_of(input logic [6:0] address);
    logic [2:0] low_phi;
    low_phi = 3'(BANK) - {address[3:2], 1'b0};
    return {address, low_phi};
  endfunction

  // Claim stages: input register, waiting for the macro output, decision
  typedef struct packed {
    logic [4:0] rank;
    logic [7:0] address;
  } stage_t;

  logic       read_valid;
  logic       wait_valid;
  logic       decide_valid;
  stage_t     read_claim;
  stage_t     wait_claim;
  stage_t     decide_claim;
  logic [7:0] read_address;
  logic [7:0] wait_address;
  logic [7:0] decide_address;
  logic [9:0] decide_tower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      wait_valid   <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      read_valid   <= claim_valid;
      wait_valid   <= read_valid;
      decide_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_claim   <= '{rank: claim.rank, address: bank_address(claim.tower, claim.parity)};
    wait_claim   <= read_claim;
    decide_claim <= wait_claim;
  end

  assign read_address   = read_claim.address;
  assign wait_address   = wait_claim.address;
  assign decide_address = decide_claim.address;
  assign decide_tower   = tower_of(decide_claim.address[6:0]);

  // Bypass
  // The two claim writes before this decision are kept with their addresses. The address compares are
  // made one cycle early against the claim still waiting, so only a select remains in the claim loop.
  // A claim write always sets the visited bit, so it is not kept.
  logic        write_valid;
  logic [23:0] write_word;
  logic        recent_valid;
  logic [7:0]  recent_address;
  logic [22:0] recent_word;
  logic        older_valid;
  logic [22:0] older_word;
  logic        match_recent;
  logic        match_older;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      older_valid  <= 1'b0;
    end else begin
      recent_valid <= write_valid;
      older_valid  <= recent_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_address <= decide_address;
    recent_word    <= write_word[22:0];
    older_word     <= recent_word;
    match_recent   <= decide_valid && (wait_address == decide_address);
    match_older    <= wait_address == recent_address;
  end

  // Claim decision
  logic [31:0] read_data;
  logic [23:0] current_word;
  logic [15:0] current_energy;
  logic [1:0]  current_class;
  logic [4:0]  current_owner;
  logic        current_visited;
  logic        classed;
  logic        won_plain;
  logic        won_steal;

  always_comb begin
    if (match_recent && recent_valid)
      current_word = {1'b1, recent_word};
    else if (match_older && older_valid)
      current_word = {1'b1, older_word};
    else
      current_word = read_data[23:0];
  end

  assign current_energy  = current_word[WORD_CLASS_LSB-1:WORD_ENERGY_LSB];
  assign current_class   = current_word[WORD_OWNER_LSB-1:WORD_CLASS_LSB];
  assign current_owner   = current_word[WORD_VISITED-1:WORD_OWNER_LSB];
  assign current_visited = current_word[WORD_VISITED];

  assign classed     = (current_class == 2'd1) || (current_class == 2'd2);
  assign won_plain   = decide_valid && classed && !current_visited;
  assign won_steal   = decide_valid && classed && current_visited && (current_owner > decide_claim.rank);
  assign write_valid = won_plain || won_steal;
  assign write_word  = {1'b1, decide_claim.rank, current_class, current_energy};

  // Response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= decide_valid;
  end

  logic        response_won;
  stage_t      response_claim;
  logic [15:0] response_energy;

  always_ff @(posedge clk) begin
    response_won    <= write_valid;
    response_claim  <= decide_claim;
    response_energy <= current_energy;
  end

  assign response = '{won: response_won, tower: tower_of(response_claim.address[6:0]),
                      rank: response_claim.rank, energy: response_energy,
                      parity: response_claim.address[7]};

  // Ingest buffer
  // Ingest writes an unclaimed word (owner 0, not visited), so only energy and class are kept.
  logic [INGEST_BITS-1:0] ingest_head;
  logic [INGEST_BITS-1:0] ingest_tail;
  logic [INGEST_BITS:0]   ingest_count;
  logic [7:0]             ingest_address_entry [INGEST_DEPTH];
  logic [17:0]            ingest_word_entry [INGEST_DEPTH];
  logic                   ingest_pop;

  assign ingest_pop = !write_valid && (ingest_count != '0);

  // Both levels are formed ahead, so the claim decision only selects one.
  logic [INGEST_BITS:0] ingest_count_held;
  logic [INGEST_BITS:0] ingest_count_drained;

  assign ingest_count_held    = ingest_count + (INGEST_BITS + 1)'(ingest_valid);
  assign ingest_count_drained = ingest_count_held - (INGEST_BITS + 1)'(ingest_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_head  <= '0;
      ingest_tail  <= '0;
      ingest_count <= '0;
    end else begin
      if (ingest_valid)
        ingest_tail <= ingest_tail + 1'b1;
      if (ingest_pop)
        ingest_head <= ingest_head + 1'b1;
      ingest_count <= write_valid ? ingest_count_held : ingest_count_drained;
    end
  end

  for (genvar i = 0; i < INGEST_DEPTH; i++) begin : g_ingest_entry
    logic entry_clk;

    topo_clock_gate u_gate (
      .clk       (clk),
      .enable    (ingest_valid && (ingest_tail == i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [7:0]  entry_address;
    logic [17:0] entry_word;

    always_ff @(posedge entry_clk) begin
      entry_address <= ingest_address;
      entry_word    <= ingest_data[17:0];
    end

    assign ingest_address_entry[i] = entry_address;
    assign ingest_word_entry[i]    = entry_word;
  end

  // Port B: claim write first, otherwise the oldest ingest write
  logic        port_b_enable;
  logic [7:0]  port_b_address;
  logic [31:0] port_b_data;
  logic [31:0] port_b_unused;

  assign port_b_enable  = write_valid || ingest_pop;
  assign port_b_address = write_valid ? decide_address : ingest_address_entry[ingest_head];
  assign port_b_data    = {8'd0, write_valid ? write_word : {6'd0, ingest_word_entry[ingest_head]}};

  topo_sram_2p_256x32 u_sram (
    .clk       (clk),
    .a_en      (read_valid),
    .a_write   (1'b0),
    .a_addr    (read_address),
    .a_wdata   (32'd0),
    .a_rdata   (read_data),
    .b_en      (port_b_enable),
    .b_write   (1'b1),
    .b_addr    (port_b_address),
    .b_wdata   (port_b_data),
    .b_rdata   (port_b_unused),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // Steal buffer
  logic [STEAL_BITS-1:0] steal_head_index;
  logic [STEAL_BITS-1:0] steal_tail_index;
  logic [STEAL_BITS:0]   steal_count;

  typedef struct packed {
    logic [4:0]  rank;
    logic [15:0] energy;
    logic [6:0]  address;
  } steal_t;

  steal_t                steal_entry [STEAL_DEPTH];
  steal_t                steal_oldest;
  logic                  steal_push;
  logic                  steal_remove;

  assign steal_push   = won_steal;
  assign steal_remove = steal_pop && (steal_count != '0);

  logic [STEAL_BITS:0] steal_count_kept;
  logic [STEAL_BITS:0] steal_count_pushed;

  assign steal_count_kept   = steal_count - (STEAL_BITS + 1)'(steal_remove);
  assign steal_count_pushed = steal_count_kept + 1'b1;

  function automatic logic [STEAL_BITS-1:0] steal_next(input logic [STEAL_BITS-1:0] index);
    return (index == STEAL_BITS'(STEAL_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steal_head_index <= '0;
      steal_tail_index <= '0;
      steal_count      <= '0;
    end else begin
      if (steal_push)
        steal_tail_index <= steal_next(steal_tail_index);
      if (steal_remove)
        steal_head_index <= steal_next(steal_head_index);
      steal_count <= steal_push ? steal_count_pushed : steal_count_kept;
    end
  end

  for (genvar i = 0; i < STEAL_DEPTH; i++) begin : g_steal_entry
    logic entry_clk;

    topo_clock_gate u_gate (
      .clk       (clk),
      .enable    (steal_push && (steal_tail_index == i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    steal_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= '{rank: current_owner, energy: current_energy, address: decide_claim.address[6:0]};
    end

    assign steal_entry[i] = entry;
  end

  assign steal_valid = steal_count != '0;
  assign steal_oldest = steal_entry[steal_head_index];
  assign steal_head   = '{rank: steal_oldest.rank, energy: steal_oldest.energy,
                          tower: tower_of(steal_oldest.address)};

  // Blocking, from the buffer levels at the start of the cycle
  assign blocked = (ingest_count >= (INGEST_BITS + 1)'(INGEST_BLOCK_LEVEL)) || (steal_count >= (STEAL_BITS + 1)'(STEAL_BLOCK_LEVEL));

  // Checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(ingest_valid && !ingest_pop && ingest_count == (INGEST_BITS + 1)'(INGEST_DEPTH)))
        else $error("bank ingest buffer overflow");
      assert (!(steal_push && !steal_remove && steal_count == (STEAL_BITS + 1)'(STEAL_DEPTH)))
        else $error("bank steal buffer overflow");
      assert (!(ingest_valid && ingest_data[31:18] != '0))
        else $error("bank ingest word with owner, visited or upper bits set");
      assert (!(grow_start && ingest_count != '0))
        else $error("bank ingest buffer not empty at the start of growth");
      assert (!(claim_valid && claim.parity != window_parity))
        else $error("claim parity differs from the window parity");
      assert (!(claim_valid && bank_of(claim.tower) != 3'(BANK)))
        else $error("claim for a tower of another bank");
    end
  end

endmodule
