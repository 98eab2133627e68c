// Fantail-OLC correlator bank: four partitions and the top's control and data units
module fantail_olc #(
  parameter int CHANNELS = olc_pkg::CHANNELS
) (
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic [11:0] smp_data,
  output logic [63:0] dump_tdata,
  output logic dump_tvalid,
  input  logic dump_tready,
  output logic dump_tlast,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  import olc_pkg::*;

  logic rst_n;
  logic apb_reset_n;
  logic apb_rst_n;

  // Sample path
  logic strobe;
  logic restart;
  logic [11:0] part_data;
  logic part_epoch;
  logic part_restart;

  // Time base
  logic arm;
  logic stop;
  logic epoch_len_write;
  logic start_at_write;
  logic [31:0] sample_count;
  logic [31:0] start_at;
  logic [17:0] epoch_len;
  logic [15:0] epoch;
  logic armed;
  logic running;

  // APB crossing
  logic access_valid;
  logic access_write;
  logic [15:2] access_address;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;
  logic access_error;

  // Bus master users
  logic blackout;
  logic part_request;
  logic part_write;
  logic [1:0] part_index;
  logic [10:0] part_address;
  logic [31:0] part_wdata;
  logic part_issued;
  logic part_answer_valid;
  logic bist_request;
  logic bist_write;
  logic [1:0] bist_part;
  logic [10:0] bist_address;
  logic [31:0] bist_wdata;
  logic bist_issued;
  logic bist_answer_valid;
  logic collector_request;
  logic [1:0] collector_part;
  logic [10:0] collector_address;
  logic collector_issued;
  logic collector_answer_valid;
  logic [31:0] answer_data;

  // Request bus and response chain
  logic req_valid;
  logic req_write;
  logic [1:0] req_part;
  logic [10:0] req_addr;
  logic [31:0] req_wdata;
  logic [PARTITIONS:0] rsp_valid;
  logic [PARTITIONS:0][31:0] rsp_data;

  // Collector to estimator
  logic hdr_valid;
  logic [31:0] hdr_word;
  logic data_valid;
  logic [31:0] data_word;
  logic [1:0] data_part;
  logic [3:0] data_channel;
  logic [2:0] data_lag;
  logic data_q;
  logic [15:0] data_epoch;
  logic data_last;
  logic epoch_done;
  logic epoch_dropped;
  logic estimator_busy;
  logic dropped_clear;
  logic [15:0] dropped;
  logic collector_busy;

  // Estimator, queue and register file
  logic [2:0] bias_gain;
  logic [55:0] bias_valid;
  logic bias_read_req;
  logic [8:0] bias_read_addr;
  logic bias_read_ack;
  logic [31:0] bias_read_data;
  logic queue_write;
  logic [63:0] queue_data;
  logic queue_last;
  logic [10:0] queue_free;
  logic queue_empty;
  logic [10:0] queue_level;

  // BIST
  logic bist_start;
  logic bist_start_allowed;
  logic bist_busy;
  logic [31:0] bist_status;
  logic bist_hold;
  logic bist_clear;
  logic est_bist_en;
  logic [1:0] est_bist_men;
  logic est_bist_wen;
  logic est_bist_ren;
  logic [7:0] est_bist_addr;
  logic [31:0] est_bist_din;
  logic [31:0] est_bist_dout0;
  logic [31:0] est_bist_dout1;
  logic queue_bist_en;
  logic [1:0] queue_bist_men;
  logic queue_bist_wen;
  logic queue_bist_ren;
  logic [8:0] queue_bist_addr;
  logic [63:0] queue_bist_din;
  logic [63:0] queue_bist_dout0;
  logic [63:0] queue_bist_dout1;

  // Reset synchronizers
  olc_reset_sync u_smp_reset_sync (
    .clk(smp_clk),
    .rst_n_in(smp_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n)
  );

  // The APB half is reset by either reset, so that its handshake is known after a sample reset
  // even where apb_presetn was never asserted
  assign apb_reset_n = apb_presetn && smp_rst_n;

  olc_reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .rst_n_in(apb_reset_n),
    .scan_mode(scan_mode),
    .rst_n_out(apb_rst_n)
  );

  // Samples and epoch strobe
  olc_time_base u_time_base (
    .clk(smp_clk),
    .rst_n(rst_n),
    .arm(arm),
    .stop(stop),
    .epoch_len_write(epoch_len_write),
    .start_at_write(start_at_write),
    .write_data(access_wdata),
    .strobe(strobe),
    .restart(restart),
    .sample_count(sample_count),
    .start_at(start_at),
    .epoch_len(epoch_len),
    .epoch(epoch),
    .armed(armed),
    .running(running)
  );

  olc_sample_router u_sample_router (
    .clk(smp_clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .strobe(strobe),
    .restart(restart),
    .part_data(part_data),
    .part_epoch(part_epoch),
    .part_restart(part_restart)
  );

  // Registers
  olc_apb_slave u_apb_slave (
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_rst_n),
    .smp_clk(smp_clk),
    .smp_rst_n(rst_n),
    .scan_mode(scan_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error)
  );

  olc_register_file #(
    .CHANNELS(CHANNELS)
  ) u_register_file (
    .clk(smp_clk),
    .rst_n(rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_error(access_error),
    .arm(arm),
    .stop(stop),
    .epoch_len_write(epoch_len_write),
    .start_at_write(start_at_write),
    .armed(armed),
    .running(running),
    .sample_count(sample_count),
    .start_at(start_at),
    .epoch_len(epoch_len),
    .epoch(epoch),
    .dropped_clear(dropped_clear),
    .dropped(dropped),
    .collector_busy(collector_busy),
    .estimator_busy(estimator_busy),
    .queue_empty(queue_empty),
    .queue_level(queue_level),
    .bias_gain(bias_gain),
    .bias_valid(bias_valid),
    .bias_read_req(bias_read_req),
    .bias_read_addr(bias_read_addr),
    .bias_read_ack(bias_read_ack),
    .bias_read_data(bias_read_data),
    .bist_start(bist_start),
    .bist_start_allowed(bist_start_allowed),
    .bist_busy(bist_busy),
    .bist_status(bist_status),
    .part_request(part_request),
    .part_write(part_write),
    .part_index(part_index),
    .part_address(part_address),
    .part_wdata(part_wdata),
    .part_issued(part_issued),
    .part_answer_valid(part_answer_valid),
    .answer_data(answer_data)
  );

  // Request bus
  olc_bus_master #(
    .CHANNELS(CHANNELS)
  ) u_bus_master (
    .clk(smp_clk),
    .rst_n(rst_n),
    .strobe(strobe),
    .blackout(blackout),
    .apb_request(part_request),
    .apb_write(part_write),
    .apb_part(part_index),
    .apb_address(part_address),
    .apb_wdata(part_wdata),
    .apb_issued(part_issued),
    .apb_answer_valid(part_answer_valid),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_part(bist_part),
    .bist_address(bist_address),
    .bist_wdata(bist_wdata),
    .bist_issued(bist_issued),
    .bist_answer_valid(bist_answer_valid),
    .collector_request(collector_request),
    .collector_part(collector_part),
    .collector_address(collector_address),
    .collector_issued(collector_issued),
    .collector_answer_valid(collector_answer_valid),
    .answer_data(answer_data),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_part(req_part),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_valid(rsp_valid[PARTITIONS]),
    .rsp_data(rsp_data[PARTITIONS])
  );

  // Dumps
  olc_dump_collector #(
    .CHANNELS(CHANNELS)
  ) u_dump_collector (
    .clk(smp_clk),
    .rst_n(rst_n),
    .strobe(strobe),
    .restart(restart),
    .epoch(epoch),
    .blackout(blackout),
    .estimator_busy(estimator_busy),
    .queue_free(queue_free),
    .collector_request(collector_request),
    .collector_part(collector_part),
    .collector_address(collector_address),
    .collector_issued(collector_issued),
    .collector_answer_valid(collector_answer_valid),
    .answer_data(answer_data),
    .hdr_valid(hdr_valid),
    .hdr_word(hdr_word),
    .data_valid(data_valid),
    .data_word(data_word),
    .data_part(data_part),
    .data_channel(data_channel),
    .data_lag(data_lag),
    .data_q(data_q),
    .data_epoch(data_epoch),
    .data_last(data_last),
    .epoch_done(epoch_done),
    .epoch_dropped(epoch_dropped),
    .dropped_clear(dropped_clear),
    .dropped(dropped),
    .busy(collector_busy)
  );

  olc_bias_estimator u_bias_estimator (
    .clk(smp_clk),
    .rst_n(rst_n),
    .hdr_valid(hdr_valid),
    .hdr_word(hdr_word),
    .data_valid(data_valid),
    .data_word(data_word),
    .data_part(data_part),
    .data_channel(data_channel),
    .data_lag(data_lag),
    .data_q(data_q),
    .data_epoch(data_epoch),
    .data_last(data_last),
    .epoch_done(epoch_done),
    .epoch_dropped(epoch_dropped),
    .estimator_busy(estimator_busy),
    .queue_write(queue_write),
    .queue_data(queue_data),
    .queue_last(queue_last),
    .bias_gain(bias_gain),
    .bias_valid(bias_valid),
    .bias_read_req(bias_read_req),
    .bias_read_addr(bias_read_addr),
    .bias_read_ack(bias_read_ack),
    .bias_read_data(bias_read_data),
    .bist_hold(bist_hold),
    .bist_clear(bist_clear),
    .est_bist_en(est_bist_en),
    .est_bist_men(est_bist_men),
    .est_bist_wen(est_bist_wen),
    .est_bist_ren(est_bist_ren),
    .est_bist_addr(est_bist_addr),
    .est_bist_din(est_bist_din),
    .est_bist_dout0(est_bist_dout0),
    .est_bist_dout1(est_bist_dout1)
  );

  olc_dump_queue u_dump_queue (
    .clk(smp_clk),
    .rst_n(rst_n),
    .queue_write(queue_write),
    .queue_data(queue_data),
    .queue_last(queue_last),
    .queue_free(queue_free),
    .queue_empty(queue_empty),
    .queue_level(queue_level),
    .bist_hold(bist_hold),
    .bist_clear(bist_clear),
    .queue_bist_en(queue_bist_en),
    .queue_bist_men(queue_bist_men),
    .queue_bist_wen(queue_bist_wen),
    .queue_bist_ren(queue_bist_ren),
    .queue_bist_addr(queue_bist_addr),
    .queue_bist_din(queue_bist_din),
    .queue_bist_dout0(queue_bist_dout0),
    .queue_bist_dout1(queue_bist_dout1),
    .dump_tdata(dump_tdata),
    .dump_tvalid(dump_tvalid),
    .dump_tready(dump_tready),
    .dump_tlast(dump_tlast)
  );

  // Memory BIST
  olc_bank_bist u_bank_bist (
    .clk(smp_clk),
    .rst_n(rst_n),
    .start(bist_start),
    .armed(armed),
    .running(running),
    .collector_busy(collector_busy),
    .estimator_busy(estimator_busy),
    .queue_empty(queue_empty),
    .start_allowed(bist_start_allowed),
    .busy(bist_busy),
    .status(bist_status),
    .bist_request(bist_request),
    .bist_write(bist_write),
    .bist_part(bist_part),
    .bist_address(bist_address),
    .bist_wdata(bist_wdata),
    .bist_issued(bist_issued),
    .bist_answer_valid(bist_answer_valid),
    .answer_data(answer_data),
    .bist_hold(bist_hold),
    .bist_clear(bist_clear),
    .est_bist_en(est_bist_en),
    .est_bist_men(est_bist_men),
    .est_bist_wen(est_bist_wen),
    .est_bist_ren(est_bist_ren),
    .est_bist_addr(est_bist_addr),
    .est_bist_din(est_bist_din),
    .est_bist_dout0(est_bist_dout0),
    .est_bist_dout1(est_bist_dout1),
    .queue_bist_en(queue_bist_en),
    .queue_bist_men(queue_bist_men),
    .queue_bist_wen(queue_bist_wen),
    .queue_bist_ren(queue_bist_ren),
    .queue_bist_addr(queue_bist_addr),
    .queue_bist_din(queue_bist_din),
    .queue_bist_dout0(queue_bist_dout0),
    .queue_bist_dout1(queue_bist_dout1)
  );

  // Partitions, with the response chain from u_part0 to the top
  assign rsp_valid[0] = 1'b0;
  assign rsp_data[0] = '0;

  olc_partition u_part0 (
    .smp_clk(smp_clk),
    .smp_rst_n(rst_n),
    .smp_data(part_data),
    .smp_epoch(part_epoch),
    .smp_restart(part_restart),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_part(req_part),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_in_valid(rsp_valid[0]),
    .rsp_in_data(rsp_data[0]),
    .rsp_out_valid(rsp_valid[1]),
    .rsp_out_data(rsp_data[1]),
    .part_id(2'd0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  olc_partition u_part1 (
    .smp_clk(smp_clk),
    .smp_rst_n(rst_n),
    .smp_data(part_data),
    .smp_epoch(part_epoch),
    .smp_restart(part_restart),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_part(req_part),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_in_valid(rsp_valid[1]),
    .rsp_in_data(rsp_data[1]),
    .rsp_out_valid(rsp_valid[2]),
    .rsp_out_data(rsp_data[2]),
    .part_id(2'd1),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  olc_partition u_part2 (
    .smp_clk(smp_clk),
    .smp_rst_n(rst_n),
    .smp_data(part_data),
    .smp_epoch(part_epoch),
    .smp_restart(part_restart),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_part(req_part),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_in_valid(rsp_valid[2]),
    .rsp_in_data(rsp_data[2]),
    .rsp_out_valid(rsp_valid[3]),
    .rsp_out_data(rsp_data[3]),
    .part_id(2'd2),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  olc_partition u_part3 (
    .smp_clk(smp_clk),
    .smp_rst_n(rst_n),
    .smp_data(part_data),
    .smp_epoch(part_epoch),
    .smp_restart(part_restart),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_part(req_part),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_in_valid(rsp_valid[3]),
    .rsp_in_data(rsp_data[3]),
    .rsp_out_valid(rsp_valid[4]),
    .rsp_out_data(rsp_data[4]),
    .part_id(2'd3),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Top chains are stitched after synthesis
  assign scan_out[19:16] = '0;

endmodule
