// Correlator: stream select and carrier mix (S4), sign by the eight lags (S5),
// and the sixteen accumulators (S6). Each accumulator is a 12-bit low part and a
// 10-bit high part, and only the low part has a dump register. At a dump strobe
// the low part restarts at 2048 while the high part holds the closed epoch's
// bits until the drain releases the channel, so the stored sums carry an offset
// of 2048 that the drain removes.
module olc_correlator (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [11:0] s3_data,
  input  logic s3_epoch,
  input  logic s3_restart,
  input  logic enable,
  input  logic [2:0] stream,
  input  logic [2:0] sector,
  input  logic [7:0] chips,
  input  logic dump_release,
  input  logic [3:0] dump_select,
  output logic [21:0] dump_value
);

  localparam logic [11:0] OFFSET = 12'd2048;

  // S4: one sample as sign, magnitude 3, and which of I and Q has magnitude 2
  logic [15:0] streams;
  logic [1:0] sample;
  logic sample_zero;
  logic s4_zero;
  logic s4_triple;
  logic s4_wide;
  logic s4_sign_i;
  logic s4_sign_q;
  logic [7:0] s4_chips;
  logic s4_epoch;
  logic s4_restart;

  // Streams 6 and 7 read zero bits and are gated anyway
  always_comb begin
    streams = {4'd0, s3_data};
    sample = streams[2 * stream +: 2];
    sample_zero = !enable || (stream[2] && stream[1]);
  end

  always_ff @(posedge clk) begin
    s4_zero <= sample_zero;
    s4_triple <= sample[0];
    s4_wide <= !(sector[1] ^ sector[0]);
    s4_sign_i <= sample[1] ^ sector[2] ^ sector[1];
    s4_sign_q <= !(sample[1] ^ sector[2]);
    s4_chips <= chips;
  end

  // S5: I sign of each lag; Q differs from I by one flip shared by all lags
  logic s5_zero;
  logic s5_triple;
  logic s5_wide;
  logic [7:0] s5_sign;
  logic s5_flip;
  logic s5_epoch;
  logic s5_restart;

  always_ff @(posedge clk) begin
    s5_zero <= s4_zero;
    s5_triple <= s4_triple;
    s5_wide <= s4_wide;
    s5_sign <= s4_chips ^ {8{s4_sign_i}};
    s5_flip <= s4_sign_i ^ s4_sign_q;
  end

  // Strobe beside the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_epoch <= 1'b0;
      s4_restart <= 1'b0;
      s5_epoch <= 1'b0;
      s5_restart <= 1'b0;
    end else begin
      s4_epoch <= s3_epoch;
      s4_restart <= s3_restart;
      s5_epoch <= s4_epoch;
      s5_restart <= s4_restart;
    end
  end

  // S6: word 2*lag+q
  logic [2:0] magnitude [2];
  logic signed [3:0] term [16];
  logic [11:0] low [16];
  logic [9:0] high [16];
  logic [21:0] sum_next [16];
  logic frozen;
  logic clear_high;

  // While frozen the low part starts at 2048 and moves by at most 6 a sample. The
  // drain releases the channel within 16N+16 cycles of the strobe, at most 224
  // for N = 13, so the low part stays within 2048 +/- 1344, inside 0 to 4095, and
  // no carry or borrow reaches the frozen high part.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else if (s5_epoch && !s5_restart) begin
      frozen <= 1'b1;
    end else if (dump_release) begin
      frozen <= 1'b0;
    end
  end

  // A restart during the drain leaves the high parts to the release
  assign clear_high = dump_release || (s5_epoch && s5_restart && !frozen);

  always_comb begin
    magnitude[0] = s5_wide ? {s5_triple, 2'b10} : {1'b0, s5_triple, 1'b1};
    magnitude[1] = s5_wide ? {1'b0, s5_triple, 1'b1} : {s5_triple, 2'b10};
    for (int word = 0; word < 16; word++) begin
      if (s5_zero) begin
        term[word] = 4'sd0;
      end else if (s5_sign[word / 2] ^ (s5_flip && word[0])) begin
        term[word] = -$signed({1'b0, magnitude[word % 2]});
      end else begin
        term[word] = $signed({1'b0, magnitude[word % 2]});
      end
      sum_next[word] = {clear_high ? 10'd0 : high[word], s5_epoch ? OFFSET : low[word]} + 22'(term[word]);
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 16; word++) begin
      {high[word], low[word]} <= sum_next[word];
    end
  end

  // Dump registers, low parts only
  logic dump_clock;
  logic [11:0] dump_low [16];

  olc_clock_gate u_dump_gate (
    .clk(clk),
    .enable(s5_epoch && !s5_restart),
    .test_enable(test_enable),
    .gclk(dump_clock)
  );

  always_ff @(posedge dump_clock) begin
    dump_low <= low;
  end

  assign dump_value = {high[dump_select], dump_low[dump_select]};

endmodule
