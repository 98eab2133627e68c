`timescale 1ns / 1ps

// Dump queue of one revision alone: drain windows of the directed cases and every word against a reference FIFO
module f150_queue_tb;

  localparam logic [10:0] CAPACITY = 11'd1024;
  localparam int CHANNEL_WORDS = 16;
  localparam int RESET_CYCLES = 4;

  // Directed cases: the queue is filled with dump_tready low, then the writer's pattern runs with
  // dump_tready high. Windows open SETTLE_CYCLES after the pattern's first word, an even number,
  // so that pair writes fall on the even cycles of a window in case A.
  localparam int FILL_WORDS = 200;
  localparam int SETTLE_CYCLES = 40;
  localparam int WINDOW_CYCLES = 100;
  localparam int CASE_A_WINDOWS = 7;
  localparam int CASE_A_FIRST_LOW = 20;
  localparam int CASE_B_WINDOWS = 3;

  // A ready cycle with dump_tvalid low counts as stalled while the queue holds more than
  // QUEUED_WORDS, since the skid buffer, the reads in flight, the output register and the pair
  // being assembled hold at most nine words, so that the rest wait in the SRAMs.
  localparam int QUEUED_WORDS = 16;

  // Order test: segments of random writer pattern and dump_tready duty after a fill to full
  localparam int ORDER_SEGMENTS = 40;
  localparam int SEGMENT_SHORTEST = 200;
  localparam int SEGMENT_LONGEST = 2000;

  localparam int DRAIN_LIMIT = 5000;
  localparam int REPORTED_MISMATCHES = 10;

  real period;
  bit clock_run = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic queue_write = 1'b0;
  logic [63:0] queue_data = '0;
  logic queue_last = 1'b0;
  logic dump_tready = 1'b0;
  wire [10:0] queue_free;
  wire [10:0] queue_level;
  wire queue_empty;
  wire [63:0] queue_bist_dout0;
  wire [63:0] queue_bist_dout1;
  wire [63:0] dump_tdata;
  wire dump_tvalid;
  wire dump_tlast;

  olc_dump_queue dut (
    .clk(clk),
    .rst_n(rst_n),
    .queue_write(queue_write),
    .queue_data(queue_data),
    .queue_last(queue_last),
    .queue_free(queue_free),
    .queue_level(queue_level),
    .queue_empty(queue_empty),
    .bist_hold(1'b0),
    .bist_clear(1'b0),
    .queue_bist_en(1'b0),
    .queue_bist_men(2'b00),
    .queue_bist_wen(1'b0),
    .queue_bist_ren(1'b0),
    .queue_bist_addr(9'd0),
    .queue_bist_din(64'd0),
    .queue_bist_dout0(queue_bist_dout0),
    .queue_bist_dout1(queue_bist_dout1),
    .dump_tdata(dump_tdata),
    .dump_tvalid(dump_tvalid),
    .dump_tlast(dump_tlast),
    .dump_tready(dump_tready)
  );

  // Clock
  initial begin
    wait (clock_run);
    forever begin
      #(period / 2.0) clk = 1'b1;
      #(period / 2.0) clk = 1'b0;
    end
  end

  // Writer patterns and dump_tready modes
  typedef enum int {
    WRITER_OFF,
    WRITER_EVERY,
    WRITER_TWO_IDLE_ONE,
    WRITER_RANDOM
  } writer_t;

  writer_t writer = WRITER_OFF;
  int write_percent = 100;
  int ready_percent = 0;
  longint low_cycle = -1;

  // Reference FIFO
  logic [63:0] expected_data [$];
  bit expected_last [$];
  longint words_in = 0;
  longint words_out = 0;
  int mismatches = 0;
  int deepest = 0;
  int full_cycles = 0;

  // cycle is the cycle that ends at the current edge; the block drives the one after it
  longint cycle = 0;
  longint pattern_start = -1;
  int pattern_step = 0;
  writer_t writer_before = WRITER_OFF;

  function automatic logic [63:0] word_of(input longint index);
    logic [30:0] noise;
    noise = 31'($urandom);
    return {32'(index) ^ 32'h5A00_0000, 1'b0, noise};
  endfunction

  always @(posedge clk) begin
    int level_next;
    bit want;
    bit last;
    logic [63:0] word;
    logic [63:0] taken;
    bit taken_last;

    // Stream side, sampled before the edge
    if (rst_n === 1'b1) begin
      if (dump_tvalid !== 1'b0 && dump_tvalid !== 1'b1) $error("dump_tvalid is %b in cycle %0d", dump_tvalid, cycle);
      if (dump_tvalid === 1'b1 && dump_tready === 1'b1) begin
        if (expected_data.size() == 0) begin
          $error("MISMATCH word %0d left the queue with nothing written: %h", words_out, dump_tdata);
          mismatches++;
        end else begin
          taken = expected_data.pop_front();
          taken_last = expected_last.pop_front();
          if (dump_tdata !== taken || dump_tlast !== taken_last) begin
            if (mismatches < REPORTED_MISMATCHES) begin
              $error("MISMATCH word %0d in cycle %0d: %h last %b, expected %h last %b", words_out, cycle, dump_tdata,
                     dump_tlast, taken, taken_last);
            end
            mismatches++;
          end
        end
        words_out++;
      end
      if (int'(queue_level) > deepest) deepest = int'(queue_level);
      if (queue_level == CAPACITY) full_cycles++;
    end

    // Writer pattern of the next cycle
    if (writer != writer_before) begin
      pattern_step = 0;
      pattern_start = cycle + 1;
    end
    writer_before = writer;
    case (writer)
      WRITER_EVERY: want = 1'b1;
      WRITER_TWO_IDLE_ONE: want = (pattern_step % 3) != 2;
      WRITER_RANDOM: want = $urandom_range(99) < write_percent;
      default: want = words_in % 2 == 1;
    endcase
    pattern_step++;

    // Room in the next cycle, from the level, the word of this cycle and this cycle's handshake
    level_next = int'(queue_level) + int'(queue_write === 1'b1) - int'(dump_tvalid === 1'b1 && dump_tready === 1'b1);
    if (rst_n !== 1'b1 || level_next >= CAPACITY) want = 1'b0;

    // Whole channels of 16 words, so the last flag always falls on the odd word of a pair
    if (want) begin
      word = word_of(words_in);
      last = words_in % CHANNEL_WORDS == CHANNEL_WORDS - 1;
      expected_data.push_back(word);
      expected_last.push_back(last);
      words_in++;
      queue_write <= 1'b1;
      queue_data <= word;
      queue_last <= last;
    end else begin
      queue_write <= 1'b0;
      queue_data <= 64'($urandom) << 32 | 64'($urandom);
      queue_last <= 1'($urandom);
    end

    dump_tready <= (cycle + 1 != low_cycle) && ($urandom_range(99) < ready_percent);
    cycle <= cycle + 1;
  end

  // Window counts over the cycles from window_start to window_end
  longint window_start = -1;
  longint window_end = -1;
  int ready_cycles;
  int handshakes;
  int queued_cycles;
  int stalled_cycles;
  int written;
  int level_start;
  int first_stall;

  always @(posedge clk) begin
    if (cycle == window_start) begin
      ready_cycles = 0;
      handshakes = 0;
      queued_cycles = 0;
      stalled_cycles = 0;
      written = 0;
      level_start = int'(queue_level);
      first_stall = -1;
    end
    if (cycle >= window_start && cycle <= window_end) begin
      if (dump_tready === 1'b1) ready_cycles++;
      if (dump_tready === 1'b1 && dump_tvalid === 1'b1) handshakes++;
      if (dump_tready === 1'b1 && queue_level > QUEUED_WORDS) queued_cycles++;
      if (dump_tready === 1'b1 && queue_level > QUEUED_WORDS && dump_tvalid !== 1'b1) begin
        if (stalled_cycles == 0) first_stall = int'(cycle - window_start);
        stalled_cycles++;
      end
      if (queue_write === 1'b1) written++;
    end
  end

  task automatic fill(input int words);
    ready_percent = 0;
    writer = WRITER_EVERY;
    wait (words_in >= words);
    writer = WRITER_OFF;
    wait (words_in % 2 == 0);
    repeat (8) @(posedge clk);
  endtask

  // A new pattern from the next edge on, set between edges to avoid a race with the driving block;
  // pattern_start then names the cycle of the pattern's first word
  task automatic start_pattern(input writer_t pattern, input int percent);
    @(negedge clk);
    ready_percent = percent;
    writer = pattern;
    @(negedge clk);
  endtask

  // One window with the low cycle at window cycle low (none if negative); the level at its end is
  // the level after its last cycle
  task automatic window(input string name, input int index, input int low);
    window_start = pattern_start + SETTLE_CYCLES + index * WINDOW_CYCLES;
    window_end = window_start + WINDOW_CYCLES - 1;
    low_cycle = low < 0 ? -1 : window_start + low;
    wait (cycle == window_end + 1);
    @(negedge clk);
    $display("MEASURE window %s %0d low %0d cycles %0d ready %0d handshakes %0d queued %0d stalled %0d first_stall %0d written %0d level %0d %0d",
             name, index, low, WINDOW_CYCLES, ready_cycles, handshakes, queued_cycles, stalled_cycles, first_stall, written,
             level_start, int'(queue_level));
  endtask

  // Case A: a word a cycle in and out; window 0 has dump_tready high throughout, each later one low
  // in one cycle, at window cycles 20 to 25
  task automatic case_a();
    fill(FILL_WORDS);
    start_pattern(WRITER_EVERY, 100);
    for (int index = 0; index < CASE_A_WINDOWS; index++) begin
      window("case_a", index, index == 0 ? -1 : CASE_A_FIRST_LOW + index - 1);
    end
  endtask

  // Case B: two words then an idle cycle, dump_tready high throughout
  task automatic case_b();
    fill(FILL_WORDS);
    start_pattern(WRITER_TWO_IDLE_ONE, 100);
    for (int index = 0; index < CASE_B_WINDOWS; index++) begin
      window("case_b", index, -1);
    end
  endtask

  // Order: a fill to full, then random segments, with a whole drain to empty in the middle
  task automatic order();
    int length;
    fill(int'(CAPACITY));
    if (full_cycles == 0) $error("the queue never reached %0d words", CAPACITY);
    for (int segment = 0; segment < ORDER_SEGMENTS; segment++) begin
      length = $urandom_range(SEGMENT_LONGEST, SEGMENT_SHORTEST);
      if (segment == ORDER_SEGMENTS / 2) begin
        writer = WRITER_OFF;
        ready_percent = 100;
        wait (queue_empty === 1'b1 && words_in == words_out);
      end
      case ($urandom_range(3))
        0: writer = WRITER_EVERY;
        1: writer = WRITER_TWO_IDLE_ONE;
        default: begin
          writer = WRITER_RANDOM;
          write_percent = $urandom_range(100, 20);
        end
      endcase
      case ($urandom_range(5))
        0: ready_percent = 100;
        1: ready_percent = 95;
        2: ready_percent = 80;
        3: ready_percent = 50;
        4: ready_percent = 20;
        default: ready_percent = 0;
      endcase
      repeat (length) @(posedge clk);
    end
  endtask

  // Every word written must leave, in order, once the writer stops
  task automatic drain();
    int cycles;
    writer = WRITER_OFF;
    low_cycle = -1;
    ready_percent = 100;
    cycles = 0;
    while (!(words_in == words_out && queue_empty === 1'b1 && dump_tvalid === 1'b0) && cycles < DRAIN_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    repeat (8) @(posedge clk);
    if (words_in != words_out || expected_data.size() != 0) begin
      $error("%0d words written and %0d taken after a drain of %0d cycles", words_in, words_out, cycles);
    end
    if (queue_level !== '0 || queue_empty !== 1'b1) $error("queue_level reads %0d after the drain", queue_level);
    $display("MEASURE order written %0d taken %0d mismatches %0d deepest %0d full_cycles %0d", words_in, words_out, mismatches,
             deepest, full_cycles);
  endtask

  initial begin
    string test;
    string model;
    int seed;
    if (!$value$plusargs("period_ns=%f", period)) $fatal(1, "+period_ns missing");
    if (!$value$plusargs("test=%s", test)) $fatal(1, "+test missing");
    if (!$value$plusargs("model=%s", model)) $fatal(1, "+model missing");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed);

    // Reset from X with the clock running
    clock_run = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    $display("MEASURE test %s seed %0d period %.3f ns model %s", test, seed, period, model);
    case (test)
      "case_a": case_a();
      "case_b": case_b();
      "order": order();
      default: $fatal(1, "unknown test %s", test);
    endcase
    drain();
    $display("MEASURE done");
    $finish;
  end

endmodule
