`timescale 1ns / 1ps

// Latencies and the dump stream's drain at the ports of one copy of fantail_olc, in cycles of its own clocks
module f150_latency_tb;

  // Registers and fields
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] EPOCH_LEN = 16'h0008;
  localparam logic [15:0] START_AT = 16'h000C;
  localparam logic [15:0] SAMPLE_COUNT = 16'h0010;
  localparam logic [15:0] DROPPED = 16'h0018;
  localparam logic [15:0] BIST_CTRL = 16'h002C;
  localparam logic [15:0] BIST_STATUS = 16'h0030;
  localparam logic [15:0] BIAS_STATE = 16'h1000;
  localparam logic [10:0] PART_INFO = 11'h500;
  localparam logic [10:0] CHANNEL_BASE = 11'h400;
  localparam int CHANNEL_CFG = 0;
  localparam int CHANNEL_CARR_PHASE = 3;
  localparam logic [31:0] CTRL_ARM = 32'd1;
  localparam logic [31:0] CTRL_STOP = 32'd2;
  localparam logic [31:0] CFG_ENABLED = 32'h0040_0001;
  localparam int PARTITIONS = 4;
  localparam int STREAMS = 6;

  // Bench timing and limits
  localparam real DRIVE = 1.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int SETTLE_EDGES = 20;
  localparam int TRANSFER_LIMIT = 2000;
  localparam int LONGEST = 40;
  localparam int BIST_POLLS = 1000;

  // apb_pclk moves against smp_clk in these steps over two smp_clk periods
  localparam real PHASE_STEP = 0.1;

  // Stream runs
  localparam int EPOCH_CYCLES = 2000;
  localparam int START_LEAD = 3000;
  localparam int EPOCHS = 5;
  localparam int DRAIN_CYCLES = 1000;

  // Drain runs: the window counts this many epoch periods from the first closing boundary. A ready
  // cycle with dump_tvalid low counts as stalled while the queue holds more than QUEUED_WORDS, since
  // the skid buffer with the reads in flight, the output register and the pair being assembled hold
  // at most nine words, so that the rest wait in the SRAMs.
  localparam int DRAIN_EPOCHS = 50;
  localparam int QUEUED_WORDS = 16;

  real smp_period;
  real apb_period;
  real apb_shift = 0.0;
  bit clocks_run = 1'b0;

  logic smp_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic smp_rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic [11:0] smp_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [63:0] dump_tdata;
  wire dump_tvalid;
  wire dump_tlast;
  logic dump_tready = 1'b1;
  wire [19:0] scan_out;

  fantail_olc dut (
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .smp_data(smp_data),
    .dump_tdata(dump_tdata),
    .dump_tvalid(dump_tvalid),
    .dump_tlast(dump_tlast),
    .dump_tready(dump_tready),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Clocks
  realtime smp_rise = 0.0;

  initial begin
    wait (clocks_run);
    forever begin
      #(smp_period / 2.0) smp_clk = 1'b1;
      smp_rise = $realtime;
      #(smp_period / 2.0) smp_clk = 1'b0;
    end
  end

  // A shift stretches one low phase of apb_pclk and moves its edges against smp_clk from then on
  initial begin
    wait (clocks_run);
    forever begin
      #(apb_period / 2.0) apb_pclk = 1'b1;
      #(apb_period / 2.0) apb_pclk = 1'b0;
      if (apb_shift > 0.0) begin
        #(apb_shift);
        apb_shift = 0.0;
      end
    end
  end

  // Cycle count and random samples
  longint smp_cycle = 0;

  always @(posedge smp_clk) begin
    smp_cycle <= smp_cycle + 1;
    smp_data <= 12'($urandom);
  end

  function automatic logic [15:0] partition_address(input int partition, input logic [10:0] word);
    return 16'h8000 | 16'(partition << 13) | 16'({word, 2'b00});
  endfunction

  function automatic logic [15:0] channel_address(input int partition, input int channel, input int register);
    return partition_address(partition, CHANNEL_BASE + 11'(16 * channel + register));
  endfunction

  // One transfer from the next apb_pclk edge on. The length counts edges from the one that ends the
  // setup phase to the one at which apb_pready is taken high, and the phase is the time from the
  // nearest smp_clk rising edge to the first of them. The outputs are sampled at the falling edge
  // before, to avoid a race with the slave's own edge.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error, output int length,
                          output real phase);
    logic ready;
    @(posedge apb_pclk);
    #(DRIVE);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge apb_pclk);
    phase = $realtime - smp_rise;
    if (phase > smp_period / 2.0) phase -= smp_period;
    #(DRIVE);
    apb_penable = 1'b1;
    length = 0;
    do begin
      @(negedge apb_pclk);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge apb_pclk);
      length++;
    end while (ready !== 1'b1 && length < TRANSFER_LIMIT);
    if (ready !== 1'b1) begin
      $error("transfer to %h did not end in %0d cycles", address, TRANSFER_LIMIT);
    end
    #(DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    logic error;
    int length;
    real phase;
    transfer(1'b1, address, value, read_data, error, length, phase);
    if (error !== 1'b0) begin
      $error("write of %h to %h refused", value, address);
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic error;
    int length;
    real phase;
    transfer(1'b0, address, '0, value, error, length, phase);
    if (error !== 1'b0) begin
      $error("read of %h refused", address);
    end
  endtask

  // Transfer lengths by kind, over the phases of the two clocks
  typedef enum int {
    TOP_READ,
    TOP_WRITE,
    PARTITION0_READ,
    PARTITION1_READ,
    PARTITION2_READ,
    PARTITION3_READ,
    PARTITION_WRITE,
    BIAS_READ,
    KINDS
  } kind_t;

  string kind_name [KINDS] = '{"top_read", "top_write", "partition0_read", "partition1_read",
                               "partition2_read", "partition3_read", "partition_write", "bias_read"};
  int lengths [KINDS][LONGEST + 1];
  real earliest [KINDS][LONGEST + 1];
  real latest [KINDS][LONGEST + 1];

  task automatic timed_transfer(input kind_t kind, input logic write, input logic [15:0] address,
                                input logic [31:0] write_data, output logic [31:0] read_data, output logic error);
    int length;
    real phase;
    repeat ($urandom_range(0, 3)) @(posedge apb_pclk);
    transfer(write, address, write_data, read_data, error, length, phase);
    if (length > LONGEST) length = LONGEST;
    if (lengths[kind][length] == 0 || phase < earliest[kind][length]) earliest[kind][length] = phase;
    if (lengths[kind][length] == 0 || phase > latest[kind][length]) latest[kind][length] = phase;
    lengths[kind][length]++;
  endtask

  task automatic transfer_round();
    logic [31:0] data;
    logic error;
    timed_transfer(TOP_READ, 1'b0, ID, '0, data, error);
    if (error !== 1'b0 || data[31:16] !== 16'h0F1C) $error("ID read %h, error %b", data, error);
    timed_transfer(TOP_WRITE, 1'b1, EPOCH_LEN, EPOCH_CYCLES, data, error);
    if (error !== 1'b0) $error("EPOCH_LEN write refused");
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      timed_transfer(kind_t'(PARTITION0_READ + partition), 1'b0, partition_address(partition, PART_INFO), '0, data, error);
      if (error !== 1'b0 || data[1:0] !== 2'(partition)) $error("INFO of partition %0d read %h", partition, data);
    end
    timed_transfer(PARTITION_WRITE, 1'b1, channel_address(0, 0, CHANNEL_CARR_PHASE), 32'h1234_5678, data, error);
    if (error !== 1'b0) $error("CARR_PHASE write refused");
    timed_transfer(BIAS_READ, 1'b0, BIAS_STATE, '0, data, error);
    if (error !== 1'b0) $error("BIAS_STATE read refused");
  endtask

  task automatic measure_transfers();
    int steps;
    string line;
    steps = int'($floor(2.0 * smp_period / PHASE_STEP + 0.5));
    for (int step = 0; step < steps; step++) begin
      transfer_round();
      apb_shift = PHASE_STEP;
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      line = $sformatf("MEASURE transfer %s %0d steps:", kind_name[kind], steps);
      for (int length = 0; length <= LONGEST; length++) begin
        if (lengths[kind][length] > 0) begin
          line = {line, $sformatf(" %0dx%0d[%.3f,%.3f]", length, lengths[kind][length],
                                  earliest[kind][length], latest[kind][length])};
        end
      end
      $display("%s", line);
    end
  endtask

  // Bank BIST: the start pulse to done, and each controller's busy time
  longint bist_start = -1;
  int bist_cycles = -1;
  longint march_rise [PARTITIONS + 1];
  int march_cycles [PARTITIONS + 1] = '{default: -1};
  logic [PARTITIONS:0] march_busy;
  logic [PARTITIONS:0] march_busy_before = '0;

  assign march_busy = {dut.u_part3.u_bist.busy, dut.u_part2.u_bist.busy, dut.u_part1.u_bist.busy,
                       dut.u_part0.u_bist.busy, dut.u_bank_bist.u_march.busy};

  always @(posedge smp_clk) begin
    if (dut.u_bank_bist.start === 1'b1 && dut.u_bank_bist.busy === 1'b0) bist_start = smp_cycle;
    if (bist_start >= 0 && dut.u_bank_bist.done === 1'b1) begin
      bist_cycles = int'(smp_cycle - bist_start);
      bist_start = -1;
    end
    for (int i = 0; i <= PARTITIONS; i++) begin
      if (march_busy[i] === 1'b1 && march_busy_before[i] !== 1'b1) march_rise[i] = smp_cycle;
      if (march_busy[i] !== 1'b1 && march_busy_before[i] === 1'b1) march_cycles[i] = int'(smp_cycle - march_rise[i]);
    end
    march_busy_before = march_busy;
  end

  task automatic measure_bist();
    logic [31:0] status;
    int polls;
    write_register(BIST_CTRL, 32'd1);
    polls = 0;
    do begin
      read_register(BIST_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < BIST_POLLS);
    if (status !== 32'h0000_0002) $error("BIST_STATUS reads %h", status);
    repeat (4) @(posedge smp_clk);
    $display("MEASURE bist start_to_done %0d top_march %0d partition_march %0d %0d %0d %0d status %h",
             bist_cycles, march_cycles[0], march_cycles[1], march_cycles[2], march_cycles[3], march_cycles[4], status);
  endtask

  // Steps of each epoch's dump, counted from the cycle in which the strobe closes the epoch (the
  // boundary sample in S1)
  longint boundary = -1;
  int boundaries = 0;
  int collector_issue;
  int queue_read;

  always @(posedge smp_clk) begin
    if (dut.u_time_base.strobe === 1'b1 && dut.u_time_base.restart === 1'b0) begin
      boundary = smp_cycle;
      boundaries++;
      collector_issue = -1;
      queue_read = -1;
    end
    if (boundary >= 0) begin
      if (collector_issue < 0 && dut.u_dump_collector.collector_issued === 1'b1) collector_issue = int'(smp_cycle - boundary);
      if (queue_read < 0 && dut.u_dump_queue.read_issue === 1'b1) queue_read = int'(smp_cycle - boundary);
      if (dump_tvalid === 1'b1) begin
        $display("MEASURE boundary collector_issue %0d queue_read %0d first_word %0d",
                 collector_issue, queue_read, int'(smp_cycle - boundary));
        boundary = -1;
      end
    end
  end

  // Words of each epoch on the stream, from its first word to its last
  longint epoch_first = -1;
  int epoch_words = 0;
  int epochs_seen = 0;

  always @(posedge smp_clk) begin
    if (dump_tvalid === 1'b1 && dump_tready === 1'b1) begin
      if (epoch_first < 0) epoch_first = smp_cycle;
      epoch_words++;
      if (dump_tlast === 1'b1) begin
        $display("MEASURE epoch words %0d cycles %0d", epoch_words, int'(smp_cycle - epoch_first + 1));
        epochs_seen++;
        epoch_first = -1;
        epoch_words = 0;
      end
    end
  end

  // Channels on, from +channel=P.C (stream 0, slot 0) or +channel=all, where each channel gets a
  // stream and slot of its own
  task automatic measure_stream(input int channels);
    string selection;
    int partition;
    int channel;
    int enabled;
    logic [31:0] count;
    if (!$value$plusargs("channel=%s", selection)) $fatal(1, "+channel=P.C or +channel=all missing");
    enabled = 0;
    for (int i = 0; i < PARTITIONS * channels; i++) begin
      partition = i / channels;
      channel = i % channels;
      if (selection == "all" || selection == $sformatf("%0d.%0d", partition, channel)) begin
        write_register(channel_address(partition, channel, CHANNEL_CFG),
                       selection == "all" ? CFG_ENABLED | 32'((i % STREAMS) << 1) | 32'((i / STREAMS) << 4) : CFG_ENABLED);
        enabled++;
      end
    end
    if (enabled == 0) $fatal(1, "+channel=%s names no channel", selection);
    $display("MEASURE channels %s enabled %0d", selection, enabled);

    write_register(EPOCH_LEN, EPOCH_CYCLES);
    read_register(SAMPLE_COUNT, count);
    write_register(START_AT, count + START_LEAD);
    write_register(CTRL, CTRL_ARM);
    fork
      wait (boundaries == EPOCHS);
      repeat (START_LEAD + (EPOCHS + 1) * EPOCH_CYCLES) @(posedge smp_clk);
    join_any
    disable fork;
    if (boundaries != EPOCHS) $error("%0d boundaries, %0d expected", boundaries, EPOCHS);
    repeat (DRAIN_CYCLES) @(posedge smp_clk);
    write_register(CTRL, CTRL_STOP);
    if (epochs_seen != EPOCHS) $error("%0d epochs on the stream after %0d boundaries", epochs_seen, EPOCHS);
  endtask

  // Drain counts over the window. dump_tready is high until the window opens and random from then
  // on, from a seed of its own, so that both copies see the same pattern after the first boundary.
  int ready_duty = 100;
  integer ready_seed = 1;
  longint drain_start = -1;
  bit drain_armed = 1'b0;
  int ready_cycles = 0;
  int handshakes = 0;
  int queued_cycles = 0;
  int stalled_cycles = 0;
  int written = 0;
  int deepest = 0;

  always @(posedge smp_clk) begin
    if (drain_armed && drain_start < 0 && dut.u_time_base.strobe === 1'b1 && dut.u_time_base.restart === 1'b0) begin
      drain_start = smp_cycle;
    end
    if (drain_start >= 0 && smp_cycle < drain_start + DRAIN_EPOCHS * EPOCH_CYCLES) begin
      if (dump_tready === 1'b1) ready_cycles++;
      if (dump_tready === 1'b1 && dump_tvalid === 1'b1) handshakes++;
      if (dump_tready === 1'b1 && dut.u_dump_queue.queue_level > QUEUED_WORDS) queued_cycles++;
      if (dump_tready === 1'b1 && dut.u_dump_queue.queue_level > QUEUED_WORDS && dump_tvalid !== 1'b1) stalled_cycles++;
      if (dut.u_dump_queue.queue_write === 1'b1) written++;
      if (int'(dut.u_dump_queue.queue_level) > deepest) deepest = int'(dut.u_dump_queue.queue_level);
    end
    if (drain_start >= 0) begin
      dump_tready <= ($unsigned($random(ready_seed)) % 100) < ready_duty;
    end
  end

  // Every channel valid, dump_tready high in +duty percent of the cycles
  task automatic measure_drain(input int channels, input int seed);
    int duty;
    logic [31:0] count;
    logic [31:0] dropped;
    if (!$value$plusargs("duty=%d", duty) || duty < 1 || duty > 100) $fatal(1, "+duty=1..100 missing");
    for (int i = 0; i < PARTITIONS * channels; i++) begin
      write_register(channel_address(i / channels, i % channels, CHANNEL_CFG),
                     CFG_ENABLED | 32'((i % STREAMS) << 1) | 32'((i / STREAMS) << 4));
    end
    $display("MEASURE channels all enabled %0d", PARTITIONS * channels);

    ready_seed = 1000 * seed + duty;
    ready_duty = duty;
    drain_armed = 1'b1;
    write_register(EPOCH_LEN, EPOCH_CYCLES);
    read_register(SAMPLE_COUNT, count);
    write_register(START_AT, count + START_LEAD);
    write_register(CTRL, CTRL_ARM);
    fork
      wait (boundaries == DRAIN_EPOCHS);
      repeat (START_LEAD + (DRAIN_EPOCHS + 1) * EPOCH_CYCLES) @(posedge smp_clk);
    join_any
    disable fork;
    if (boundaries != DRAIN_EPOCHS) $error("%0d boundaries, %0d expected", boundaries, DRAIN_EPOCHS);
    repeat (DRAIN_CYCLES) @(posedge smp_clk);
    write_register(CTRL, CTRL_STOP);
    while (smp_cycle < drain_start + DRAIN_EPOCHS * EPOCH_CYCLES) @(posedge smp_clk);
    read_register(DROPPED, dropped);
    if (boundaries != DRAIN_EPOCHS) $error("%0d boundaries after the stop, %0d expected", boundaries, DRAIN_EPOCHS);
    if (epochs_seen != DRAIN_EPOCHS) $error("%0d epochs on the stream after %0d boundaries", epochs_seen, DRAIN_EPOCHS);
    $display("MEASURE drain duty %0d epochs %0d cycles %0d ready %0d handshakes %0d queued %0d stalled %0d written %0d deepest %0d dropped %h",
             duty, DRAIN_EPOCHS, DRAIN_EPOCHS * EPOCH_CYCLES, ready_cycles, handshakes, queued_cycles, stalled_cycles, written,
             deepest, dropped);
  endtask

  initial begin
    string test;
    logic [31:0] id;
    int seed;
    if (!$value$plusargs("smp_period_ns=%f", smp_period)) $fatal(1, "+smp_period_ns missing");
    if (!$value$plusargs("apb_period_ns=%f", apb_period)) $fatal(1, "+apb_period_ns missing");
    if (!$value$plusargs("test=%s", test)) $fatal(1, "+test missing");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed);

    // Both resets from X, with the clocks running
    #(DRIVE);
    smp_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(DRIVE);
    clocks_run = 1'b1;
    #(RESET_LENGTH);
    smp_rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (SETTLE_EDGES) @(posedge apb_pclk);

    read_register(ID, id);
    $display("MEASURE test %s seed %0d smp_clk %.3f ns apb_pclk %.3f ns ID %h", test, seed, smp_period, apb_period, id);
    case (test)
      "transfers": measure_transfers();
      "bist": measure_bist();
      "stream": measure_stream(int'(id[15:8]));
      "drain": measure_drain(int'(id[15:8]), seed);
      default: $fatal(1, "unknown test %s", test);
    endcase
    $display("MEASURE done");
    $finish;
  end

endmodule
