// Reads each finished epoch's dump from the partitions and hands it to the bias estimator.
// After a strobe that is not a restart, and once the blackout has passed and the estimator
// is idle, a header pass reads word 0 of every channel; the valid channels' count V then
// decides between dropping the epoch and a data pass over their 16 words. Partitions are
// swept from u_part3 down to u_part0, so answers return in issue order.
module olc_dump_collector #(
  parameter int CHANNELS = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic strobe,
  input  logic restart,
  input  logic [15:0] epoch,
  input  logic blackout,
  input  logic estimator_busy,
  input  logic [10:0] queue_free,
  output logic collector_request,
  output logic [1:0] collector_part,
  output logic [10:0] collector_address,
  input  logic collector_issued,
  input  logic collector_answer_valid,
  input  logic [31:0] answer_data,
  output logic hdr_valid,
  output logic [31:0] hdr_word,
  output logic data_valid,
  output logic [31:0] data_word,
  output logic [1:0] data_part,
  output logic [3:0] data_channel,
  output logic [2:0] data_lag,
  output logic data_q,
  output logic [15:0] data_epoch,
  output logic data_last,
  output logic epoch_done,
  output logic epoch_dropped,
  input  logic dropped_clear,
  output logic [15:0] dropped,
  output logic busy
);

  import olc_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    CHECK,
    DATA,
    DONE
  } state_t;

  localparam logic [3:0] LAST_CHANNEL = 4'(CHANNELS - 1);

  state_t state;

  logic pending;
  logic [15:0] pending_epoch;
  logic [15:0] current_epoch;
  logic drop;

  // Issue and answer positions
  logic [1:0] issue_part;
  logic [3:0] issue_channel;
  logic [3:0] issue_word;
  logic issue_finished;
  logic [1:0] answer_part;
  logic [3:0] answer_channel;
  logic [3:0] answer_word;

  logic [PARTITIONS-1:0][CHANNELS-1:0] channel_valid;
  logic [15:0] issue_row;
  logic [15:0] answer_row;
  logic [5:0] valid_count;
  logic [5:0] channels_left;

  logic issue_valid_channel;
  logic answer_valid_channel;
  logic issue_step;
  logic answer_step;
  logic header_last;
  logic start;

  assign issue_row = 16'(channel_valid[issue_part]);
  assign answer_row = 16'(channel_valid[answer_part]);
  assign issue_valid_channel = issue_row[issue_channel];
  assign answer_valid_channel = answer_row[answer_channel];
  assign header_last = (answer_part == 2'd0) && (answer_channel == LAST_CHANNEL);
  assign start = (state == IDLE) && pending && !estimator_busy && !blackout && !epoch_done;
  assign busy = pending || (state != IDLE);

  // Epochs waiting for collection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_epoch <= '0;
    end else if (strobe && !restart) begin
      pending <= 1'b1;
      pending_epoch <= epoch;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // Requests: dump buffer E mod 2, word 16*channel + word
  assign collector_request = !issue_finished
                             && (((state == DATA) && issue_valid_channel) || (state == HEADER));
  assign collector_part = issue_part;
  assign collector_address = {2'b01, current_epoch[0], issue_channel, issue_word};

  // A header read moves to the next channel; a data read to the next word, and a channel
  // with no valid dump is passed over in a cycle of its own
  assign issue_step = (state == HEADER && collector_issued)
                      || (state == DATA && !issue_finished
                          && (!issue_valid_channel || (collector_issued && issue_word == 4'd15)));
  assign answer_step = (state == HEADER && collector_answer_valid)
                       || (state == DATA
                           && (!answer_valid_channel || (collector_answer_valid && answer_word == 4'd15)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_part <= '0;
      issue_channel <= '0;
      issue_word <= '0;
      issue_finished <= 1'b0;
    end else if (start || state == CHECK) begin
      issue_part <= 2'd3;
      issue_channel <= '0;
      issue_word <= '0;
      issue_finished <= 1'b0;
    end else if (issue_step) begin
      issue_word <= '0;
      if (issue_channel == LAST_CHANNEL) begin
        issue_channel <= '0;
        issue_part <= issue_part - 2'd1;
        issue_finished <= (issue_part == 2'd0);
      end else begin
        issue_channel <= issue_channel + 4'd1;
      end
    end else if (state == DATA && collector_issued) begin
      issue_word <= issue_word + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_part <= '0;
      answer_channel <= '0;
      answer_word <= '0;
    end else if (start || state == CHECK) begin
      answer_part <= 2'd3;
      answer_channel <= '0;
      answer_word <= '0;
    end else if (answer_step) begin
      answer_word <= '0;
      if (answer_channel == LAST_CHANNEL) begin
        answer_channel <= '0;
        answer_part <= answer_part - 2'd1;
      end else begin
        answer_channel <= answer_channel + 4'd1;
      end
    end else if (state == DATA && collector_answer_valid) begin
      answer_word <= answer_word + 4'd1;
    end
  end

  // Valid channels from the header pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else if (state == HEADER && collector_answer_valid) begin
      channel_valid[answer_part][answer_channel] <= answer_data[DUMP_VALID_BIT];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_count <= '0;
      channels_left <= '0;
    end else if (start) begin
      valid_count <= '0;
    end else if (state == HEADER && collector_answer_valid && answer_data[DUMP_VALID_BIT]) begin
      valid_count <= valid_count + 6'd1;
    end else if (state == CHECK) begin
      channels_left <= valid_count;
    end else if (state == DATA && collector_answer_valid && answer_word == 4'd15) begin
      channels_left <= channels_left - 6'd1;
    end
  end

  // Pass sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      current_epoch <= '0;
      drop <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HEADER;
            current_epoch <= pending_epoch;
            drop <= 1'b0;
          end
        end
        HEADER: begin
          if (collector_answer_valid && header_last) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (valid_count == '0) begin
            state <= DONE;
          end else if (queue_free < {1'b0, valid_count, 4'd0}) begin
            state <= DONE;
            drop <= 1'b1;
          end else begin
            state <= DATA;
          end
        end
        DATA: begin
          if (collector_answer_valid && answer_word == 4'd15 && channels_left == 6'd1) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Dropped epochs, saturating; a clear in the same cycle wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (dropped_clear) begin
      dropped <= '0;
    end else if (state == DONE && drop && dropped != '1) begin
      dropped <= dropped + 16'd1;
    end
  end

  // Estimator interface
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      data_valid <= 1'b0;
      data_last <= 1'b0;
      epoch_done <= 1'b0;
      epoch_dropped <= 1'b0;
    end else begin
      hdr_valid <= (state == HEADER) && collector_answer_valid;
      data_valid <= (state == DATA) && collector_answer_valid;
      data_last <= (state == DATA) && collector_answer_valid && answer_word == 4'd15 && channels_left == 6'd1;
      epoch_done <= (state == DONE);
      epoch_dropped <= (state == DONE) && drop;
    end
  end

  always_ff @(posedge clk) begin
    if (collector_answer_valid) begin
      data_word <= answer_data;
      data_part <= answer_part;
      data_channel <= answer_channel;
      data_lag <= answer_word[3:1];
      data_q <= answer_word[0];
    end
  end

  assign hdr_word = data_word;
  assign data_epoch = current_epoch;

  // The answer position skips empty channels no faster than the issue position did, so a
  // data answer always finds it on a valid channel
  a_answer_on_valid_channel: assert property (@(posedge clk) disable iff (!rst_n)
    (state == DATA && collector_answer_valid) |-> answer_valid_channel);

endmodule
