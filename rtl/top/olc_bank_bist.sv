// Memory BIST of the whole bank: the top's March C- controller over the queue and bias
// SRAMs, and the partitions' controllers started and polled over the request bus.
// A start writes BIST start to every partition and runs the top's test; when that ends,
// each partition's BIST register is read until it shows done and its fail bits are kept.
module olc_bank_bist (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic armed,
  input  logic running,
  input  logic collector_busy,
  input  logic estimator_busy,
  input  logic queue_empty,
  output logic start_allowed,
  output logic busy,
  output logic [31:0] status,
  output logic bist_request,
  output logic bist_write,
  output logic [1:0] bist_part,
  output logic [10:0] bist_address,
  output logic [31:0] bist_wdata,
  input  logic bist_issued,
  input  logic bist_answer_valid,
  input  logic [31:0] answer_data,
  output logic bist_hold,
  output logic bist_clear,
  output logic est_bist_en,
  output logic [1:0] est_bist_men,
  output logic est_bist_wen,
  output logic est_bist_ren,
  output logic [7:0] est_bist_addr,
  output logic [31:0] est_bist_din,
  input  logic [31:0] est_bist_dout0,
  input  logic [31:0] est_bist_dout1,
  output logic queue_bist_en,
  output logic [1:0] queue_bist_men,
  output logic queue_bist_wen,
  output logic queue_bist_ren,
  output logic [8:0] queue_bist_addr,
  output logic [63:0] queue_bist_din,
  input  logic [63:0] queue_bist_dout0,
  input  logic [63:0] queue_bist_dout1
);

  import olc_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    START,
    TOP,
    POLL,
    ANSWER
  } state_t;

  state_t state;

  logic [1:0] part;
  logic done;
  logic [PARTITIONS-1:0][2:0] part_fail;

  // Top controller: queue SRAMs 0 and 1, bias SRAMs 2 and 3 (half depth, half width)
  logic top_busy;
  logic top_done;
  logic [3:0] top_fail;
  logic top_finished;
  logic sram_bist_en;
  logic [3:0] sram_men;
  logic sram_wen;
  logic sram_ren;
  logic [8:0] sram_addr;
  logic [63:0] sram_din;
  logic [3:0][63:0] sram_dout;

  olc_march_bist #(
    .SRAMS(4),
    .ADDR_WIDTH(9),
    .DATA_WIDTH(64),
    .SHALLOW(4'b1100),
    .NARROW(4'b1100)
  ) u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(top_busy),
    .done(top_done),
    .fail(top_fail),
    .hold(bist_hold),
    .finished(top_finished),
    .sram_bist_en(sram_bist_en),
    .sram_men(sram_men),
    .sram_wen(sram_wen),
    .sram_ren(sram_ren),
    .sram_addr(sram_addr),
    .sram_din(sram_din),
    .sram_dout(sram_dout)
  );

  assign sram_dout[0] = queue_bist_dout0;
  assign sram_dout[1] = queue_bist_dout1;
  assign sram_dout[2] = {32'd0, est_bist_dout0};
  assign sram_dout[3] = {32'd0, est_bist_dout1};

  assign queue_bist_en = sram_bist_en;
  assign queue_bist_men = sram_men[1:0];
  assign queue_bist_wen = sram_wen;
  assign queue_bist_ren = sram_ren;
  assign queue_bist_addr = sram_addr;
  assign queue_bist_din = sram_din;

  assign est_bist_en = sram_bist_en;
  assign est_bist_men = sram_men[3:2];
  assign est_bist_wen = sram_wen;
  assign est_bist_ren = sram_ren;
  assign est_bist_addr = sram_addr[7:0];
  assign est_bist_din = sram_din[31:0];

  // Queue empties and estimates become not valid after the top's test
  assign bist_clear = top_finished;

  // Start rule
  assign busy = (state != IDLE);
  assign start_allowed = !armed
                         && !running
                         && !collector_busy
                         && !estimator_busy
                         && queue_empty
                         && !busy;

  // Partition start and polling
  assign bist_request = (state == START) || (state == POLL);
  assign bist_write = (state == START);
  assign bist_part = part;
  assign bist_address = PART_BIST;
  assign bist_wdata = 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      part <= '0;
      done <= 1'b0;
      part_fail <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= START;
            part <= '0;
            done <= 1'b0;
            part_fail <= '0;
          end
        end
        START: begin
          if (bist_issued) begin
            part <= part + 2'd1;
            if (part == 2'd3) begin
              state <= TOP;
            end
          end
        end
        TOP: begin
          if (top_done && !top_busy) begin
            state <= POLL;
          end
        end
        POLL: begin
          if (bist_issued) begin
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (bist_answer_valid) begin
            if (answer_data[1]) begin
              part_fail[part] <= answer_data[4:2];
              part <= part + 2'd1;
              if (part == 2'd3) begin
                state <= IDLE;
                done <= 1'b1;
              end else begin
                state <= POLL;
              end
            end else begin
              state <= POLL;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign status = {14'd0, part_fail, top_fail, done, busy};

endmodule
