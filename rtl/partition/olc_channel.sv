// One correlator channel. The NCOs hold the carrier phase, code phase and chip
// history of the sample at S3, so a channel that starts at a boundary feeds its
// initial-value registers straight into that boundary sample. The active
// configuration loads at a boundary when the channel was reconfigured or the
// boundary is a start, and the closed epoch's header is kept for its dump.
module olc_channel
  import olc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [11:0] s3_data,
  input  logic s3_epoch,
  input  logic s3_restart,
  input  logic reg_write,
  input  logic [3:0] reg_index,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic coef_valid,
  input  logic coef_hit,
  input  logic [31:0] coef_carr_freq,
  input  logic [23:0] coef_code_rate,
  input  logic dump_release,
  input  logic [3:0] dump_select,
  output logic [31:0] dump_word
);

  // Registers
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
  logic active_enable;
  logic miss;

  olc_channel_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .boundary(s3_epoch),
    .miss(miss),
    .active_enable(active_enable),
    .reconfigure(reconfigure),
    .cfg_enable(cfg_enable),
    .cfg_stream(cfg_stream),
    .cfg_slot(cfg_slot),
    .cfg_prompt(cfg_prompt),
    .cfg_spacing(cfg_spacing),
    .code_state(code_state),
    .code_taps(code_taps),
    .code_phase(code_phase),
    .carrier_phase(carrier_phase),
    .carrier_frequency(carrier_frequency),
    .code_rate(code_rate)
  );

  // Boundary decisions
  logic load;
  logic start;
  logic enable_now;
  logic [2:0] stream_now;

  logic [2:0] active_stream;
  logic [3:0] active_slot;
  logic [2:0] active_prompt;
  logic [11:0] active_spacing;
  logic [8:0] active_taps;
  logic active_first;

  always_comb begin
    load = s3_epoch && (reconfigure || s3_restart);
    start = load && cfg_enable;
    enable_now = load ? cfg_enable : active_enable;
    stream_now = load ? cfg_stream : active_stream;
  end

  // Active configuration, clocked only when it loads
  logic load_clock;

  // Open in reset: two-state simulation misses the reset if rst_n starts low and the gate stays shut
  olc_clock_gate u_load_gate (
    .clk(clk),
    .enable(load || !rst_n),
    .test_enable(test_enable),
    .gclk(load_clock)
  );

  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_enable <= CH_CFG_RESET[0];
      active_stream <= CH_CFG_RESET[3:1];
      active_slot <= CH_CFG_RESET[7:4];
      active_prompt <= CH_CFG_RESET[10:8];
      active_spacing <= CH_CFG_RESET[22:11];
      active_taps <= CH_CODE_RESET[24:16];
    end else begin
      active_enable <= cfg_enable;
      active_stream <= cfg_stream;
      active_slot <= cfg_slot;
      active_prompt <= cfg_prompt;
      active_spacing <= cfg_spacing;
      active_taps <= code_taps;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_first <= 1'b0;
    end else if (s3_epoch) begin
      active_first <= start;
    end
  end

  // Header of the closed epoch. It changes two cycles ahead of the dump values,
  // while nothing reads them, and stays through a restart like the values.
  logic header_clock;
  logic header_valid;
  logic header_first;
  logic [2:0] header_stream;
  logic [3:0] header_slot;
  logic [2:0] header_prompt;

  // Open in reset, like the load gate
  olc_clock_gate u_header_gate (
    .clk(clk),
    .enable((s3_epoch && !s3_restart) || !rst_n),
    .test_enable(test_enable),
    .gclk(header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      header_first <= 1'b0;
      header_stream <= '0;
      header_slot <= '0;
      header_prompt <= '0;
    end else begin
      header_valid <= active_enable;
      header_first <= active_first;
      header_stream <= active_stream;
      header_slot <= active_slot;
      header_prompt <= active_prompt;
    end
  end

  // Rates from the coefficient entry. A disabled channel may take them too,
  // because its next start loads the initial values anyway.
  logic rate_load;

  always_comb begin
    rate_load = coef_valid && coef_hit;
    miss = coef_valid && !coef_hit && active_enable;
  end

  // NCOs and lags
  logic [2:0] sector;
  logic [10:0] phase_high;
  logic [14:0] history;
  logic [7:0] chips;

  olc_carrier_nco u_carrier_nco (
    .clk(clk),
    .start(start),
    .initial_phase(carrier_phase),
    .initial_frequency(carrier_frequency),
    .rate_load(rate_load),
    .rate_frequency(coef_carr_freq),
    .sector(sector)
  );

  olc_code_nco u_code_nco (
    .clk(clk),
    .start(start),
    .initial_phase(code_phase),
    .initial_rate(code_rate),
    .initial_state(code_state),
    .initial_taps(code_taps),
    .active_taps(active_taps),
    .rate_load(rate_load),
    .rate_code(coef_code_rate),
    .phase_high(phase_high),
    .history(history)
  );

  // The history of a starting channel holds one chip throughout, so the old
  // spacing gives the right chips for its boundary sample.
  olc_lag_chips u_lag_chips (
    .history(history),
    .phase_high(phase_high),
    .spacing(active_spacing),
    .chips(chips)
  );

  // Correlator
  logic [21:0] dump_value;

  olc_correlator u_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .s3_data(s3_data),
    .s3_epoch(s3_epoch),
    .s3_restart(s3_restart),
    .enable(enable_now),
    .stream(stream_now),
    .sector(sector),
    .chips(chips),
    .dump_release(dump_release),
    .dump_select(dump_select),
    .dump_value(dump_value)
  );

  // Dump word, its value still offset by 2048
  always_comb begin
    dump_word = '0;
    dump_word[21:0] = dump_value;
    dump_word[DUMP_PROMPT_BIT] = (dump_select[3:1] == header_prompt);
    dump_word[DUMP_SLOT_LSB +: 4] = header_slot;
    dump_word[DUMP_STREAM_LSB +: 3] = header_stream;
    dump_word[DUMP_FIRST_BIT] = header_first;
    dump_word[DUMP_VALID_BIT] = header_valid;
  end

endmodule
