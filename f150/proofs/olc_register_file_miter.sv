// Revision 4's register file against revision 5's. They may differ in exactly two ways: ID reads
// version 5 instead of 4, and an EPOCH_LEN write of 131,073 to 262,143 is carried out where
// revision 4 refused it.
module olc_register_file_miter #(
  parameter int CHANNELS = olc_pkg::CHANNELS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic access_valid,
  input  logic access_write,
  input  logic [15:2] access_address,
  input  logic [31:0] access_wdata,
  input  logic armed,
  input  logic running,
  input  logic [31:0] sample_count,
  input  logic [31:0] start_at,
  input  logic [17:0] epoch_len,
  input  logic [15:0] epoch,
  input  logic [15:0] dropped,
  input  logic collector_busy,
  input  logic estimator_busy,
  input  logic queue_empty,
  input  logic [10:0] queue_level,
  input  logic [55:0] bias_valid,
  input  logic bias_read_ack,
  input  logic [31:0] bias_read_data,
  input  logic bist_start_allowed,
  input  logic bist_busy,
  input  logic [31:0] bist_status,
  input  logic part_issued,
  input  logic part_answer_valid,
  input  logic [31:0] answer_data
);

  localparam int REV4_LONGEST = rev4_olc_pkg::EPOCH_LEN_MAX;
  localparam int REV5_LONGEST = olc_pkg::EPOCH_LEN_MAX;

  // The unit's access states, in the order of its enumeration
  localparam logic [2:0] EXECUTE = 3'd1;
  localparam logic [2:0] ANSWER = 3'd3;
  localparam logic [2:0] BIAS = 3'd4;

  typedef struct packed {
    logic access_done;
    logic [31:0] access_rdata;
    logic access_error;
    logic arm;
    logic stop;
    logic epoch_len_write;
    logic start_at_write;
    logic [2:0] bias_gain;
    logic bias_read_req;
    logic [8:0] bias_read_addr;
    logic bist_start;
    logic part_request;
    logic part_write;
    logic [1:0] part_index;
    logic [10:0] part_address;
    logic [31:0] part_wdata;
  } outputs_t;

  outputs_t rev4;
  outputs_t rev5;

  rev4_olc_register_file #(
    .CHANNELS(CHANNELS)
  ) u_rev4 (
    .clk(clk),
    .rst_n(rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(rev4.access_done),
    .access_rdata(rev4.access_rdata),
    .access_error(rev4.access_error),
    .arm(rev4.arm),
    .stop(rev4.stop),
    .epoch_len_write(rev4.epoch_len_write),
    .start_at_write(rev4.start_at_write),
    .armed(armed),
    .running(running),
    .sample_count(sample_count),
    .start_at(start_at),
    .epoch_len(epoch_len),
    .epoch(epoch),
    .dropped(dropped),
    .collector_busy(collector_busy),
    .estimator_busy(estimator_busy),
    .queue_empty(queue_empty),
    .queue_level(queue_level),
    .bias_gain(rev4.bias_gain),
    .bias_valid(bias_valid),
    .bias_read_req(rev4.bias_read_req),
    .bias_read_addr(rev4.bias_read_addr),
    .bias_read_ack(bias_read_ack),
    .bias_read_data(bias_read_data),
    .bist_start(rev4.bist_start),
    .bist_start_allowed(bist_start_allowed),
    .bist_busy(bist_busy),
    .bist_status(bist_status),
    .part_request(rev4.part_request),
    .part_write(rev4.part_write),
    .part_index(rev4.part_index),
    .part_address(rev4.part_address),
    .part_wdata(rev4.part_wdata),
    .part_issued(part_issued),
    .part_answer_valid(part_answer_valid),
    .answer_data(answer_data)
  );

  olc_register_file #(
    .CHANNELS(CHANNELS)
  ) u_rev5 (
    .clk(clk),
    .rst_n(rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(rev5.access_done),
    .access_rdata(rev5.access_rdata),
    .access_error(rev5.access_error),
    .arm(rev5.arm),
    .stop(rev5.stop),
    .epoch_len_write(rev5.epoch_len_write),
    .start_at_write(rev5.start_at_write),
    .armed(armed),
    .running(running),
    .sample_count(sample_count),
    .start_at(start_at),
    .epoch_len(epoch_len),
    .epoch(epoch),
    .dropped(dropped),
    .collector_busy(collector_busy),
    .estimator_busy(estimator_busy),
    .queue_empty(queue_empty),
    .queue_level(queue_level),
    .bias_gain(rev5.bias_gain),
    .bias_valid(bias_valid),
    .bias_read_req(rev5.bias_read_req),
    .bias_read_addr(rev5.bias_read_addr),
    .bias_read_ack(bias_read_ack),
    .bias_read_data(bias_read_data),
    .bist_start(rev5.bist_start),
    .bist_start_allowed(bist_start_allowed),
    .bist_busy(bist_busy),
    .bist_status(bist_status),
    .part_request(rev5.part_request),
    .part_write(rev5.part_write),
    .part_index(rev5.part_index),
    .part_address(rev5.part_address),
    .part_wdata(rev5.part_wdata),
    .part_issued(part_issued),
    .part_answer_valid(part_answer_valid),
    .answer_data(answer_data)
  );

  // Where the copies may differ. The read data register keeps an ID read until its next load,
  // and a long EPOCH_LEN write shows in the cycle after its check.
  logic execute;
  logic [15:0] byte_address;
  logic id_loaded;
  logic long_write;
  logic long_write_conflict;

  assign execute = (u_rev4.state == EXECUTE);
  assign byte_address = {access_address, 2'b00};

  always_ff @(posedge clk) begin
    if (execute) begin
      id_loaded <= (byte_address == olc_pkg::TOP_ID);
    end else if (((u_rev4.state == ANSWER) && part_answer_valid)
                 || ((u_rev4.state == BIAS) && bias_read_ack)) begin
      id_loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_write <= 1'b0;
      long_write_conflict <= 1'b0;
    end else begin
      long_write <= execute
                    && access_write
                    && (byte_address == olc_pkg::TOP_EPOCH_LEN)
                    && (access_wdata > 32'(REV4_LONGEST))
                    && (access_wdata <= 32'(REV5_LONGEST))
                    && !armed
                    && !running;
      // Revision 5 still answers such a write with the error of a conflict left pending
      long_write_conflict <= u_rev4.conflict_q;
    end
  end

  // Register pairs
  logic registers_related;
  logic rdata_related;
  logic write_related;
  logic outputs_related;

  always_comb begin
    registers_related = (u_rev4.state == u_rev5.state)
                        && (u_rev4.conflict_q == u_rev5.conflict_q)
                        && (u_rev4.gain == u_rev5.gain)
                        && (u_rev4.ctrl_read == u_rev5.ctrl_read)
                        && (u_rev4.reset_acknowledged == u_rev5.reset_acknowledged)
                        && (u_rev4.shadow_enable == u_rev5.shadow_enable)
                        && (u_rev4.shadow_stream == u_rev5.shadow_stream)
                        && (u_rev4.shadow_slot == u_rev5.shadow_slot)
                        && (u_rev4.access_done == u_rev5.access_done)
                        && (u_rev4.arm == u_rev5.arm)
                        && (u_rev4.stop == u_rev5.stop)
                        && (u_rev4.start_at_write == u_rev5.start_at_write)
                        && (u_rev4.bist_start == u_rev5.bist_start);

    if (id_loaded) begin
      rdata_related = (rev4.access_rdata[7:0] == 8'h04)
                      && (rev5.access_rdata == {rev4.access_rdata[31:8], 8'h05});
    end else begin
      rdata_related = (rev4.access_rdata == rev5.access_rdata);
    end

    if (long_write) begin
      write_related = !rev4.epoch_len_write
                      && rev5.epoch_len_write
                      && rev4.access_error
                      && (rev5.access_error == long_write_conflict);
    end else begin
      write_related = (rev4.epoch_len_write == rev5.epoch_len_write)
                      && (rev4.access_error == rev5.access_error);
    end

    outputs_related = (rev4.access_done == rev5.access_done)
                      && rdata_related
                      && write_related
                      && (rev4.arm == rev5.arm)
                      && (rev4.stop == rev5.stop)
                      && (rev4.start_at_write == rev5.start_at_write)
                      && (rev4.bias_gain == rev5.bias_gain)
                      && (rev4.bias_read_req == rev5.bias_read_req)
                      && (rev4.bias_read_addr == rev5.bias_read_addr)
                      && (rev4.bist_start == rev5.bist_start)
                      && (rev4.part_request == rev5.part_request)
                      && (rev4.part_write == rev5.part_write)
                      && (rev4.part_index == rev5.part_index)
                      && (rev4.part_address == rev5.part_address)
                      && (rev4.part_wdata == rev5.part_wdata);
  end

  proof_checks u_checks (
    .inputs_allowed(1'b1),
    .invariant(registers_related && outputs_related),
    .claim(outputs_related)
  );

endmodule
