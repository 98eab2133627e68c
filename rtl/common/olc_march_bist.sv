// March C- test of several SRAMs through their BIST ports
//
// All SRAMs run the same March C- in parallel at one address: up(w0); up(r0,w1); up(r1,w0);
// down(r0,w1); down(r1,w0); up(r0), with all-zero and all-one words. Each read is compared two
// cycles later at the wrappers' registered outputs and a miscompare sets that SRAM's fail bit.
// hold keeps the functional enables low from one cycle before the BIST enable rises until one
// cycle after it falls, and the BIST enable itself is high for a cycle without access on either
// side of the test.
module olc_march_bist #(
  parameter int SRAMS = 3,
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 64,
  parameter logic [SRAMS-1:0] SHALLOW = '0,
  parameter logic [SRAMS-1:0] NARROW = '0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic done,
  output logic [SRAMS-1:0] fail,
  output logic hold,
  output logic finished,
  output logic sram_bist_en,
  output logic [SRAMS-1:0] sram_men,
  output logic sram_wen,
  output logic sram_ren,
  output logic [ADDR_WIDTH-1:0] sram_addr,
  output logic [DATA_WIDTH-1:0] sram_din,
  input  logic [SRAMS-1:0][DATA_WIDTH-1:0] sram_dout
);

  // Gray-coded sequence, so that hold and the BIST enable never glitch
  typedef enum logic [2:0] {
    IDLE = 3'b000,
    HOLD_RISE = 3'b001,
    ENABLE_RISE = 3'b011,
    MARCH = 3'b111,
    ENABLE_FALL = 3'b110,
    HOLD_FALL = 3'b100
  } state_t;

  // March elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  localparam int NARROW_WIDTH = DATA_WIDTH / 2;

  state_t state;
  logic [2:0] element;
  logic write_phase;
  logic [ADDR_WIDTH-1:0] address;

  logic descending;
  logic next_descending;
  logic writing;
  logic write_one;
  logic expect_one;
  logic address_done;
  logic last_address;

  logic [SRAMS-1:0] check_issue;
  logic [SRAMS-1:0] check;
  logic expect_issue;
  logic expect_ones;
  logic [SRAMS-1:0] mismatch;

  // Operation decode
  assign descending = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
  assign next_descending = (element == UP_R1_W0) || (element == DOWN_R0_W1);
  assign writing = (element == UP_W0) || write_phase;
  assign write_one = (element == UP_R0_W1) || (element == DOWN_R0_W1);
  assign expect_one = (element == UP_R1_W0) || (element == DOWN_R1_W0);
  assign address_done = writing || (element == UP_R0);
  assign last_address = descending ? (address == '0) : (&address);

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= UP_W0;
      write_phase <= 1'b0;
      address <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD_RISE;
            element <= UP_W0;
            write_phase <= 1'b0;
            address <= '0;
          end
        end
        HOLD_RISE: begin
          state <= ENABLE_RISE;
        end
        ENABLE_RISE: begin
          state <= MARCH;
        end
        MARCH: begin
          if (!address_done) begin
            write_phase <= 1'b1;
          end else if (!last_address) begin
            write_phase <= 1'b0;
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element == UP_R0) begin
            state <= ENABLE_FALL;
          end else begin
            write_phase <= 1'b0;
            element <= element + 3'd1;
            address <= next_descending ? '1 : '0;
          end
        end
        ENABLE_FALL: begin
          state <= HOLD_FALL;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SRAM BIST ports
  assign sram_bist_en = state[1];
  assign sram_wen = writing;
  assign sram_ren = !writing;
  assign sram_addr = address;
  assign sram_din = {DATA_WIDTH{write_one}};

  // Half-depth SRAMs sit out the upper addresses
  for (genvar s = 0; s < SRAMS; s++) begin : gen_enable
    assign sram_men[s] = (state == MARCH) && !(SHALLOW[s] && address[ADDR_WIDTH-1]);
  end

  // Read data is at the wrappers' outputs two cycles after the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issue <= '0;
      check <= '0;
      expect_issue <= 1'b0;
      expect_ones <= 1'b0;
    end else begin
      check_issue <= sram_men & {SRAMS{!writing}};
      check <= check_issue;
      expect_issue <= expect_one;
      expect_ones <= expect_issue;
    end
  end

  // Compare all-zero or all-one words
  for (genvar s = 0; s < SRAMS; s++) begin : gen_compare
    if (NARROW[s]) begin : gen_narrow
      assign mismatch[s] = expect_ones ? !(&sram_dout[s][NARROW_WIDTH-1:0]) : (|sram_dout[s][NARROW_WIDTH-1:0]);
    end else begin : gen_full
      assign mismatch[s] = expect_ones ? !(&sram_dout[s]) : (|sram_dout[s]);
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= (state == HOLD_FALL);
      if (start && (state == IDLE)) begin
        fail <= '0;
        done <= 1'b0;
      end else begin
        fail <= fail | (check & mismatch);
        if (state == HOLD_FALL) begin
          done <= 1'b1;
        end
      end
    end
  end

  assign busy = (state != IDLE);
  assign hold = (state != IDLE);

endmodule
