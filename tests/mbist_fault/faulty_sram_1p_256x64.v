// Stand-in for the PDK's 256x64 single-port SRAM model with one stuck bit cell
`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  // The testbench sets these through the hierarchy.
  reg       stuck_active = 1'b1;
  reg [7:0] stuck_address = 8'd77;
  reg [5:0] stuck_bit = 6'd13;
  reg       stuck_value = 1'b1;

  reg [63:0] memory [0:255];
  reg [63:0] dout_q;

  wire        clk_mux  = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        men_mux  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wen_mux  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        ren_mux  = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  addr_mux = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din_mux  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] bm_mux   = A_BIST_EN ? A_BIST_BM : A_BM;

  function [63:0] cell_value(input [7:0] address, input [63:0] value);
    begin
      cell_value = value;
      if (stuck_active && address == stuck_address)
        cell_value[stuck_bit] = stuck_value;
    end
  endfunction

  always @(posedge clk_mux) begin
    if (men_mux && wen_mux)
      memory[addr_mux] <= cell_value(addr_mux, (memory[addr_mux] & ~bm_mux) | (din_mux & bm_mux));
    else if (men_mux && ren_mux)
      dout_q <= cell_value(addr_mux, memory[addr_mux]);
  end

  assign A_DOUT = dout_q;

endmodule
