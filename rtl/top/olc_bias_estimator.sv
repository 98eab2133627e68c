// Per-slot inter-frequency bias estimator and stream word formation.
// Data words pass three registers. The first word of a channel reads its estimate's angle from
// bias SRAM 0 in the first register, and the angle is at the SRAM output when that word reaches
// the third. There each I waits for its Q, the pair goes through the rotator (rotated only if
// the estimate is valid) and prompt pairs are normalized into SRAM 0. After the data pass the
// update sweep filters every estimate whose two prompts came in this epoch.
module olc_bias_estimator (
  input  logic clk,
  input  logic rst_n,
  input  logic hdr_valid,
  input  logic [31:0] hdr_word,
  input  logic data_valid,
  input  logic [31:0] data_word,
  input  logic [1:0] data_part,
  input  logic [3:0] data_channel,
  input  logic [2:0] data_lag,
  input  logic data_q,
  input  logic [15:0] data_epoch,
  input  logic data_last,
  input  logic epoch_done,
  input  logic epoch_dropped,
  output logic estimator_busy,
  output logic queue_write,
  output logic [63:0] queue_data,
  output logic queue_last,
  input  logic [2:0] bias_gain,
  output logic [55:0] bias_valid,
  input  logic bias_read_req,
  input  logic [8:0] bias_read_addr,
  output logic bias_read_ack,
  output logic [31:0] bias_read_data,
  input  logic bist_hold,
  input  logic bist_clear,
  input  logic est_bist_en,
  input  logic [1:0] est_bist_men,
  input  logic est_bist_wen,
  input  logic est_bist_ren,
  input  logic [7:0] est_bist_addr,
  input  logic [31:0] est_bist_din,
  output logic [31:0] est_bist_dout0,
  output logic [31:0] est_bist_dout1
);

  import olc_pkg::*;

  localparam logic [3:0] LAST_SLOT = 4'(SLOTS - 1);
  localparam logic [2:0] LAST_STREAM = 3'(STREAMS - 1);
  localparam logic [7:0] PROMPT_BASE = 8'd128;

  // Header pass: first channels make their estimates not valid
  logic header_valid;
  logic [2:0] header_stream;
  logic [3:0] header_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= hdr_valid && hdr_word[DUMP_VALID_BIT] && hdr_word[DUMP_FIRST_BIT];
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      header_stream <= hdr_word[DUMP_STREAM_LSB+:3];
      header_slot <= hdr_word[DUMP_SLOT_LSB+:4];
    end
  end

  // Data word registers
  typedef struct packed {
    logic last;
    logic [1:0] part;
    logic [3:0] channel;
    logic [2:0] lag;
    logic imag;
    logic first;
    logic [2:0] stream;
    logic [3:0] slot;
    logic prompt;
    logic [ACC_WIDTH-1:0] value;
  } word_t;

  word_t data_in;
  word_t word1;
  word_t word2;
  word_t word3;
  logic word1_valid;
  logic word2_valid;
  logic word3_valid;
  logic [15:0] epoch;

  assign data_in.last = data_last;
  assign data_in.part = data_part;
  assign data_in.channel = data_channel;
  assign data_in.lag = data_lag;
  assign data_in.imag = data_q;
  assign data_in.first = data_word[DUMP_FIRST_BIT];
  assign data_in.stream = data_word[DUMP_STREAM_LSB+:3];
  assign data_in.slot = data_word[DUMP_SLOT_LSB+:4];
  assign data_in.prompt = data_word[DUMP_PROMPT_BIT];
  assign data_in.value = data_word[ACC_WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word1_valid <= 1'b0;
      word2_valid <= 1'b0;
      word3_valid <= 1'b0;
    end else begin
      word1_valid <= data_valid;
      word2_valid <= word1_valid;
      word3_valid <= word2_valid;
    end
  end

  always_ff @(posedge clk) begin
    word1 <= data_in;
    word2 <= word1;
    word3 <= word2;
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      epoch <= data_epoch;
    end
  end

  // Angle read at a channel's first word
  logic angle_read;
  logic channel_start;

  assign angle_read = word1_valid && (word1.lag == '0) && !word1.imag;
  assign channel_start = word3_valid && (word3.lag == '0) && !word3.imag;

  // Estimate of the channel; slots 14 and 15 read the zero padding
  logic [5:0] word3_estimate;
  logic [ESTIMATES-1:0] valid;
  logic [63:0] valid_padded;
  logic [15:0] theta;
  logic rotate;
  logic [31:0] sram0_out;
  logic [31:0] sram1_out;

  assign word3_estimate = {word3.slot, word3.stream[1:0]};
  assign valid_padded = {8'd0, valid};

  always_ff @(posedge clk) begin
    if (channel_start) begin
      theta <= sram0_out[15:0];
      rotate <= !word3.stream[2] && valid_padded[word3_estimate];
    end
  end

  // Hold I until its Q, then launch the pair
  logic hold_valid;
  logic signed [ACC_WIDTH-1:0] hold_real;
  logic signed [ACC_WIDTH-1:0] word3_value;
  logic launch;

  assign word3_value = word3.value;

  assign launch = word3_valid && word3.imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (word3_valid) begin
      hold_valid <= !word3.imag;
    end
  end

  always_ff @(posedge clk) begin
    if (word3_valid && !word3.imag) begin
      hold_real <= word3_value;
    end
  end

  // Rotator and stream word
  typedef struct packed {
    logic last;
    logic [2:0] lag;
    logic prompt;
    logic first;
    logic [3:0] channel;
    logic [1:0] part;
    logic [2:0] stream;
    logic [3:0] slot;
  } tag_t;

  tag_t launch_tag;
  tag_t out_tag;
  logic out_valid;
  logic out_imag;
  logic out_rotated;
  logic signed [23:0] out_value;
  logic rotator_busy;

  assign launch_tag.last = word3.last;
  assign launch_tag.lag = word3.lag;
  assign launch_tag.prompt = word3.prompt;
  assign launch_tag.first = word3.first;
  assign launch_tag.channel = word3.channel;
  assign launch_tag.part = word3.part;
  assign launch_tag.stream = word3.stream;
  assign launch_tag.slot = word3.slot;

  olc_cordic_rotate #(
    .TAG_WIDTH($bits(tag_t))
  ) u_rotate (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(launch),
    .in_rotate(rotate),
    .in_theta(theta),
    .in_real(24'(hold_real)),
    .in_imag(24'(word3_value)),
    .in_tag(launch_tag),
    .out_valid(out_valid),
    .out_imag(out_imag),
    .out_rotated(out_rotated),
    .out_value(out_value),
    .out_tag(out_tag),
    .busy(rotator_busy)
  );

  assign queue_write = out_valid;
  assign queue_last = out_valid && out_imag && out_tag.last;
  assign queue_data = {epoch, 3'd0, out_tag.slot, out_tag.stream, out_tag.part, out_tag.channel,
                       1'b0, out_tag.first, out_rotated, out_tag.prompt, out_tag.lag, out_imag,
                       out_value};

  // Prompt capture: shift both by the smallest k that brings them into 16 bits
  logic prompt_pair;
  logic [7:0] fits;
  logic [2:0] prompt_shift;
  logic [15:0] prompt_real_shifted;
  logic [15:0] prompt_imag_shifted;
  logic prompt_valid;
  logic [7:0] prompt_address;
  logic [31:0] prompt_word;
  logic prompt_write;
  logic [SLOTS-1:0][5:0] captured;

  assign prompt_pair = launch && word3.prompt && (word3.stream <= LAST_STREAM) && (word3.slot <= LAST_SLOT);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [ACC_WIDTH-1:0] real_top;
      logic signed [ACC_WIDTH-1:0] imag_top;
      real_top = hold_real >>> (15 + k);
      imag_top = word3_value >>> (15 + k);
      fits[k] = ((real_top == 22'sd0) || (real_top == -22'sd1)) && ((imag_top == 22'sd0) || (imag_top == -22'sd1));
    end
    prompt_shift = 3'd7;
    for (int k = 6; k >= 0; k--) begin
      if (fits[k]) begin
        prompt_shift = 3'(k);
      end
    end
  end

  assign prompt_real_shifted = 16'(hold_real >>> prompt_shift);
  assign prompt_imag_shifted = 16'(word3_value >>> prompt_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_valid <= 1'b0;
    end else if (prompt_pair) begin
      prompt_valid <= 1'b1;
    end else if (prompt_write) begin
      prompt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prompt_pair) begin
      prompt_word <= {prompt_imag_shifted, prompt_real_shifted};
      prompt_address <= PROMPT_BASE + 8'({word3.slot, 2'b00}) + 8'({word3.slot, 1'b0}) + 8'(word3.stream);
    end
  end

  // The angle read goes first; the next prompt is at least a channel away
  assign prompt_write = prompt_valid && !angle_read;

  // Update sweep
  logic sweep_pending;
  logic sweep_start;
  logic sweep_busy;
  logic sweep_done;
  logic set_valid;
  logic [5:0] set_index;
  logic update_enable;
  logic update_write;
  logic [7:0] update_address;
  logic [31:0] update_wdata;
  logic history_write;
  logic [7:0] history_address;
  logic [31:0] history_wdata;

  // Prompts still on their way to SRAM 0 must land before the sweep reads them
  assign sweep_start = sweep_pending && !word1_valid && !word2_valid && !word3_valid && !prompt_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
    end else if (epoch_done && !epoch_dropped) begin
      sweep_pending <= 1'b1;
    end else if (sweep_start) begin
      sweep_pending <= 1'b0;
    end
  end

  olc_bias_update u_update (
    .clk(clk),
    .rst_n(rst_n),
    .start(sweep_start),
    .captured(captured),
    .valid(valid),
    .gain(bias_gain),
    .epoch(epoch[14:0]),
    .busy(sweep_busy),
    .done(sweep_done),
    .set_valid(set_valid),
    .set_index(set_index),
    .state_enable(update_enable),
    .state_write(update_write),
    .state_address(update_address),
    .state_wdata(update_wdata),
    .state_rdata(sram0_out),
    .history_write(history_write),
    .history_address(history_address),
    .history_wdata(history_wdata)
  );

  // Prompts captured in this epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else if (bist_clear || sweep_done) begin
      captured <= '0;
    end else if (prompt_pair) begin
      captured[word3.slot][word3.stream] <= 1'b1;
    end
  end

  // Valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (bist_clear) begin
      valid <= '0;
    end else begin
      if (header_valid && (header_slot <= LAST_SLOT)) begin
        if (!header_stream[2]) begin
          valid[{header_slot, header_stream[1:0]}] <= 1'b0;
        end else if (!header_stream[1]) begin
          valid[{header_slot, 1'b0, header_stream[0]}] <= 1'b0;
          valid[{header_slot, 1'b1, header_stream[0]}] <= 1'b0;
        end
      end
      if (set_valid) begin
        valid[set_index] <= 1'b1;
      end
    end
  end

  assign bias_valid = valid;

  assign estimator_busy = sweep_pending || sweep_busy || word1_valid || word2_valid || word3_valid
                          || hold_valid || prompt_valid || rotator_busy;

  // APB read port, served only while the estimator is idle
  logic read_issue;
  logic read_stage1;
  logic read_bank;

  assign read_issue = bias_read_req && !read_stage1 && !bias_read_ack && !estimator_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      bias_read_ack <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_stage1 <= read_issue;
      bias_read_ack <= read_stage1;
      if (read_issue) begin
        read_bank <= bias_read_addr[8];
      end
    end
  end

  assign bias_read_data = read_bank ? sram1_out : sram0_out;

  // Bias SRAM 0: state, angles, prompts
  logic sram0_enable;
  logic sram0_write;
  logic [7:0] sram0_address;
  logic [31:0] sram0_wdata;

  always_comb begin
    sram0_enable = angle_read || prompt_write || update_enable || (read_issue && !bias_read_addr[8]);
    sram0_write = 1'b0;
    sram0_address = bias_read_addr[7:0];
    sram0_wdata = update_wdata;
    if (angle_read) begin
      sram0_address = {2'b01, word1.slot, word1.stream[1:0]};
    end else if (prompt_write) begin
      sram0_write = 1'b1;
      sram0_address = prompt_address;
      sram0_wdata = prompt_word;
    end else if (update_enable) begin
      sram0_write = update_write;
      sram0_address = update_address;
    end
  end

  olc_sram_256x32 u_sram0 (
    .clk(clk),
    .men(sram0_enable && !bist_hold),
    .wen(sram0_write),
    .ren(!sram0_write),
    .addr(sram0_address),
    .din(sram0_wdata),
    .bm({32{1'b1}}),
    .dout_q(sram0_out),
    .bist_en(est_bist_en),
    .bist_men(est_bist_men[0]),
    .bist_wen(est_bist_wen),
    .bist_ren(est_bist_ren),
    .bist_addr(est_bist_addr),
    .bist_din(est_bist_din)
  );

  // Bias SRAM 1: history
  olc_sram_256x32 u_sram1 (
    .clk(clk),
    .men((history_write || (read_issue && bias_read_addr[8])) && !bist_hold),
    .wen(history_write),
    .ren(!history_write),
    .addr(history_write ? history_address : bias_read_addr[7:0]),
    .din(history_wdata),
    .bm({32{1'b1}}),
    .dout_q(sram1_out),
    .bist_en(est_bist_en),
    .bist_men(est_bist_men[1]),
    .bist_wen(est_bist_wen),
    .bist_ren(est_bist_ren),
    .bist_addr(est_bist_addr),
    .bist_din(est_bist_din)
  );

  assign est_bist_dout0 = sram0_out;
  assign est_bist_dout1 = sram1_out;

  // Checks on the collector's order and the port sharing
  a_prompt_written: assert property (@(posedge clk) disable iff (!rst_n) !(prompt_pair && prompt_valid));
  a_no_data_in_sweep: assert property (@(posedge clk) disable iff (!rst_n) !(data_valid && (sweep_busy || sweep_pending)));
  a_angle_alone: assert property (@(posedge clk) disable iff (!rst_n) !(angle_read && update_enable));
  a_pairs_in_order: assert property (@(posedge clk) disable iff (!rst_n) !(launch && !hold_valid));

endmodule
