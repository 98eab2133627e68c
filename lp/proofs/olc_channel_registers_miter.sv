// Revision 3's channel registers against the low-power ones
module olc_channel_registers_miter (
  input  logic clk,
  input  logic test_enable,
  input  logic rst_n,
  input  logic reg_write,
  input  logic [3:0] reg_index,
  input  logic [31:0] reg_wdata,
  input  logic boundary,
  input  logic miss,
  input  logic active_enable
);

  typedef struct packed {
    logic [31:0] reg_rdata;
    logic reconfigure;
    logic cfg_enable;
    logic [2:0] cfg_stream;
    logic [3:0] cfg_slot;
    logic [2:0] cfg_prompt;
    logic [11:0] cfg_spacing;
    logic [8:0] code_state;
    logic [8:0] code_taps;
    logic [23:0] code_phase;
    logic [31:0] carrier_phase;
    logic [31:0] carrier_frequency;
    logic [23:0] code_rate;
  } outputs_t;

  outputs_t rev3;
  outputs_t lp;

  rev3_olc_channel_registers u_rev3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(rev3.reg_rdata),
    .boundary(boundary),
    .miss(miss),
    .active_enable(active_enable),
    .reconfigure(rev3.reconfigure),
    .cfg_enable(rev3.cfg_enable),
    .cfg_stream(rev3.cfg_stream),
    .cfg_slot(rev3.cfg_slot),
    .cfg_prompt(rev3.cfg_prompt),
    .cfg_spacing(rev3.cfg_spacing),
    .code_state(rev3.code_state),
    .code_taps(rev3.code_taps),
    .code_phase(rev3.code_phase),
    .carrier_phase(rev3.carrier_phase),
    .carrier_frequency(rev3.carrier_frequency),
    .code_rate(rev3.code_rate)
  );

  olc_channel_registers u_lp (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(lp.reg_rdata),
    .boundary(boundary),
    .miss(miss),
    .active_enable(active_enable),
    .reconfigure(lp.reconfigure),
    .cfg_enable(lp.cfg_enable),
    .cfg_stream(lp.cfg_stream),
    .cfg_slot(lp.cfg_slot),
    .cfg_prompt(lp.cfg_prompt),
    .cfg_spacing(lp.cfg_spacing),
    .code_state(lp.code_state),
    .code_taps(lp.code_taps),
    .code_phase(lp.code_phase),
    .carrier_phase(lp.carrier_phase),
    .carrier_frequency(lp.carrier_frequency),
    .code_rate(lp.code_rate)
  );

  // Register pairs; the writable registers are outputs themselves
  logic registers_equal;
  logic outputs_equal;

  assign registers_equal = (u_rev3.missed == u_lp.missed)
                           && (u_rev3.reconfigure == u_lp.reconfigure)
                           && (u_rev3.cfg_enable == u_lp.cfg_enable)
                           && (u_rev3.cfg_stream == u_lp.cfg_stream)
                           && (u_rev3.cfg_slot == u_lp.cfg_slot)
                           && (u_rev3.cfg_prompt == u_lp.cfg_prompt)
                           && (u_rev3.cfg_spacing == u_lp.cfg_spacing)
                           && (u_rev3.code_state == u_lp.code_state)
                           && (u_rev3.code_taps == u_lp.code_taps)
                           && (u_rev3.code_phase == u_lp.code_phase)
                           && (u_rev3.carrier_phase == u_lp.carrier_phase)
                           && (u_rev3.carrier_frequency == u_lp.carrier_frequency)
                           && (u_rev3.code_rate == u_lp.code_rate);
  assign outputs_equal = (rev3 == lp);

  proof_checks u_checks (
    .clk(clk),
    .test_enable(test_enable),
    .registers_equal(registers_equal),
    .outputs_equal(outputs_equal),
    .environment_equal(1'b1)
  );

endmodule
