// Revision 3's code NCO against the low-power one
module olc_code_nco_miter (
  input  logic clk,
  input  logic test_enable,
  input  logic start,
  input  logic [23:0] initial_phase,
  input  logic [23:0] initial_rate,
  input  logic [8:0] initial_state,
  input  logic [8:0] initial_taps,
  input  logic [8:0] active_taps,
  input  logic rate_load,
  input  logic [23:0] rate_code
);

  logic [10:0] rev3_phase_high;
  logic [14:0] rev3_history;
  logic [10:0] lp_phase_high;
  logic [14:0] lp_history;

  rev3_olc_code_nco u_rev3 (
    .clk(clk),
    .start(start),
    .initial_phase(initial_phase),
    .initial_rate(initial_rate),
    .initial_state(initial_state),
    .initial_taps(initial_taps),
    .active_taps(active_taps),
    .rate_load(rate_load),
    .rate_code(rate_code),
    .phase_high(rev3_phase_high),
    .history(rev3_history)
  );

  olc_code_nco u_lp (
    .clk(clk),
    .test_enable(test_enable),
    .start(start),
    .initial_phase(initial_phase),
    .initial_rate(initial_rate),
    .initial_state(initial_state),
    .initial_taps(initial_taps),
    .active_taps(active_taps),
    .rate_load(rate_load),
    .rate_code(rate_code),
    .phase_high(lp_phase_high),
    .history(lp_history)
  );

  // Register pairs
  logic registers_equal;
  logic outputs_equal;

  assign registers_equal = (u_rev3.phase == u_lp.phase)
                           && (u_rev3.rate == u_lp.rate)
                           && (u_rev3.chips == u_lp.chips);
  assign outputs_equal = (rev3_phase_high == lp_phase_high) && (rev3_history == lp_history);

  proof_checks u_checks (
    .clk(clk),
    .test_enable(test_enable),
    .registers_equal(registers_equal),
    .outputs_equal(outputs_equal),
    .environment_equal(1'b1)
  );

endmodule
