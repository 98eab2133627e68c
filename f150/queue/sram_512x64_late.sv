`timescale 1ns / 1ps

// Queue SRAM with the 150 MHz read timing: the read word appears only after the edge that follows the read
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [8:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [8:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [512];
  logic [63:0] read_word;
  logic read_pending = 1'b0;

  // Functional port only; the queue bench never starts the BIST
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== 1'b0) $error("late SRAM model: A_BIST_EN is %b, the BIST port is not modelled", A_BIST_EN);
    if (A_MEN === 1'b1 && A_WEN === 1'b1 && A_REN === 1'b1) $error("late SRAM model: write-through read is not modelled");
  end

  // Write
  always @(posedge A_CLK) begin
    if (A_MEN === 1'b1 && A_WEN === 1'b1) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end
  end

  // Clock-to-output is longer than the period, so the word is taken from the array at the read
  // edge and driven at the next edge. A second read at that edge overlaps the first one's output,
  // which then reads X until the second word arrives.
  always @(posedge A_CLK) begin
    if (read_pending) begin
      A_DOUT <= (A_MEN !== 1'b0 && A_REN !== 1'b0) ? 'x : read_word;
    end
    read_pending <= (A_MEN === 1'b1 && A_REN === 1'b1 && A_WEN === 1'b0);
    if (A_MEN === 1'b1 && A_REN === 1'b1) begin
      read_word <= memory[A_ADDR];
    end
  end

endmodule
