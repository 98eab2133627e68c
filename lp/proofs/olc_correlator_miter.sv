// Revision 3's correlator against the low-power one
module olc_correlator_miter (
  input  logic clk,
  input  logic test_enable,
  input  logic rst_n,
  input  logic [11:0] s3_data,
  input  logic s3_epoch,
  input  logic s3_restart,
  input  logic enable,
  input  logic [2:0] stream,
  input  logic [2:0] sector,
  input  logic [7:0] chips,
  input  logic dump_release,
  input  logic [3:0] dump_select
);

  logic [21:0] rev3_dump_value;
  logic [21:0] lp_dump_value;

  rev3_olc_correlator u_rev3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .s3_data(s3_data),
    .s3_epoch(s3_epoch),
    .s3_restart(s3_restart),
    .enable(enable),
    .stream(stream),
    .sector(sector),
    .chips(chips),
    .dump_release(dump_release),
    .dump_select(dump_select),
    .dump_value(rev3_dump_value)
  );

  olc_correlator u_lp (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .s3_data(s3_data),
    .s3_epoch(s3_epoch),
    .s3_restart(s3_restart),
    .enable(enable),
    .stream(stream),
    .sector(sector),
    .chips(chips),
    .dump_release(dump_release),
    .dump_select(dump_select),
    .dump_value(lp_dump_value)
  );

  // Register pairs
  logic registers_equal;
  logic outputs_equal;

  always_comb begin
    registers_equal = (u_rev3.s4_zero == u_lp.s4_zero)
                      && (u_rev3.s4_triple == u_lp.s4_triple)
                      && (u_rev3.s4_wide == u_lp.s4_wide)
                      && (u_rev3.s4_sign_i == u_lp.s4_sign_i)
                      && (u_rev3.s4_sign_q == u_lp.s4_sign_q)
                      && (u_rev3.s4_chips == u_lp.s4_chips)
                      && (u_rev3.s4_epoch == u_lp.s4_epoch)
                      && (u_rev3.s4_restart == u_lp.s4_restart)
                      && (u_rev3.s5_zero == u_lp.s5_zero)
                      && (u_rev3.s5_triple == u_lp.s5_triple)
                      && (u_rev3.s5_wide == u_lp.s5_wide)
                      && (u_rev3.s5_sign == u_lp.s5_sign)
                      && (u_rev3.s5_flip == u_lp.s5_flip)
                      && (u_rev3.s5_epoch == u_lp.s5_epoch)
                      && (u_rev3.s5_restart == u_lp.s5_restart)
                      && (u_rev3.frozen == u_lp.frozen);
    for (int word = 0; word < 16; word++) begin
      registers_equal &= (u_rev3.low[word] == u_lp.low[word])
                         && (u_rev3.high[word] == u_lp.high[word])
                         && (u_rev3.dump_low[word] == u_lp.dump_low[word]);
    end
    outputs_equal = (rev3_dump_value == lp_dump_value);
  end

  proof_checks u_checks (
    .clk(clk),
    .test_enable(test_enable),
    .registers_equal(registers_equal),
    .outputs_equal(outputs_equal),
    .environment_equal(1'b1)
  );

endmodule
