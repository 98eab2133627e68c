// Revision 4's time base against revision 5's, for epochs of at most 131,072 cycles
module olc_time_base_miter (
  input  logic clk,
  input  logic rst_n,
  input  logic arm,
  input  logic stop,
  input  logic epoch_len_write,
  input  logic start_at_write,
  input  logic [31:0] write_data
);

  localparam int REV4_RESET = rev4_olc_pkg::EPOCH_LEN_RESET;
  localparam int REV5_RESET = olc_pkg::EPOCH_LEN_RESET;

  // Lengths of 0 and 1 would differ, because the counter then wraps at 2^17 cycles in revision 4
  // and at 2^18 in revision 5. The register file refuses both.
  localparam int SHORTEST = 2;
  localparam int LONGEST = 131072;

  logic rev4_strobe;
  logic rev4_restart;
  logic [31:0] rev4_sample_count;
  logic [31:0] rev4_start_at;
  logic [17:0] rev4_epoch_len;
  logic [15:0] rev4_epoch;
  logic rev4_armed;
  logic rev4_running;

  logic rev5_strobe;
  logic rev5_restart;
  logic [31:0] rev5_sample_count;
  logic [31:0] rev5_start_at;
  logic [17:0] rev5_epoch_len;
  logic [15:0] rev5_epoch;
  logic rev5_armed;
  logic rev5_running;

  rev4_olc_time_base u_rev4 (
    .clk(clk),
    .rst_n(rst_n),
    .arm(arm),
    .stop(stop),
    .epoch_len_write(epoch_len_write),
    .start_at_write(start_at_write),
    .write_data(write_data),
    .strobe(rev4_strobe),
    .restart(rev4_restart),
    .sample_count(rev4_sample_count),
    .start_at(rev4_start_at),
    .epoch_len(rev4_epoch_len),
    .epoch(rev4_epoch),
    .armed(rev4_armed),
    .running(rev4_running)
  );

  olc_time_base u_rev5 (
    .clk(clk),
    .rst_n(rst_n),
    .arm(arm),
    .stop(stop),
    .epoch_len_write(epoch_len_write),
    .start_at_write(start_at_write),
    .write_data(write_data),
    .strobe(rev5_strobe),
    .restart(rev5_restart),
    .sample_count(rev5_sample_count),
    .start_at(rev5_start_at),
    .epoch_len(rev5_epoch_len),
    .epoch(rev5_epoch),
    .armed(rev5_armed),
    .running(rev5_running)
  );

  // EPOCH_LEN written since the last reset. Until then each copy holds its own reset value, which
  // differ on purpose, so the environment arms only after a write.
  logic programmed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      programmed <= 1'b0;
    end else if (epoch_len_write) begin
      programmed <= 1'b1;
    end
  end

  logic length_allowed;
  logic inputs_allowed;
  logic epoch_len_related;
  logic registers_related;
  logic outputs_related;

  always_comb begin
    length_allowed = (write_data[17:0] >= 18'(SHORTEST)) && (write_data[17:0] <= 18'(LONGEST));
    inputs_allowed = (!epoch_len_write || length_allowed) && (programmed || !arm);

    if (programmed) begin
      epoch_len_related = (rev4_epoch_len == rev5_epoch_len)
                          && (rev5_epoch_len >= 18'(SHORTEST))
                          && (rev5_epoch_len <= 18'(LONGEST));
    end else begin
      epoch_len_related = (rev4_epoch_len == 18'(REV4_RESET))
                          && (rev5_epoch_len == 18'(REV5_RESET));
    end

    // The wider counter agrees in its low 17 bits. Its top bit is set only after a stop at the
    // epoch's last cycle, and then nothing runs until a start loads both counters again.
    registers_related = (u_rev4.sample_count == u_rev5.sample_count)
                        && (u_rev4.low_full == u_rev5.low_full)
                        && (u_rev4.start_due == u_rev5.start_due)
                        && (u_rev4.period_due == u_rev5.period_due)
                        && (u_rev4.start_at == u_rev5.start_at)
                        && (u_rev4.armed == u_rev5.armed)
                        && (u_rev4.running == u_rev5.running)
                        && (u_rev4.epoch == u_rev5.epoch)
                        && epoch_len_related
                        && (programmed || (!u_rev5.armed && !u_rev5.running && !u_rev5.start_due && !u_rev5.period_due))
                        && (u_rev5.remaining[16:0] == u_rev4.remaining)
                        && (!u_rev5.remaining[17] || !u_rev5.running)
                        && (!u_rev5.running || (u_rev5.remaining != '0) || u_rev5.period_due);

    outputs_related = (rev4_strobe == rev5_strobe)
                      && (rev4_restart == rev5_restart)
                      && (rev4_sample_count == rev5_sample_count)
                      && (rev4_start_at == rev5_start_at)
                      && (rev4_epoch == rev5_epoch)
                      && (rev4_armed == rev5_armed)
                      && (rev4_running == rev5_running)
                      && epoch_len_related;
  end

  proof_checks u_checks (
    .inputs_allowed(inputs_allowed),
    .invariant(registers_related),
    .claim(outputs_related)
  );

endmodule
