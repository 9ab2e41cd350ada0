// Nidd-TOPO shared parameters and types
package nidd_pkg;

  // Sizes
  parameter int ENGINES = 4;
  parameter int BANKS = 8;
  parameter int RANKS = 32;
  parameter int TOWERS = 1024;
  parameter int ETA_ROWS = 32;
  parameter int PHI_COLUMNS = 32;
  parameter int G = 264;

  // Control
  parameter logic [31:0] BLOCK_ID = 32'h4E54_0001;
  parameter logic [31:0] JTAG_IDCODE = 32'h0000_0001;

  // Memory BIST request, broadcast to every SRAM wrapper
  typedef struct packed {
    logic        en;
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [63:0] din;
    logic        cmp;
    logic [63:0] exp;
  } bist_req_t;

  // ---------------------------------------------------------------
  // Growth core
  // ---------------------------------------------------------------

  // Sizes and limits
  parameter int REQUESTER_SLOTS = 2 * ENGINES;
  parameter int SLOT_BITS = $clog2(REQUESTER_SLOTS);
  parameter int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  parameter int ROTATION_PERIOD = (ENGINES <= 4) ? 4 : 5;
  parameter int ADJACENCY_PERIOD = (ENGINES <= 4) ? 4 : ENGINES;
  parameter int WINDOW_CYCLES = 256;
  parameter int INGEST_DEPTH = 8;
  parameter int STEAL_DEPTH = 6;
  parameter int INGEST_BLOCK_LEVEL = 3;
  parameter int STEAL_BLOCK_LEVEL = 2;
  parameter int FIFO_DEPTH = 256;
  parameter int BACKLOG_LIMIT = 4;
  parameter int EXPANSION_SLOTS = 4;
  parameter int NEIGHBOURS = 6;

  // Bank word fields
  parameter int WORD_ENERGY_LSB = 0;
  parameter int WORD_CLASS_LSB = 16;
  parameter int WORD_OWNER_LSB = 18;
  parameter int WORD_VISITED = 23;

  // Claim, as issued by an engine slot
  typedef struct packed {
    logic [9:0] tower;
    logic [4:0] rank;
    logic       parity;
  } claim_t;

  // Bank answer, returned to the issuing slot
  typedef struct packed {
    logic        won;
    logic [9:0]  tower;
    logic [4:0]  rank;
    logic [15:0] energy;
    logic        parity;
  } claim_response_t;

  // Steal correction, applied to the old owner
  typedef struct packed {
    logic [4:0]  rank;
    logic [15:0] energy;
    logic [9:0]  tower;
  } correction_t;

  // Bank of a tower: (2 eta + phi) mod 8
  function automatic logic [2:0] bank_of(input logic [9:0] tower);
    return {tower[6:5], 1'b0} + tower[2:0];
  endfunction

  // Bank word address: {parity, eta, phi[4:3]}
  function automatic logic [7:0] bank_address(input logic [9:0] tower, input logic parity);
    return {parity, tower[9:5], tower[4:3]};
  endfunction

  // ---------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------

  // Event timeline, in cycles of the event
  parameter int EVENT_SPACING = 288;
  parameter int WORDS = 256;
  parameter int SEED_LOAD_CYCLE = 262;
  parameter int TABLE_FINAL_CYCLE = 547;
  parameter int TABLE_COPY_CYCLE = 549;
  parameter int RECORD_OUT_CYCLE = 560;
  parameter int BUSY_LAST_CYCLE = 592;

  // Ingest
  parameter int LANES = 4;

  // Cluster sums
  parameter int ENERGY_SUM_WIDTH = 26;
  parameter int ETA_SUM_WIDTH = 31;
  parameter int DPHI_SUM_WIDTH = 31;
  parameter int COUNT_WIDTH = 11;
  parameter int SEND_DEPTH = 2;

  // Records
  parameter int RECORD_ENERGY_WIDTH = 22;
  parameter int RECORD_COUNT_MAX = 1023;
  parameter int QUOTIENT_WIDTH = 9;
  parameter int DIVIDEND_WIDTH = 36;
  parameter int DIVIDER_STAGES = 5;

  // The walk reads a rank in the start cycle, the dividends take one cycle,
  // the dividers theirs, and the output register one more.
  parameter int RECORD_START_CYCLE = RECORD_OUT_CYCLE - DIVIDER_STAGES - 3;

  // Cluster sums as added into the table
  typedef struct packed {
    logic [ENERGY_SUM_WIDTH-1:0] energy;
    logic [ETA_SUM_WIDTH-1:0]    eta;
    logic [DPHI_SUM_WIDTH-1:0]   dphi;
    logic [COUNT_WIDTH-1:0]      count;
    logic                        truncated;
    logic                        lost;
    logic                        seed_lost;
  } cluster_sums_t;

endpackage
