// Adjacency service
//
// Two single-port macros hold the neighbour lists, even towers in macro 0 and odd towers in macro 1,
// word t at address t[9:1]. In the growth window each macro serves one engine a cycle on a fixed turn,
// macro m serving engine (phase + m) mod P. Outside the window the table port reads and writes words.
module topo_adjacency
  import nidd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                window,
  input  logic [$clog2(ADJACENCY_PERIOD)-1:0] phase,

  output logic [ENGINES-1:0][1:0]             serve,
  input  logic [ENGINES-1:0]                  read_valid,
  input  logic [ENGINES-1:0][9:0]             read_tower,
  output logic [1:0][63:0]                    read_data,

  input  logic                                tbl_req,
  input  logic                                tbl_write,
  input  logic [9:0]                          tbl_index,
  input  logic [63:0]                         tbl_wdata,
  output logic                                tbl_ack,
  output logic [63:0]                         tbl_rdata,

  input  bist_req_t                           bist,
  output logic [1:0]                          bist_fail
);

  // Turn of each macro
  logic [1:0]                  turn_valid;
  logic [1:0][ENGINE_BITS-1:0] turn_engine;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      int engine;
      engine = (int'(phase) + m) % ADJACENCY_PERIOD;
      turn_valid[m]  = window && engine < ENGINES;
      turn_engine[m] = ENGINE_BITS'(engine);
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int m = 0; m < 2; m++) begin
        serve[e][m] = turn_valid[m] && turn_engine[m] == ENGINE_BITS'(e);
      end
    end
  end

  // Table port sequencing
  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_WAIT,
    TABLE_ANSWER,
    TABLE_REST
  } table_state_t;

  table_state_t table_state;
  logic         table_start;
  logic         table_macro;
  logic         table_read;

  assign table_start = !window && tbl_req && table_state == TABLE_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE:
          if (table_start)
            table_state <= tbl_write ? TABLE_ANSWER : TABLE_WAIT;
        TABLE_WAIT:
          table_state <= TABLE_ANSWER;
        TABLE_ANSWER:
          table_state <= TABLE_REST;
        default:
          table_state <= TABLE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      table_macro <= tbl_index[0];
      table_read  <= !tbl_write;
    end
  end

  // A write is answered in the next cycle, a read once its data is registered. The rest state keeps
  // the request, which falls only after the answer, from starting a second access.
  assign tbl_ack   = table_state == TABLE_ANSWER;
  assign tbl_rdata = table_read ? read_data[table_macro] : 64'd0;

  // Macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       macro_enable;
    logic       macro_write;
    logic [8:0] macro_address;
    logic [9:0] engine_tower;

    assign engine_tower  = read_tower[turn_engine[m]];
    assign macro_enable  = (turn_valid[m] && read_valid[turn_engine[m]] && engine_tower[0] == 1'(m))
                           || (table_start && tbl_index[0] == 1'(m));
    assign macro_write   = !window && tbl_write;
    assign macro_address = window ? engine_tower[9:1] : tbl_index[9:1];

    topo_sram_1p_512x64 u_sram (
      .clk       (clk),
      .en        (macro_enable),
      .write     (macro_write),
      .addr      (macro_address),
      .wdata     (tbl_wdata),
      .rdata     (read_data[m]),
      .bist      (bist),
      .bist_fail (bist_fail[m])
    );
  end

endmodule
