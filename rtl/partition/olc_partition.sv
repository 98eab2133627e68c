// Partition: input stage, channel array, coefficient fetch, drain, request slave and memory BIST
module olc_partition #(
  parameter int CHANNELS = olc_pkg::CHANNELS
) (
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic [11:0] smp_data,
  input  logic smp_epoch,
  input  logic smp_restart,
  input  logic req_valid,
  input  logic req_write,
  input  logic [1:0] req_part,
  input  logic [10:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic rsp_in_valid,
  input  logic [31:0] rsp_in_data,
  output logic rsp_out_valid,
  output logic [31:0] rsp_out_data,
  input  logic [1:0] part_id,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic rst_n;

  logic [11:0] s3_data;
  logic s3_epoch;
  logic s3_restart;
  logic request_valid;
  logic request_write;
  logic [1:0] request_part;
  logic [10:0] request_addr;
  logic [31:0] request_wdata;

  logic [15:0] epoch;
  logic fetch_busy;
  logic fetch_read;
  logic [7:0] fetch_addr;
  logic [CHANNELS-1:0] coef_valid;
  logic coef_hit;
  logic [31:0] coef_carr_freq;
  logic [23:0] coef_code_rate;

  logic drain_busy;
  logic [3:0] dump_select;
  logic [CHANNELS-1:0][31:0] dump_word;
  logic [CHANNELS-1:0] dump_release;
  logic [1:0] drain_write;
  logic [7:0] drain_addr;
  logic [31:0] drain_din;

  logic slave_coef_read;
  logic slave_coef_write;
  logic [7:0] slave_coef_addr;
  logic [63:0] slave_coef_din;
  logic [63:0] slave_coef_mask;
  logic [1:0] slave_dump_read;
  logic [7:0] slave_dump_addr;
  logic [CHANNELS-1:0] reg_write;
  logic [3:0] reg_index;
  logic [31:0] reg_wdata;
  logic [CHANNELS-1:0][31:0] reg_rdata;

  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic [2:0] bist_fail;
  logic bist_hold;
  logic bist_en;
  logic [2:0] bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [7:0] bist_addr;
  logic [63:0] bist_din;

  logic coef_men;
  logic coef_ren;
  logic [7:0] coef_addr;
  logic [63:0] coef_dout;
  logic [1:0] dump_men;
  logic [7:0] dump_addr0;
  logic [7:0] dump_addr1;
  logic [31:0] dump_dout0;
  logic [31:0] dump_dout1;

  // Reset release
  olc_reset_sync u_reset_sync (
    .clk(smp_clk),
    .rst_n_in(smp_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n)
  );

  // Input stage
  olc_partition_input u_input (
    .clk(smp_clk),
    .rst_n(rst_n),
    .smp_data(smp_data),
    .smp_epoch(smp_epoch),
    .smp_restart(smp_restart),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_part(req_part),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .s3_data(s3_data),
    .s3_epoch(s3_epoch),
    .s3_restart(s3_restart),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_part(request_part),
    .request_addr(request_addr),
    .request_wdata(request_wdata)
  );

  // Channels
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    olc_channel u_channel (
      .clk(smp_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .s3_data(s3_data),
      .s3_epoch(s3_epoch),
      .s3_restart(s3_restart),
      .reg_write(reg_write[c]),
      .reg_index(reg_index),
      .reg_wdata(reg_wdata),
      .reg_rdata(reg_rdata[c]),
      .coef_valid(coef_valid[c]),
      .coef_hit(coef_hit),
      .coef_carr_freq(coef_carr_freq),
      .coef_code_rate(coef_code_rate),
      .dump_release(dump_release[c]),
      .dump_select(dump_select),
      .dump_word(dump_word[c])
    );
  end

  // Coefficient fetch
  olc_coef_fetch #(
    .CHANNELS(CHANNELS)
  ) u_coef_fetch (
    .clk(smp_clk),
    .rst_n(rst_n),
    .s3_epoch(s3_epoch),
    .s3_restart(s3_restart),
    .epoch(epoch),
    .busy(fetch_busy),
    .sram_read(fetch_read),
    .sram_addr(fetch_addr),
    .sram_dout(coef_dout),
    .coef_valid(coef_valid),
    .coef_hit(coef_hit),
    .coef_carr_freq(coef_carr_freq),
    .coef_code_rate(coef_code_rate)
  );

  // Drain
  olc_drain #(
    .CHANNELS(CHANNELS)
  ) u_drain (
    .clk(smp_clk),
    .rst_n(rst_n),
    .s3_epoch(s3_epoch),
    .s3_restart(s3_restart),
    .epoch_lsb(epoch[0]),
    .busy(drain_busy),
    .dump_select(dump_select),
    .dump_word(dump_word),
    .dump_release(dump_release),
    .sram_write(drain_write),
    .sram_addr(drain_addr),
    .sram_din(drain_din)
  );

  // Request slave and response chain
  olc_request_slave #(
    .CHANNELS(CHANNELS)
  ) u_request_slave (
    .clk(smp_clk),
    .rst_n(rst_n),
    .part_id(part_id),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_part(request_part),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .coef_read(slave_coef_read),
    .coef_write(slave_coef_write),
    .coef_addr(slave_coef_addr),
    .coef_din(slave_coef_din),
    .coef_mask(slave_coef_mask),
    .coef_dout(coef_dout),
    .dump_read(slave_dump_read),
    .dump_addr(slave_dump_addr),
    .dump_dout0(dump_dout0),
    .dump_dout1(dump_dout1),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .epoch(epoch),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .sram_busy(fetch_busy || drain_busy),
    .rsp_in_valid(rsp_in_valid),
    .rsp_in_data(rsp_in_data),
    .rsp_out_valid(rsp_out_valid),
    .rsp_out_data(rsp_out_data)
  );

  // Memory BIST: coefficient SRAM, dump SRAM 0 and 1
  olc_march_bist #(
    .SRAMS(3),
    .ADDR_WIDTH(8),
    .DATA_WIDTH(64),
    .SHALLOW(3'b000),
    .NARROW(3'b110)
  ) u_bist (
    .clk(smp_clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .hold(bist_hold),
    .finished(),
    .sram_bist_en(bist_en),
    .sram_men(bist_men),
    .sram_wen(bist_wen),
    .sram_ren(bist_ren),
    .sram_addr(bist_addr),
    .sram_din(bist_din),
    .sram_dout({{32'd0, dump_dout1}, {32'd0, dump_dout0}, coef_dout})
  );

  // Coefficient SRAM, fetch or request bus
  assign coef_men = (fetch_read || slave_coef_read || slave_coef_write) && !bist_hold;
  assign coef_ren = fetch_read || slave_coef_read;
  assign coef_addr = fetch_read ? fetch_addr : slave_coef_addr;

  olc_sram_256x64 u_coef_sram (
    .clk(smp_clk),
    .men(coef_men),
    .wen(slave_coef_write),
    .ren(coef_ren),
    .addr(coef_addr),
    .din(slave_coef_din),
    .bm(slave_coef_mask),
    .dout_q(coef_dout),
    .bist_en(bist_en),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  // Dump SRAMs, drain or request bus
  assign dump_men = (drain_write | slave_dump_read) & {2{!bist_hold}};
  assign dump_addr0 = drain_write[0] ? drain_addr : slave_dump_addr;
  assign dump_addr1 = drain_write[1] ? drain_addr : slave_dump_addr;

  olc_sram_256x32 u_dump_sram0 (
    .clk(smp_clk),
    .men(dump_men[0]),
    .wen(drain_write[0]),
    .ren(slave_dump_read[0]),
    .addr(dump_addr0),
    .din(drain_din),
    .bm({32{1'b1}}),
    .dout_q(dump_dout0),
    .bist_en(bist_en),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din[31:0])
  );

  olc_sram_256x32 u_dump_sram1 (
    .clk(smp_clk),
    .men(dump_men[1]),
    .wen(drain_write[1]),
    .ren(slave_dump_read[1]),
    .addr(dump_addr1),
    .din(drain_din),
    .bm({32{1'b1}}),
    .dout_q(dump_dout1),
    .bist_en(bist_en),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din[31:0])
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
