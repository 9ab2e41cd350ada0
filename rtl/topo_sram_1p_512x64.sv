// Single-port 512x64 SRAM with registered read data and BIST collar
module topo_sram_1p_512x64 (
  input  logic                clk,
  input  logic                en,
  input  logic                write,
  input  logic [8:0]          addr,
  input  logic [63:0]         wdata,
  output logic [63:0]         rdata,
  input  nidd_pkg::bist_req_t bist,
  output logic                bist_fail
);

  logic [63:0] dout;
  logic        bist_men;

  assign bist_men = bist.men;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (bist.ren),
    .A_BIST_ADDR (bist.addr),
    .A_BIST_DIN  (bist.din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read register
  // The macro holds DOUT between reads, so capturing every cycle keeps the last read word.
  always_ff @(posedge clk) begin
    rdata <= dout;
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
    else if (bist.cmp && bist_read_q[1] && rdata != bist.exp)
      bist_fail_q <= 1'b1;
  end

  assign bist_fail = bist_fail_q;

endmodule
