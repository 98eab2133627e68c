// Revision 4's March C- controller against revision 5's with its default read timing
module olc_march_bist_miter #(
  parameter int SRAMS = 3,
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 64,
  parameter logic [SRAMS-1:0] SHALLOW = '0,
  parameter logic [SRAMS-1:0] NARROW = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [SRAMS-1:0][DATA_WIDTH-1:0] sram_dout
);

  logic rev4_busy;
  logic rev4_done;
  logic [SRAMS-1:0] rev4_fail;
  logic rev4_hold;
  logic rev4_finished;
  logic rev4_sram_bist_en;
  logic [SRAMS-1:0] rev4_sram_men;
  logic rev4_sram_wen;
  logic rev4_sram_ren;
  logic [ADDR_WIDTH-1:0] rev4_sram_addr;
  logic [DATA_WIDTH-1:0] rev4_sram_din;

  logic rev5_busy;
  logic rev5_done;
  logic [SRAMS-1:0] rev5_fail;
  logic rev5_hold;
  logic rev5_finished;
  logic rev5_sram_bist_en;
  logic [SRAMS-1:0] rev5_sram_men;
  logic rev5_sram_wen;
  logic rev5_sram_ren;
  logic [ADDR_WIDTH-1:0] rev5_sram_addr;
  logic [DATA_WIDTH-1:0] rev5_sram_din;

  rev4_olc_march_bist #(
    .SRAMS(SRAMS),
    .ADDR_WIDTH(ADDR_WIDTH),
    .DATA_WIDTH(DATA_WIDTH),
    .SHALLOW(SHALLOW),
    .NARROW(NARROW)
  ) u_rev4 (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(rev4_busy),
    .done(rev4_done),
    .fail(rev4_fail),
    .hold(rev4_hold),
    .finished(rev4_finished),
    .sram_bist_en(rev4_sram_bist_en),
    .sram_men(rev4_sram_men),
    .sram_wen(rev4_sram_wen),
    .sram_ren(rev4_sram_ren),
    .sram_addr(rev4_sram_addr),
    .sram_din(rev4_sram_din),
    .sram_dout(sram_dout)
  );

  // READ_LATENCY and SPACED_READS stay at their defaults
  olc_march_bist #(
    .SRAMS(SRAMS),
    .ADDR_WIDTH(ADDR_WIDTH),
    .DATA_WIDTH(DATA_WIDTH),
    .SHALLOW(SHALLOW),
    .NARROW(NARROW)
  ) u_rev5 (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(rev5_busy),
    .done(rev5_done),
    .fail(rev5_fail),
    .hold(rev5_hold),
    .finished(rev5_finished),
    .sram_bist_en(rev5_sram_bist_en),
    .sram_men(rev5_sram_men),
    .sram_wen(rev5_sram_wen),
    .sram_ren(rev5_sram_ren),
    .sram_addr(rev5_sram_addr),
    .sram_din(rev5_sram_din),
    .sram_dout(sram_dout)
  );

  // Register pairs, the compare pipeline under its new names
  logic registers_related;
  logic outputs_related;

  always_comb begin
    registers_related = (u_rev4.state == u_rev5.state)
                        && (u_rev4.element == u_rev5.element)
                        && (u_rev4.write_phase == u_rev5.write_phase)
                        && (u_rev4.address == u_rev5.address)
                        && (u_rev4.check_issue == u_rev5.check_stage[0])
                        && (u_rev4.check == u_rev5.check_stage[1])
                        && (u_rev4.expect_issue == u_rev5.expect_stage[0])
                        && (u_rev4.expect_ones == u_rev5.expect_stage[1])
                        && (u_rev4.fail == u_rev5.fail)
                        && (u_rev4.done == u_rev5.done)
                        && (u_rev4.finished == u_rev5.finished);
    outputs_related = (rev4_busy == rev5_busy)
                      && (rev4_done == rev5_done)
                      && (rev4_fail == rev5_fail)
                      && (rev4_hold == rev5_hold)
                      && (rev4_finished == rev5_finished)
                      && (rev4_sram_bist_en == rev5_sram_bist_en)
                      && (rev4_sram_men == rev5_sram_men)
                      && (rev4_sram_wen == rev5_sram_wen)
                      && (rev4_sram_ren == rev5_sram_ren)
                      && (rev4_sram_addr == rev5_sram_addr)
                      && (rev4_sram_din == rev5_sram_din);
  end

  proof_checks u_checks (
    .inputs_allowed(1'b1),
    .invariant(registers_related),
    .claim(outputs_related)
  );

endmodule
