// Revision 3's carrier NCO against the low-power one
module olc_carrier_nco_miter (
  input  logic clk,
  input  logic test_enable,
  input  logic start,
  input  logic [31:0] initial_phase,
  input  logic [31:0] initial_frequency,
  input  logic rate_load,
  input  logic [31:0] rate_frequency
);

  logic [2:0] rev3_sector;
  logic [2:0] lp_sector;

  rev3_olc_carrier_nco u_rev3 (
    .clk(clk),
    .start(start),
    .initial_phase(initial_phase),
    .initial_frequency(initial_frequency),
    .rate_load(rate_load),
    .rate_frequency(rate_frequency),
    .sector(rev3_sector)
  );

  olc_carrier_nco u_lp (
    .clk(clk),
    .test_enable(test_enable),
    .start(start),
    .initial_phase(initial_phase),
    .initial_frequency(initial_frequency),
    .rate_load(rate_load),
    .rate_frequency(rate_frequency),
    .sector(lp_sector)
  );

  // Register pairs
  logic registers_equal;
  logic outputs_equal;

  assign registers_equal = (u_rev3.phase == u_lp.phase) && (u_rev3.frequency == u_lp.frequency);
  assign outputs_equal = (rev3_sector == lp_sector);

  proof_checks u_checks (
    .clk(clk),
    .test_enable(test_enable),
    .registers_equal(registers_equal),
    .outputs_equal(outputs_equal),
    .environment_equal(1'b1)
  );

endmodule
