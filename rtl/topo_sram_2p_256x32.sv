// Two-port 256x32 SRAM with registered read data and BIST collar
module topo_sram_2p_256x32 (
  input  logic                clk,
  input  logic                a_en,
  input  logic                a_write,
  input  logic [7:0]          a_addr,
  input  logic [31:0]         a_wdata,
  output logic [31:0]         a_rdata,
  input  logic                b_en,
  input  logic                b_write,
  input  logic [7:0]          b_addr,
  input  logic [31:0]         b_wdata,
  output logic [31:0]         b_rdata,
  input  nidd_pkg::bist_req_t bist,
  output logic                bist_fail
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        bist_men;

  // The test sequence runs over 512 words, so the upper half is masked off here.
  assign bist_men = bist.men & ~bist.addr[8];

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist.addr[7:0]),
    .A_BIST_DIN  (bist.din[31:0]),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist.en),
    .B_BIST_MEN  (bist_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist.ren),
    .B_BIST_ADDR (bist.addr[7:0]),
    .B_BIST_DIN  (bist.din[31:0]),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Read registers
  // The macro holds DOUT between reads, so capturing every cycle keeps the last read word.
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

  // BIST collar
  logic       bist_en_q;
  logic [1:0] bist_read_q;
  logic       bist_fail_q;

  always_ff @(posedge clk) begin
    bist_en_q   <= bist.en;
    bist_read_q <= {bist_read_q[0], bist_men & bist.ren};
    if (bist.en && !bist_en_q)
      bist_fail_q <= 1'b0;
    else if (bist.cmp && bist_read_q[1] && b_rdata != bist.exp[31:0])
      bist_fail_q <= 1'b1;
  end

  assign bist_fail = bist_fail_q;

endmodule
