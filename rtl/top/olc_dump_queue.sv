// Dump queue: 1,024-word FIFO on two 512x64 SRAMs in front of the AXI4-Stream output.
// Words are written in pairs, the even word into SRAM 0 and the odd one into SRAM 1 at one
// address, so that a pair write and a pair read each take one cycle of both macros and a
// write at most every other cycle leaves the other cycles to reads. Reads are prefetched
// into a three-pair skid buffer that feeds the output register one word per cycle.
module olc_dump_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic queue_write,
  input  logic [63:0] queue_data,
  input  logic queue_last,
  output logic [10:0] queue_free,
  output logic [10:0] queue_level,
  output logic queue_empty,
  input  logic bist_hold,
  input  logic bist_clear,
  input  logic queue_bist_en,
  input  logic [1:0] queue_bist_men,
  input  logic queue_bist_wen,
  input  logic queue_bist_ren,
  input  logic [8:0] queue_bist_addr,
  input  logic [63:0] queue_bist_din,
  output logic [63:0] queue_bist_dout0,
  output logic [63:0] queue_bist_dout1,
  output logic [63:0] dump_tdata,
  output logic dump_tvalid,
  output logic dump_tlast,
  input  logic dump_tready
);

  localparam int SKID_PAIRS = 3;
  localparam int LAST_BIT = 31;
  localparam logic [10:0] CAPACITY = 11'd1024;

  // Bit 31 of a stream word is always 0, so the queue keeps the last flag there
  logic [63:0] stored_word;

  assign stored_word = {queue_data[63:LAST_BIT+1], queue_last, queue_data[LAST_BIT-1:0]};

  // Pair assembly
  logic half;
  logic write_pending;
  logic [63:0] even_word;
  logic [63:0] odd_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      write_pending <= 1'b0;
    end else if (bist_clear) begin
      half <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= queue_write && half;
      if (queue_write) begin
        half <= !half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write && !half) begin
      even_word <= stored_word;
    end
    if (queue_write && half) begin
      odd_word <= stored_word;
    end
  end

  // SRAM pointers, one wrap bit above the 512 pair addresses
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic read_issue;
  logic read_stage1;
  logic read_stage2;
  logic [1:0] skid_count;

  // A write takes precedence; the skid credit counts reads still in the macros
  assign read_issue = !write_pending
                      && !bist_hold
                      && (write_pointer != read_pointer)
                      && ({1'b0, skid_count} + {2'b00, read_stage1} + {2'b00, read_stage2} < 3'(SKID_PAIRS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else if (bist_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      if (write_pending) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
    end
  end

  // Macros
  logic sram_enable;
  logic sram_write;
  logic [8:0] sram_address;
  logic [63:0] dout0;
  logic [63:0] dout1;

  assign sram_enable = (write_pending || read_issue) && !bist_hold;
  assign sram_write = write_pending && !bist_hold;
  assign sram_address = write_pending ? write_pointer[8:0] : read_pointer[8:0];

  olc_sram_512x64 u_sram0 (
    .clk(clk),
    .men(sram_enable),
    .wen(sram_write),
    .ren(read_issue),
    .addr(sram_address),
    .din(even_word),
    .bm({64{1'b1}}),
    .dout_q(dout0),
    .bist_en(queue_bist_en),
    .bist_men(queue_bist_men[0]),
    .bist_wen(queue_bist_wen),
    .bist_ren(queue_bist_ren),
    .bist_addr(queue_bist_addr),
    .bist_din(queue_bist_din)
  );

  olc_sram_512x64 u_sram1 (
    .clk(clk),
    .men(sram_enable),
    .wen(sram_write),
    .ren(read_issue),
    .addr(sram_address),
    .din(odd_word),
    .bm({64{1'b1}}),
    .dout_q(dout1),
    .bist_en(queue_bist_en),
    .bist_men(queue_bist_men[1]),
    .bist_wen(queue_bist_wen),
    .bist_ren(queue_bist_ren),
    .bist_addr(queue_bist_addr),
    .bist_din(queue_bist_din)
  );

  assign queue_bist_dout0 = dout0;
  assign queue_bist_dout1 = dout1;

  // Skid buffer of pairs
  logic [63:0] skid_even [SKID_PAIRS];
  logic [63:0] skid_odd [SKID_PAIRS];
  logic [1:0] skid_head;
  logic [1:0] skid_tail;
  logic head_odd;
  logic output_load;
  logic skid_pop;
  logic pair_free;
  logic [63:0] head_word;

  assign output_load = !dump_tvalid || dump_tready;
  assign skid_pop = output_load && (skid_count != 2'd0);
  assign pair_free = skid_pop && head_odd;
  always_comb begin
    case (skid_head)
      2'd0: head_word = head_odd ? skid_odd[0] : skid_even[0];
      2'd1: head_word = head_odd ? skid_odd[1] : skid_even[1];
      default: head_word = head_odd ? skid_odd[2] : skid_even[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_stage2) begin
      skid_even[skid_tail] <= dout0;
      skid_odd[skid_tail] <= dout1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      head_odd <= 1'b0;
    end else if (bist_clear) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
      head_odd <= 1'b0;
    end else begin
      if (read_stage2) begin
        skid_tail <= (skid_tail == 2'(SKID_PAIRS - 1)) ? 2'd0 : skid_tail + 2'd1;
      end
      if (pair_free) begin
        skid_head <= (skid_head == 2'(SKID_PAIRS - 1)) ? 2'd0 : skid_head + 2'd1;
      end
      if (skid_pop) begin
        head_odd <= !head_odd;
      end
      skid_count <= skid_count + {1'b0, read_stage2} - {1'b0, pair_free};
    end
  end

  // Stream output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_tvalid <= 1'b0;
      dump_tdata <= '0;
      dump_tlast <= 1'b0;
    end else if (bist_clear) begin
      dump_tvalid <= 1'b0;
    end else if (output_load) begin
      dump_tvalid <= skid_pop;
      if (skid_pop) begin
        dump_tdata <= {head_word[63:LAST_BIT+1], 1'b0, head_word[LAST_BIT-1:0]};
        dump_tlast <= head_word[LAST_BIT];
      end
    end
  end

  // Words held anywhere in the queue; dump_tready arrives late, so it only selects
  logic [10:0] level_kept;
  logic [10:0] level_taken;

  assign level_kept = queue_level + {10'd0, queue_write};
  assign level_taken = queue_level - {10'd0, !queue_write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_level <= '0;
    end else if (bist_clear) begin
      queue_level <= '0;
    end else if (dump_tvalid && dump_tready) begin
      queue_level <= level_taken;
    end else begin
      queue_level <= level_kept;
    end
  end

  assign queue_free = CAPACITY - queue_level;
  assign queue_empty = (queue_level == '0);

  // Epochs are whole channels of 16 words, so the last word always completes a pair
  a_last_completes_pair: assert property (@(posedge clk) disable iff (!rst_n)
    (queue_write && queue_last) |-> half);
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    queue_write |-> (queue_level != CAPACITY) || (dump_tvalid && dump_tready));

endmodule
