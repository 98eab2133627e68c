// Read timing of the queue SRAMs: the dump queue and the bank BIST as the top connects them, with
// the macros as black boxes whose read data is free in every cycle
module olc_dump_queue_read (
  input  logic clk,
  input  logic rst_n,
  input  logic queue_write,
  input  logic [63:0] queue_data,
  input  logic queue_last,
  input  logic dump_tready,
  input  logic bist_start,
  input  logic armed,
  input  logic running,
  input  logic collector_busy,
  input  logic estimator_busy,
  input  logic bist_issued,
  input  logic bist_answer_valid,
  input  logic [31:0] answer_data,
  input  logic [31:0] est_bist_dout0,
  input  logic [31:0] est_bist_dout1
);

  logic [10:0] queue_free;
  logic [10:0] queue_level;
  logic queue_empty;
  logic bist_hold;
  logic bist_clear;
  logic queue_bist_en;
  logic [1:0] queue_bist_men;
  logic queue_bist_wen;
  logic queue_bist_ren;
  logic [8:0] queue_bist_addr;
  logic [63:0] queue_bist_din;
  logic [63:0] queue_bist_dout0;
  logic [63:0] queue_bist_dout1;
  logic [63:0] dump_tdata;
  logic dump_tvalid;
  logic dump_tlast;

  logic bist_start_allowed;
  logic bist_busy;
  logic [31:0] bist_status;
  logic bist_request;
  logic bist_write;
  logic [1:0] bist_part;
  logic [10:0] bist_address;
  logic [31:0] bist_wdata;
  logic est_bist_en;
  logic [1:0] est_bist_men;
  logic est_bist_wen;
  logic est_bist_ren;
  logic [7:0] est_bist_addr;
  logic [31:0] est_bist_din;

  olc_dump_queue u_dump_queue (
    .clk(clk),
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

  olc_bank_bist u_bank_bist (
    .clk(clk),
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

  // Reads at each macro's pins, by port
  logic [1:0] functional_read;
  logic [1:0] bist_read;
  logic [1:0] macro_read;
  logic [1:0][63:0] macro_dout;
  logic [1:0][63:0] register_dout;

  assign functional_read[0] = !u_dump_queue.u_sram0.bist_en && u_dump_queue.u_sram0.men && u_dump_queue.u_sram0.ren;
  assign functional_read[1] = !u_dump_queue.u_sram1.bist_en && u_dump_queue.u_sram1.men && u_dump_queue.u_sram1.ren;
  assign bist_read[0] = u_dump_queue.u_sram0.bist_en && u_dump_queue.u_sram0.bist_men && u_dump_queue.u_sram0.bist_ren;
  assign bist_read[1] = u_dump_queue.u_sram1.bist_en && u_dump_queue.u_sram1.bist_men && u_dump_queue.u_sram1.bist_ren;
  assign macro_read = functional_read | bist_read;
  assign macro_dout[0] = u_dump_queue.u_sram0.dout;
  assign macro_dout[1] = u_dump_queue.u_sram1.dout;
  assign register_dout[0] = u_dump_queue.u_sram0.dout_q;
  assign register_dout[1] = u_dump_queue.u_sram1.dout_q;

  // Reads one, two and three cycles back, cleared by reset like the units
  logic [1:0] read_1;
  logic [1:0] read_2;
  logic [1:0] read_3;
  logic [1:0] functional_1;
  logic [1:0] functional_2;
  logic [1:0] functional_3;
  logic [1:0] bist_1;
  logic [1:0] bist_2;
  logic [1:0] bist_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= '0;
      read_2 <= '0;
      read_3 <= '0;
      functional_1 <= '0;
      functional_2 <= '0;
      functional_3 <= '0;
      bist_1 <= '0;
      bist_2 <= '0;
      bist_3 <= '0;
    end else begin
      read_1 <= macro_read;
      read_2 <= read_1;
      read_3 <= read_2;
      functional_1 <= functional_read;
      functional_2 <= functional_1;
      functional_3 <= functional_2;
      bist_1 <= bist_read;
      bist_2 <= bist_1;
      bist_3 <= bist_2;
    end
  end

  // Macro output and output register one cycle back
  logic started = 1'b0;
  logic [1:0][63:0] macro_dout_1;
  logic [1:0][63:0] register_dout_1;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    macro_dout_1 <= macro_dout;
    register_dout_1 <= register_dout;
  end

  // Claims for each macro: no read right after a read and none in reset, the output register
  // loads at the second edge after the read's own edge and holds otherwise, the BIST compares
  // three cycles after its read, and the skid buffer captures three cycles after a queue read
  logic [1:0] spaced;
  logic [1:0] idle_in_reset;
  logic [1:0] register_timed;
  logic [1:0] compare_timed;
  logic capture_timed;
  logic claim;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      spaced[s] = !(read_1[s] && macro_read[s]);
      idle_in_reset[s] = rst_n || !macro_read[s];
      register_timed[s] = !started || !rst_n || (register_dout[s] == (read_3[s] ? macro_dout_1[s] : register_dout_1[s]));
      compare_timed[s] = !rst_n || (u_bank_bist.u_march.check[s] == bist_3[s]);
    end
    capture_timed = !rst_n || !u_dump_queue.read_stage3 || (&functional_3);
    claim = (&spaced) && (&idle_in_reset) && (&register_timed) && (&compare_timed) && capture_timed;
  end

  // The history against the units' own pipelines
  logic invariant;

  always_comb begin
    invariant = (read_1 == {u_dump_queue.u_sram1.read_first, u_dump_queue.u_sram0.read_first})
                && (read_2 == {u_dump_queue.u_sram1.read_second, u_dump_queue.u_sram0.read_second})
                && (read_1 == (functional_1 | bist_1))
                && (read_2 == (functional_2 | bist_2))
                && (read_3 == (functional_3 | bist_3))
                && claim;
  end

  // Both units start in reset
  proof_checks u_checks (
    .inputs_allowed(started || !rst_n),
    .invariant(invariant),
    .claim(claim)
  );

endmodule
